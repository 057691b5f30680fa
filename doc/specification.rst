==========================
Tickseed-VLS Specification
==========================

1 Design
========

Tickseed-VLS (block ``vls``) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request from the channel's front end passes through it on the way to the command scheduler and the data paths of the two subchannels, A and B. On a healthy part all regions are unpaired, and requests pass through under the data path's own per-burst code. When an x4 device fails, firmware pairs each affected region with a buddy bank of the same subchannel. A line of that region then travels with the line at the same row and column of the buddy bank, and the two bursts (1,280 bits) form eight RS(20,16) codewords. The decoder erases the marked device and corrects one more symbol.

The block is one flat level in ASAP7 with four codeword lanes (``LANES = 4``, section 6) and 12 SRAM macros. Its size after the first synthesis, against the plan's estimate, is given in section 15.1. Its ports, formats, transactions as seen at the ports, resets and registers are specified in Tickseed-VLS Interface and Registers, which this document does not repeat. The limits below are the specification's and are locked in ``signoff/vls.limits.toml``.

The targets of the block are listed in the following table.

=====================  ========================================================  ==========================
Target                 Value                                                     Measured by
=====================  ========================================================  ==========================
Core clock ``clk``     909 ps (1.1 GHz) at SS, 0.63 V, 100 C, with 5% OCV        sign-off timing
                       derates, and hold also at FF
Clock uncertainty      25 ps setup, 8 ps hold                                    sign-off timing
Fabric clock ``hclk``  2.5 ns (400 MHz), asynchronous to ``clk``                 sign-off timing
Scan shift             10 ns (100 MHz) on both clocks                            sign-off timing
Read latency           at most 12 cycles (section 3)                             testbench, ``latency``
Pair interval          at most 2.75 cycles (section 6)                           testbench, ``full_load``
Idle power             at most 15% of full-load standard-cell power              own script, ``idle``
Partial-load power     at most 35% of full-load standard-cell power              own script,
                                                                                 ``partial_load``
Gated flops            at least 90% of flops behind a clock gate                 own script
SLVT share             at most 28% of cells                                      own script
Static IR drop         3% per rail at 1.25 times full-load power, which is 2.4%  sign-off IR
                       at full-load power (15.4)
Utilization            53% over the L-shaped core (15.1)                         floorplan check
Cells                  at most 100,000, the limits' ceiling of twice the         synthesis
                       planned 50,000
Layers                 signals on M1 to M7, M8 and M9 for power only             sign-off routing
=====================  ========================================================  ==========================

2 Units
=======

The block contains the units below. The floorplan and scan scripts find cells by these instance names. SRAMs, clock gates and synchronizers appear only inside the wrappers ``vls_sram_hold``, ``vls_sram_map``, ``vls_clock_gate``, ``vls_sync`` and ``vls_reset_sync``.

===================  ============================  ==========================  ==========================================
Unit                 Instances                     Memories                    Function
===================  ============================  ==========================  ==========================================
Reset synchronizers  ``u_rst_core``,               none                        synchronized resets ``rst`` and
                     ``u_rst_fab``                                             ``rst_fab``, with a scan bypass
AHB-Lite slave       ``u_ahb``                     none                        AHB-Lite on ``hclk``, ``ID`` and
                                                                               ``CORE_RESET``, fabric half of the
                                                                               register crossing
Core registers       ``u_csr``                     none                        registers in the ``clk`` domain, error
                                                                               counters and log, core half of the
                                                                               register crossing
Memory BIST          ``u_mbist``                   none                        March C- on all 12 macros at speed on
                                                                               ``clk``
Region map           ``u_map``                     map A and map B, one        state lookup for every request, register
                                                   fakeram7_256x32 each        and sequencer access, initialization walk
                                                   (``u_sram_a``,
                                                   ``u_sram_b``)
Pair tracker         ``u_tracker``                 flip-flops                  the parts in the next table
Holding buffers      ``u_hold_a``, ``u_hold_b``    five fakeregfile_128x64     64 half slots per subchannel for
                                                   each (``u_bank_0`` to       first-arriving halves, write data and
                                                   ``u_bank_4``)               corrected halves
Decoder lanes        ``u_dec[0].u_lane`` to        flip-flops                  one codeword per cycle each, two erasures
                     ``u_dec[3].u_lane``                                       and one error, five stages
Encoder lanes        ``u_enc[0].u_lane`` to        flip-flops                  four check symbols of one codeword per
                     ``u_enc[3].u_lane``                                       cycle each, one stage
===================  ============================  ==========================  ==========================================

The pair tracker contains the parts below. Instances of one subchannel sit under ``u_tracker.g_sub[s].u_sub``, with ``s`` 0 for A and 1 for B.

====================  ==============================  ===============================  ====================================
Part                  Instance                        Size                             Function
====================  ==============================  ===============================  ====================================
Intake                ``u_intake``                    4 request slots, 2 write-data    takes requests in arrival order,
                                                      buffers of 512 bits              looks them up in the map, classifies
                                                                                       the head and answers map errors
Subchannel            ``g_sub[s].u_sub``              32 pair entries, 64 read and 64  entry table and pair compare, tag
                                                      write flags for pass-through     check of read bursts, holding-buffer
                                                      requests                         ports and their write register
Read port             ``g_sub[s].u_sub.u_skid``       beat register and 2-beat skid    read beats in arrival order,
                                                                                       ``rd_ready``
Command queue         ``g_sub[s].u_sub.u_cmd``        4 commands, 16 credits           commands in order, one a cycle
                                                                                       under credits. A pass-through
                                                                                       command that finds the queue
                                                                                       empty goes straight to the port
                                                                                       register.
Write beats           ``g_sub[s].u_sub.u_wr_beat``    output register and 1-beat       write beats in command order, the
                                                      buffer                           first beat of a burst with or
                                                                                       after its command
Lane feed             ``u_tracker``                   lane input register, two         one second half at a time, in turns
                                                      words of 320 bits                between the subchannels
Encode pass           ``u_encode``                    two sets of 32 check symbols     encodes one pair at a time and
                                                                                       writes out one pair in each
                                                                                       subchannel
Conversion sequencer  ``u_conv``                      one region pair                  converts a region pair row by row
Response queue        ``u_rsp``                       8-place line queue (4,096 data   responses in order of their places,
                                                      bits), a table of 64 tags for    front-end output register
                                                      responses without data
Clock gates           ``u_gate_unit``,                four gates                       unit, traffic and subchannel
                      ``u_gate_traffic``,                                              gating (section 9)
                      ``u_gate_sub_a``,
                      ``u_gate_sub_b``
====================  ==============================  ===============================  ====================================

Lines (pass-through reads and paired reads) and the responses of paired writes take places in the line queue, so that responses to one line pair leave in order. Pass-through write completions and map errors have no data and wait in the tag table, which can hold one for each front-end tag.

3 Pipeline and latency budget
=============================

A paired read is decoded while its second half arrives. The first half to return waits in its holding slot. The second half is never stored. Each of its beats meets the registered read of the matching stored beat at the lanes, where lane ``k`` takes codeword ``k`` of the beat (symbol ``k`` of every device).

Cycles are counted from the clock edge at which beat 0 of the second half transfers at the data-path port (edge 0). Cycle ``n`` ends at edge ``n``, and a register loaded at edge ``n`` holds its value in cycle ``n + 1``. The budget is given in the following table, where ``s`` is the subchannel of the pair.

======  ================================================================================================
Cycle   Step
======  ================================================================================================
0       Beat 0 of the second half transfers into the beat register of ``g_sub[s].u_sub.u_skid``.
1       The beat's tag selects its entry in ``g_sub[s].u_sub``, which shows the other half stored. The
        holding buffer ``u_hold_a`` or ``u_hold_b`` samples the read address of the stored beat 0
        ({entry, slot, 0}). The lane wake is registered. Beat 1 transfers into the skid.
2       With both beats in the skid the burst is complete. The lane feed grants subchannel ``s`` and
        reserves the line's place in ``u_rsp``. The stored beat 0 (218 ps after the edge, plus the
        10% derate) and the fresh beat 0, both in codeword order, load the lane input register. The
        holding buffer samples the read address of the stored beat 1.
3       Syndromes of four codewords (each bit an XOR of up to 80 bits) into stage 1 of
        ``u_dec[k].u_lane``. Beat 1 loads the lane input register.
4 to 7  Erasure locators, Forney syndromes, error position and value, erasure values and correction in
        lane stages 2 to 5 (5.2).
8       Corrected codewords 0 to 3 at the lane outputs. The requested half's data of beat 0 is written
        into the reserved place.
9       Codewords 4 to 7 at the lane outputs. Beat 1 and the pair's status are written, which
        completes the line.
10      The line is loaded into the front-end output register.
11      ``fe_rsp_valid`` is high with the line.
======  ================================================================================================

The response can transfer at edge 11, so the latency is 11 cycles. When the second half follows the first back to back on one port, the first half's beat 1 still sits at the head of the skid in cycle 1 and is stored then, and every step after it comes one cycle later. The latency is then 12 cycles, the limit. The testbench's ``latency`` run measures from the cycle of the beat transfer to the cycle in which ``fe_rsp_valid`` rises, over 32 paired reads in both return orders, and reports the largest. On commit a951f96 it reports 12 cycles, and its trace shows 11 cycles for isolated halves and 12 for back-to-back halves.

The budget holds because the lane pipeline never stalls. A second half enters the lanes only when a place in the response queue has been reserved for its line. Back-pressure on ``fe_rsp`` thus stops at the skids and at ``dpa_rd_ready`` and ``dpb_rd_ready``. When both subchannels have a second half ready in the same cycle, one of them waits in its skid for two cycles. The 12-cycle limit applies without such contention.

Every stage is sized for about 20 to 25 levels of simple gates at SS. The syndrome stage is the deepest, with a tree of up to 80 inputs (seven levels of XOR2) behind two registers. SRAM read data goes into a register before any logic. The lane clocks are woken from the tag check in cycle 1, two cycles before the first lane register captures at edge 3, because the budget has no cycle for a wake-up.

4 Memories
==========

4.1 Holding buffers
-------------------

Each subchannel has five fakeregfile_128x64 macros (128 words of 64 bits, with a read port and a write port on separate clocks). Together they hold one 320-bit beat per row. A row is addressed by {slot, beat}, and a slot by {entry, s} with ``s`` 0 or 1. The 64 slots of two rows fill the 128 rows.

A beat is stored codeword-major. Stored bit ``80*k + 8*j + i`` holds bit ``i`` of symbol ``k`` of device ``j``, which is bit ``32*j + 8*k + i`` at the port. Macro ``u_bank_m`` holds stored bits ``[64*m+63:64*m]``. Codeword ``k`` is therefore read from banks ``k`` and ``k + 1`` only, as the next table shows.

============  ============  ============================================================
Macro         Stored bits   Contents
============  ============  ============================================================
``u_bank_0``  [63:0]        devices 0 to 7 of codeword 0
``u_bank_1``  [127:64]      devices 8 and 9 of codeword 0, devices 0 to 5 of codeword 1
``u_bank_2``  [191:128]     devices 6 to 9 of codeword 1, devices 0 to 3 of codeword 2
``u_bank_3``  [255:192]     devices 4 to 9 of codeword 2, devices 0 and 1 of codeword 3
``u_bank_4``  [319:256]     devices 2 to 9 of codeword 3
============  ============  ============================================================

Every active pair entry owns its two slots. Their use in each transaction is listed below, where ``h`` is the half that a paired write writes.

==============  ==============================================================  ==========================
Transaction     Slot {entry, s} holds                                           Entry retires
==============  ==============================================================  ==========================
Paired read     The first half to return, in the slot of its own half.          when the line has entered
                                                                                the response queue
Paired write    Slot h holds the write data. The other slot holds the first     when ``wdone`` has
                half to return, whichever it is, and after the decode the       returned for both writes
                corrected data of the other half.                               and the response has
                                                                                entered the queue
Conversion      Slot 0 holds the line of the lower-numbered bank and slot 1     when both commit writes
                that of the higher-numbered bank, as read with ``raw = 0``.     of its window are done
                                                                                (7.5)
==============  ==============================================================  ==========================

The write port serves, in this order, the lanes' write-back of a corrected half, the second row of a paired write's data, a first-half beat from the skid and the first row of a paired write's data. The read port serves the lanes first, then the write-out and then the encode pass (7.4). The macros keep their contents through a core reset. The conversion relies on the slots of a marked window staying unwritten until its commit (7.7), and a paired write on its slots staying unwritten from its encode pass until its last ``wdone`` (7.4).

Read beats of each subchannel enter a beat register and a 2-beat skid in flip-flops, and ``rd_ready`` is high only while they hold fewer than three beats after the current cycle. While beat 1 of a burst leaves the skid, the beat behind it is classified as well. If that beat starts a second half, the stored beat 0 of its pair is read in the same cycle, unless the write-out or the encode pass is waiting for the read port. A second half then holds the skid for two cycles, as any other burst does, instead of three.

4.2 Region map
--------------

Map A (``u_map/u_sram_a``) holds the 256 entries of subchannel A and map B (``u_map/u_sram_b``) those of subchannel B, one fakeram7_256x32 each. An entry is indexed by {bank group, bank, row[16:14]} and has the format given in section 3.6 of Tickseed-VLS Interface and Registers. The map serves one access per cycle and gives priority to the walk and the scan after a reset, then to the conversion sequencer and its recovery, then to register accesses and last to request lookups. Read data leaves the macro in the cycle after the grant and is registered before use.

Every accepted request makes one lookup, in the macro of its subchannel only. The intake looks up to four requests ahead of the head, in arrival order. Each map write of the conversion sequencer makes the intake look up every waiting request again. The sequencer reads the entries of both regions of a pair when it starts, and writes both entries twice in each window, once to mark it and once to commit it (7.5). Firmware reads and writes entries through ``MAP_INDEX`` and ``MAP_DATA``, and the block makes the parity and clears the pending bit. While ``CONV_STATUS.BUSY`` is 1, a ``MAP_DATA`` write to either entry of the pair under conversion is dropped and the access ends with an ERROR response, so that firmware cannot clear the pending bit or move the boundary or window under the sequencer or the recovery. After ``rst`` is released with ``map_valid`` at 0, and at the end of a BIST run, the walk writes UNPAIRED with good parity into all 256 words of both macros at once, which takes 256 cycles. After ``rst`` is released with ``map_valid`` at 1, the scan reads all 256 words of both macros in the same way to find a pending entry (7.7).

4.3 Enables
-----------

Each macro clock pin has its own clock gate, opened only by an access to that port (two per holding-buffer macro, for ``rclk`` and ``wclk``, and one per map macro). ``ren_in``, ``wen_in`` and ``ce_in`` are low whenever the port is idle, and also in scan shift. The BIST engine reaches the macros through the same gates.

5 Code and symbol layout
========================

5.1 Code
--------

The code is RS(20,16) over GF(2^8), with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element alpha = x (0x02). Bit ``i`` of a symbol is the coefficient of x^i. The generator roots are alpha^0, alpha^1, alpha^2 and alpha^3. A word ``r`` of 20 symbols is a codeword when

::

    S_j = r_0 + r_1 * alpha^j + ... + r_19 * alpha^(19*j) = 0,   j = 0, 1, 2, 3

where addition is XOR. The minimum distance is 5. Positions 0 to 7 and 10 to 17 hold data, and positions 8, 9, 18 and 19 hold the check symbols.

Codeword ``c = 4*b + k`` takes position ``p`` below 10 from symbol ``k`` of device ``p`` in beat ``b`` of half 0, and position ``p`` from 10 on from symbol ``k`` of device ``p - 10`` in beat ``b`` of half 1. The marked device ``d`` therefore sits at positions ``d`` and ``10 + d`` of each codeword. A lane's input word holds position ``p`` in bits ``[8*p+7:8*p]``. The decoder's data output holds positions 0 to 7 in ``[63:0]`` and 10 to 17 in ``[127:64]``, and the encoder's check output holds positions 8, 9, 18 and 19 in ``[7:0]``, ``[15:8]``, ``[23:16]`` and ``[31:24]``.

5.2 Decoding
------------

Each decoder lane takes one codeword per cycle with the marked device ``d`` of its pair (a value above 9 is taken as 9) and performs these steps:

1. Syndromes ``S_0`` to ``S_3``.
2. Erasure locators ``X1 = alpha^d`` and ``X2 = alpha^(10+d)``, with ``sigma1 = X1 + X2`` and ``sigma2 = X1 * X2`` (ten constant pairs), and the Forney syndromes ``T0 = S_2 + sigma1*S_1 + sigma2*S_0`` and ``T1 = S_3 + sigma1*S_2 + sigma2*S_1``.
3. Error test. With ``T0 = 0`` and ``T1 = 0`` there is no further error. With ``T0`` not zero and ``T1 = alpha^p * T0`` for a position ``p`` other than ``d`` and ``10 + d``, there is one further error at ``p``. Any other case is uncorrectable. At most one ``p`` can match, because alpha has order 255.
4. Error value ``eY = T0 / g(alpha^p)`` with ``g(Y) = Y^2 + sigma1*Y + sigma2`` (one constant per device and position), removed from the syndromes as ``S_0' = S_0 + eY`` and ``S_1' = S_1 + eY*alpha^p``.
5. Erasure values ``e2 = (S_1' + X1*S_0') / (X1 + X2)`` and ``e1 = S_0' + e2``.
6. Correction ``r_d += e1``, ``r_(10+d) += e2`` and ``r_p += eY``.

The status is OK when there is no further error (erasure corrections do not count), CORRECTED for one further error and UNCORRECTABLE otherwise, in which case the received data symbols pass unchanged. The pair's status is the worst of its eight codewords. Stage 1 of the lane holds the syndromes, and steps 2 to 6 are spread over stages 2 to 5. Each multiplication is by a constant or by one of ten per-device constants and is built as an XOR network.

Two or more symbol errors outside the marked device exceed the code. They never decode as OK, because the code left after the two erasures still has distance 3, but they can decode as CORRECTED with wrong data.

5.3 Encoding
------------

The four check symbols are a fixed linear function of the 16 data symbols, found by solving ``S_0`` to ``S_3`` = 0 for positions 8, 9, 18 and 19 (a constant 32 x 128 binary matrix). Each encoder lane computes one codeword per cycle in one register stage.

6 Throughput and lane count
===========================

Each lane decodes one codeword per cycle. With eight codewords in a pair, ``LANES`` lanes can decode a pair every ``8 / LANES`` cycles. At DDR5-6400 a BL16 burst of one subchannel takes 16 x 156.25 ps = 2.5 ns. The two subchannels together therefore deliver two halves, one pair, every 2.5 ns, which is 2.75 cycles of 909 ps. This is also the most that the data paths can deliver, so a shorter interval gains nothing at the ports.

The lane feed gives lane ``k`` codeword ``k`` of a beat, one beat per cycle. Any other lane count reaches ``8 / LANES`` only when codewords of consecutive pairs are packed into one cycle. The accepted lane counts compare as follows.

=====  ================  ================  =========  ==================================================
LANES  Interval, packed  Interval, packed  Latency    Notes
       within a pair     across pairs
=====  ================  ================  =========  ==================================================
3      3.00 cycles       2.67 cycles       12 cycles  meets 2.75 only when codewords of consecutive
                                                      pairs share a cycle, and leaves no latency margin
4      2.00 cycles       2.00 cycles       11 cycles  built
5      2.00 cycles       1.60 cycles       11 cycles  more cells, and neither bench figure changes
6      2.00 cycles       1.33 cycles       11 cycles  more cells again, and neither bench figure changes
=====  ================  ================  =========  ==================================================

The first synthesis of the block (``LANES = 4``) counted the shares of gates listed below, by the synthesis tool's own count.

==========================================  ========
Part                                        Gates
==========================================  ========
Four decoder lanes                          24%
Syndrome networks of the decoder lanes      11%
Response line queue (4,096 register bits)   11%
Four encoder lanes                          9%
==========================================  ========

``LANES`` stays 4. Four lanes take one beat a cycle without packing and meet 2.75 cycles, and the latency keeps a spare cycle for isolated halves. Three lanes would need codewords packed across pairs, which the feed does not do, and would put the line out at cycle 12 with no margin. Five and six lanes add cells and change neither bench figure. Three lanes would save roughly a quarter of the lane cells, about 8,000 of 79,250, so no value of ``LANES`` brings the block near the planned 50,000 cells.

The testbench measured the rates below on commit a951f96. In the peak phase and in the write test, each data path of the testbench moves at most one burst every 2.75 cycles, the DDR5-6400 peak.

===================================  ===============================  ============  ================
Figure                               Offered or required              Measured      Run
===================================  ===============================  ============  ================
Pair interval, saturating phase      at most 2.75 cycles              2.39 cycles   ``full_load``
DRAM bursts of each subchannel,      0.3636 a cycle offered, at       0.357 a       ``full_load``
peak phase, requests alternating     least 97% carried                cycle
between the subchannels, each paced
at its data path's peak
Write beats of unpaired writes to    0.727 a cycle offered, at least  0.728 a       ``partial_load``
one subchannel                       0.72 carried                     cycle
===================================  ===============================  ============  ================

Because the intake serves requests in arrival order (7.1), a stream that sends one subchannel more requests than its pair entries hold keeps the other subchannel waiting, and less is carried.

The pair interval is longer than the lanes' 2.00 cycles because the two subchannels share the lanes and each skid serves its beats in order. A second half that waits for the lanes holds back the bursts behind it, and ``rd_ready`` held each data path in 15 to 16% of the cycles of the saturating phase.

Read-modify-writes have no bench figure. A rate test outside the committed testbench, which no run repeats, put them about 6.9 cycles apart over both subchannels and 12.5 cycles apart on one subchannel. Both are slower than the DRAM, which moves the four bursts of a read-modify-write in 11 cycles on one subchannel and 5.5 cycles over two. The holding buffer's read port sets the one-subchannel figure, with ten reads for each read-modify-write (two for the decode, four for the encode pass and four for the write-out).

7 Transactions
==============

7.1 Intake
----------

Requests are taken in arrival order into four request slots, and the data of a write into one of two data buffers. ``fe_req_ready`` asks for a free data buffer whatever the next request is, so that a read never waits for one. Each request is looked up in the map, and its entry is registered in its slot. The head is classified from registers. An entry with bad parity, or one that is PAIRED or CONVERTING with a buddy equal to the request's own bank, is a map error. A request is paired when its entry is PAIRED, or CONVERTING with row[13:0] below the boundary, and is passed through otherwise.

The intake dispatches at most one request per cycle, for either subchannel, and stops at its head while the request cannot go on. Later requests wait behind it. The head waits for the following, by kind:

- Every request waits for a place in its subchannel's command queue, and while the conversion hold covers it (7.5).
- A paired request waits for a free pair entry and while an active entry of its subchannel holds its pair.
- A paired write also waits for the holding buffer's write port, and takes it for two cycles, one for each row of its data.
- A pass-through write waits until its subchannel's write-beat queue holds at most one beat and no write-out is in progress there. It sends its command and beat 0 in one cycle and beat 1 in the next cycle in which the queue again holds at most one beat. Into an empty queue it sends both beats in one cycle.

A column of the conversion sequencer is dispatched ahead of the intake, except between the two cycles of a write. ``fe_req_ready`` is low during ``rst``, during the map walk or the scan and any recovery or rewrite that follow it (7.7), while ``CTRL.OFFLINE`` is 1, and while the request slots or the data buffers are full.

7.2 Pass-through
----------------

A pass-through request sends one command with ``raw = 0`` and tag {0, ``fe_req_tag``}. When the command queue is empty and a credit is free, the command goes straight to the port register, and ``cmd_valid`` rises in the cycle after dispatch. A read marks its tag as outstanding. When both of its returned beats are in the skid, it reserves a place in the line queue, waiting in the skid until one is free, and the two beats are joined into the line (data bits [255:0] of beat 0, then of beat 1). A write sends its two beats, with zero check positions, into the write-beat queue as 7.1 gives. Beat 0 leaves with its command at the earliest. The write answers through the tag table when ``wdone`` returns its tag.

7.3 Paired read
---------------

A paired read takes a free pair entry and sends two reads with ``raw = 1`` and tags {1, entry, 0} and {1, entry, 1}, half 0 first. Half 0 is the line in the lower-numbered of the two banks. The first half to return is written to the slot of its half. The second is decoded against it as section 3 describes, and the data of the requested half goes to the response with the pair's status. The entry retires when the line has entered the response queue. A later request to the same pair waits until then.

7.4 Paired write
----------------

A paired write takes a pair entry and reads both halves with ``raw = 1``. Its 512 data bits go into the slot of half ``h``, and the first half to return goes into the other slot, whichever half it is (4.1). When the second half arrives the pair is decoded as for a read, and the lanes write the corrected data of the other half back into its slot. Both slots then hold their own half.

The encode pass (``u_encode``) takes one entry at a time, in turns between the subchannels. It reads beat 0 of both halves, then beat 1 of both, in read cycles that the lanes and the write-outs leave free, and the encoder lanes compute the pair's 32 check symbols for the write-out of its subchannel. Each subchannel has its own write-out and its own check registers, so one pair is written out while the next is encoded. The pass reads half 1 of a beat only after the write-out has read the last beat that uses the old check symbols of that beat, because the new check symbols of that beat replace the old ones in the check registers three cycles after that read.

The write-out queues both writes with ``raw = 1``, half 0 first, when the last check symbols have arrived and the command queue has two places. It then reads the four beats from the slots, half 0 first, one a cycle while the write-beat queue has a place and no pass-through write waits for its beat 1. It sends them with the new check symbols in devices 8 and 9. The two commands thus leave back to back when credits allow, and the beats follow, the first of them at the earliest with the second command. The response (OK or CORRECTED, from the decode) takes a line-queue place when ``wdone`` has returned for both writes, and the entry retires at the same time. Retiring at both ``wdone`` keeps the entry's tags out of use while a write may still wait in the scheduler, and keeps a later request to the same pair behind the writes.

From the start of its encode pass until ``wdone`` has returned for both writes, the slots of a paired write hold both halves in full and nothing writes them. A core reset in that time holds the entry instead of freeing it, and the entry keeps its row, column and banks, so that the pair is written again after the reset (7.7). Without this, a reset between the two writes would leave one half with check symbols made from the old data of the other, and both lines of the pair would decode as UNCORRECTABLE.

7.5 Conversion
--------------

Firmware starts the sequencer with ``CONV_CTRL``, naming one region of a pair. The sequencer reads that region's entry and its buddy region's entry (same row[16:14], the buddy's bank). It stops at once with ``CONV_STATUS.ERROR`` if either entry has bad parity or is not CONVERTING, if the buddy equals the region's own bank, if the two entries do not name each other's bank or differ in boundary or window, or if either entry has pending set. If the boundary lies beyond ``CONV_LAST``, it stops at once with DONE. Otherwise it works from the boundary row and window in the entries and stops with DONE at the end of the first row at or beyond ``CONV_LAST``, which firmware may write during the run. A start written while ``CONV_STATUS.BUSY`` is 1, which includes the scan and recovery after a core reset (7.7), is ignored.

A row is converted in eight windows of 16 columns. Window ``w`` holds columns ``16*w`` to ``16*w + 15``. Column ``c`` always uses pair entry ``c mod 32``, so that consecutive windows take entries 0 to 15 and 16 to 31 in turn, and the entries of a window can be found again after a core reset (7.7). Slot 0 of the entry holds the line of the lower-numbered bank and slot 1 that of the higher-numbered bank.

Before each row, and at a start that resumes inside a row, the sequencer holds every new request of the subchannel at the intake and waits until no pass-through request of the subchannel is outstanding and all 32 pair entries of the subchannel are free. A pass-through request counts from its map lookup until its response, and a write at least until its ``wdone``. Each window then takes the four steps below.

1. Read. Both lines of each column are read with ``raw = 0`` and pair tags into the slots of the column's entry.
2. Mark. Once all 32 lines of the window are stored and the previous window is committed, the sequencer writes pending = 1 into the named region's entry and then into the buddy's entry.
3. Write-back. Each of the 16 entries runs the encode pass and write-out of a paired write. Devices 0 to 7 are written back unchanged, with the new check symbols in devices 8 and 9. No write of the window is queued before both entries are marked.
4. Commit. When ``wdone`` has returned for all 32 writes, the sequencer writes the next window, with pending = 0, into the named region's entry and then into the buddy's. The window after window 7 is window 0 of ``boundary + 1``, or the state PAIRED after row 16383.

The reads of window ``w + 1`` start once the first mark write of window ``w`` is done, into the other half of the entries, for windows 0 to 6 only. Reads never run ahead into the next row, whose window 0 is read only after the row has ended and the next row's start conditions hold. An entry of window ``w`` is not taken again until both commit writes of window ``w`` are done, because until then its slots hold the only copy of the window's lines as they were before any write. The commit of window 7 ends the row and releases the hold. The next row starts 16 cycles later, so that requests held during the row are looked up again and go on first. In the ``convert`` run a row takes about 1,702 to 1,714 cycles, against 1,502 when progress was kept per row, because the write-back of each window waits for the last ``wdone`` of the window before it and for the commit and mark writes between them. A request is paired once the window of its column is committed (section 3.6 of Tickseed-VLS Interface and Registers).

7.6 Special cases
-----------------

The cases below leave the normal flow. What the ports see in each is given in section 4.5 of Tickseed-VLS Interface and Registers.

=================================  ======================================================================
Case                               Handling inside the block
=================================  ======================================================================
Map error                          Bad parity, or a PAIRED or CONVERTING entry whose buddy equals the
                                   request's own bank, gives a MAP_ERROR response without a DRAM access.
                                   ``ERR_PARITY`` counts it and the log records the request's address.
Uncorrectable pair on a read       The response carries UNCORRECTABLE. Each codeword that decodes is
                                   corrected and each other codeword passes as received.
                                   ``ERR_UNCORR`` counts it and the log records the requested line.
Uncorrectable pair on a write      Nothing is written back. The response carries UNCORRECTABLE,
                                   ``ERR_UNCORR`` counts it, the log records the requested line, and
                                   the entry retires after the decode.
``rd_err`` on a pass-through read  The response carries UNCORRECTABLE and ``ERR_UNCORR`` counts it. The
                                   log holds only the subchannel as address.
``rd_err`` during conversion       The sequencer sends no further read. The flagged window is never
                                   marked, and its entries are freed without a write, while a window
                                   already marked is written back and committed. The sequencer then
                                   sets ``CONV_STATUS.ERROR``, logs the line and stops, with the
                                   entries naming the flagged window (7.7).
Stray beat                         A beat whose tag names a free entry, a half already received or a
                                   pass-through read not outstanding, or a burst not of exactly two
                                   beats, is dropped, counted in ``ERR_STRAY`` and logged with only the
                                   subchannel as address.
``fe_rsp_ready`` low               Second halves wait in the skids for a response place, and the skids
                                   hold back ``rd_ready``. The lanes never stall.
``wr_ready`` low                   Write beats wait in the write-beat queue. Once it holds two beats, a
                                   pass-through write and the requests behind it wait at the intake, and
                                   a write-out waits before its next beat.
Two second halves at once          One enters the lanes and the other waits in its skid for two cycles.
Resource exhausted                 Without a command-queue place or a free entry, the intake waits at its
                                   head. A line without a response place waits in its skid. The first
                                   beat of a write burst stays in the write-beat queue, with ``wr_valid``
                                   low, until its command has left, for example while the command waits
                                   for a credit.
Same pair again                    A request to a pair that an active entry holds waits at the intake
                                   until that entry retires.
BIST start with traffic            Refused (13.2).
=================================  ======================================================================

The log takes one record per cycle and keeps the last. When errors meet in one cycle, the log records the first of a map error, an uncorrectable pair, a conversion error, an uncorrectable pass-through read and a stray beat, and the others are only counted.

7.7 Stop inside a row
---------------------

The windowed conversion of 7.5 and the rule of this section are model-checked (section 8), and the block's RTL follows them.

A conversion can stop inside a row on ``rd_err`` or on a core reset, and loses no line in either case. The sequencer keeps its progress in the map entries and its data in the holding buffers, which both keep their contents through a core reset. The entries name the first window that is not committed, and the pending bit shows whether its write-back may have started. While pending is set, the slots of the window's 16 entries hold its 32 lines as read with ``raw = 0`` before any of them was written.

The holding buffers can still take writes in the first cycles of a reset, because their write enables come from registers that reset from the tracker's registered copy of ``rst`` (section 11). Such a write reaches only a slot that is being read into. The rule therefore rests on one invariant: no slot of a marked window is written from the window's first mark write until its second commit write, whether or not a reset falls. The same holds for the slots of a paired write from its encode pass until its last ``wdone`` (7.4). A simulation assertion in ``vls`` checks both at the macros' write ports.

A burst flagged by ``rd_err`` stops the reads of its window. That window is never marked, and its entries are freed without a write once their other reads have returned. A window that was already marked goes on to its commit. A flag on a read of window ``w + 1`` always finds window ``w`` marked, or between its two mark writes, because those reads start only after the first mark write of window ``w`` (7.5). Window ``w`` then completes its second mark write, if it is still to come, its write-back and its commit, and the entries name window ``w + 1``. The sequencer then releases the hold, sets ``CONV_STATUS.ERROR`` and logs the line. Every column below the window named in the entries is then paired, and every column from that window on is unpaired, which is how requests are classified until firmware starts the sequencer again. The restart resumes at that window.

A core reset drops the sequencer and every pair entry. When ``rst`` is released with ``map_valid`` at 1, the block reads all 256 entries of both maps at once (256 cycles) to find an entry with pending set. Only the pair under conversion can have one, unless a soft error has flipped the bit. The block therefore accepts a pending entry only if it has good parity, is CONVERTING and names another bank as buddy, and its partner (the entry at the same row[16:14] in the bank that it names as buddy) has good parity, names it back and is either CONVERTING with the same boundary and window, or CONVERTING with the next window and pending clear, or PAIRED when the window is window 7 of row 16383. For any other pending entry the block sets ``CONV_STATUS.ERROR``, logs the entry's region as a conversion error and writes nothing. The pending bit then stays until firmware writes the entry, and a start on that pair ends with ERROR (7.5).

The scan takes the entries in the order of their index, map A before map B. A pending entry with bad parity, or not CONVERTING, or naming its own bank, is refused as it is read. The first other pending entry becomes the candidate, and its partner is read and checked once the scan has ended. If the check fails and the scan has seen a further pending entry other than a partner that names the candidate back, the scan runs again from behind the candidate, which adds 256 cycles for each refused candidate. Only one pair is recovered, so a pending entry outside the accepted pair is refused as well.

For an accepted entry the block runs steps 3 and 4 of that window again from the slots of its entries, with the addresses from the entries. Its first commit write goes to an entry without pending set, if one of the two has none, so that one entry stays pending until both are written. ``fe_req_ready`` stays low during the scan and this write-back. ``CONV_STATUS.BUSY`` reads 1 from the release until the scan has ended and, if the scan accepted a pending entry, on without a gap until the recovery's last commit write is done, so that a conversion start or a BIST start in that time is ignored or refused (7.5, 13.2). Writing the window again is safe whatever part of it reached the DRAM before the reset, because every write repeats the data and check symbols of the write that it may replace. A reset during this write-back leaves pending set, and the next release runs it again. Firmware then starts the sequencer again, and it resumes at the window in the entries.

For each point of window ``w`` of row ``r`` at which a core reset can fall, the following table gives the entries after the reset, the window's lines in the DRAM and what the block does after the release. An entry is written as (boundary, window, pending), and after window 7 the entry (r, w + 1, 0) stands for (r + 1, 0, 0), or PAIRED after row 16383.

==============================  =============================  =====================  =================
Reset falls                     Named entry, buddy entry       Lines of the window    After the release
==============================  =============================  =====================  =================
during step 1                   (r, w, 0), (r, w, 0)           unpaired               nothing
between the two mark writes     (r, w, 1), (r, w, 0)           unpaired               steps 3 and 4
during step 3                   (r, w, 1), (r, w, 1)           any of the 32 writes   steps 3 and 4
                                                               performed
between the two commit writes   (r, w + 1, 0), (r, w, 1)       paired                 steps 3 and 4
after step 4                    (r, w + 1, 0), (r, w + 1, 0)   paired                 nothing
==============================  =============================  =====================  =================

After each of these the entries match the DRAM, and the first request taken after the release is classified by them. The write-back after a release relies on the rule in section 5 of Tickseed-VLS Interface and Registers that every command that the block sent before its ports went quiet in the reset is performed ahead of every command sent after the reset, or never. A conversion write that the scheduler kept over the reset and performed after a later paired write of the same pair would leave one half with check symbols made from the old data.

A paired write whose entry the reset held (7.4) is written again in the same way. Once the scan has ended, each held entry runs the encode pass and the write-out again from its slots, which hold the new data of the requested half and the corrected data of the other, and is freed without a response when ``wdone`` has returned for both writes. This runs beside any recovery of a window, and ``fe_req_ready`` stays low until both are done. Writing the pair again is safe for the same reason as the window's write-back, and the rule of section 5 of Tickseed-VLS Interface and Registers keeps the writes sent before the reset ahead of it. The written line therefore holds its new value if its encode pass had started before the reset, and its old value otherwise, and the other line of the pair keeps its value. A reset before an entry's rewrite is done holds the entry again, also while it waits for the encode pass, and the next release runs it again. The walk frees every held entry, and so does a reset in which the core copy of ``map_valid`` has read 0, which keeps it at 0 and is followed by the walk.

A BIST run, or two resets that overlap, clear ``map_valid``, and the walk that follows sets every entry UNPAIRED, so the progress of a conversion is lost. A reset of both domains while a window is pending also leaves that window torn. Some of its lines may already hold the paired layout, and nothing left in the block shows which. Overlapping resets free a held paired write in the same way, and its pair can be left torn. These are known limits.

8 Protocol models
=================

Ordering is a main job of the pair tracker, and its protocol is model-checked. The message model covers the messages between the front end, the tracker, the scheduler with its credits and ``wdone``, the data path and the conversion sequencer, with one core reset in a conversion window, one core reset in a paired write or one flagged conversion read on each path. The pipeline model covers the tracker cycle by cycle with its tables. Tickseed-VLS Protocol Models gives their sizes, what they leave out, the choices their writer made, and each counterexample with its fix and the testbench run that reproduces it. The three counterexamples of the conversion restart (M7 to M9) are reproduced by the ``convert`` run, and that of the paired-write rewrite (M10) by the ``core_reset`` run. Both models reach every required collision and end without an error, as listed below (section 3 of that document).

============  ===========  ===========  ==========
Model         States       Rules        Result
============  ===========  ===========  ==========
Messages      38,968,144   134,288,168  no error
Pipeline      3,653,704    18,894,136   no error
============  ===========  ===========  ==========

The models' decisions (section 4 of Tickseed-VLS Protocol Models) and the rules of their counterexamples (section 5) stand in this specification as the following table gives.

=========  =========================================================================================
Rule       In this specification
=========  =========================================================================================
D1         Arrival order at the intake, and a waiting head holds the requests behind it (7.1).
D2         A pair request waits while an active entry holds its pair (7.1). The block looks up to four
           requests ahead instead of refilling one map stage, and looks them up again after every
           map write of the sequencer (4.2), so that no request leaves the intake with an entry
           older than the sequencer's last write.
D3, D4     Retirement of a read when its line enters the response queue, and of a write at both
           ``wdone`` and its response (4.1, 7.3, 7.4).
D5 to D8   The conversion drain, the hold of every new request of the subchannel, the commit of a
           window at its last ``wdone``, and the fixed entry ``c mod 32`` of each column (7.5).
D9         Write-outs are queued ahead of new requests. The block sends half 0's read first, which is
           one of the orders that the model allows.
D10        Write beats in command order, each burst's first beat with or after its command, where
           the model has it strictly after. A pass-through write leaves the intake once its beats are
           in the write-beat queue instead of once they have left (7.1, 7.2, and section 2.4 of
           Tickseed-VLS Interface and Registers).
D11        A read's first half goes to the slot of its own half instead of slot 0 (4.1). A read's
           entry never stores a second half, so the choice has no other effect.
D12, D13   The skid and the lane entry of second halves (3, 4.1).
D14        The queue takes up to three places a cycle, one for the lanes and one for each
           subchannel, instead of one line a cycle.
D15, P1    Port order of the holding buffer, and write-out reads only in free read cycles, into a
           write-beat queue with a free place instead of an empty register (4.1, 7.4).
P2, P3     No counterpart. The block does not merge or encode at lane entry. The lanes only write
           the corrected half back, and the encode pass reads the slots later in free read cycles.
P4         A pass-through read reserves its place at its first beat and waits in the skid (7.2).
P5         ``rd_ready`` counts the beat register and the skid together (4.1).
D16, D17   Both entries are marked pending before any write of a window, and the first commit write
           of a recovery goes to an entry without pending set (7.5, 7.7). Without them the model
           fails as M7 and M8.
D18, D19   A pending window is written again from its slots after a core reset, before any request
           is taken, and ``rd_err`` stops a window before its mark without a write (7.7).
D20        A core reset holds the entry of a paired write from its encode pass until both ``wdone``
           have returned, and the pair is written again from its slots before any request is taken
           (7.4, 7.7). Without it the model fails as M10.
E4         Every command sent before a core reset is performed ahead of the commands sent after it,
           or never (section 5 of Tickseed-VLS Interface and Registers). Without it the model fails
           as M9.
=========  =========================================================================================

The pipeline model therefore checks the lane bookings of a read-modify-write that the block does not use. The encode pass, the write-beat queue of two places and the read ahead of a second half are checked by the testbench only (the ``rmw``, ``partial_load`` and ``full_load`` runs).

9 Clock gating and power
========================

9.1 Gate tree
-------------

The tree of ``clk`` has a free-running branch and four root gates. Every register-level gate hangs behind the root gate of the block that it serves, or on the free-running branch for the registers that 9.2 places there, so that a closed root gate stops its whole subtree, the clock pins of the gates below it included. The levels are listed in the following table.

==========  ==================  ================================  ==================================  ==========================
Level       Gates               Covers                            Enable                              Opens
==========  ==================  ================================  ==================================  ==========================
Free        none                registers that must see every     none                                always
                                cycle (9.2)
Port        register-level      first register of a request at    the register's load, with the       in the cycle of the load
            gates on the        each port, skid and completion    port's valid where the port
            free-running        tags, beat actions, error         loads it
            branch              counters and log, firmware units
Traffic     ``u_gate_traffic``  the request path after its first  reset, BIST, a request in the       one cycle ahead of the
                                register: map entries of the      intake, or ``idle`` low             first load, which comes
                                intake, skid data, outstanding                                        two cycles after the
                                flags, command and write-beat                                         request is taken
                                data, response queue, tag table,
                                output register data
Subchannel  ``u_gate_sub_a``,   entry table, entry and response   reset, BIST, an entry active, a     one cycle ahead of an
            ``u_gate_sub_b``    picks, paired-write pointer,      PAIRED or CONVERTING entry in the   entry take
                                buffer write register,            intake or leaving the map, a
                                holding-buffer macro gates and    buffer write, the encode pass or
                                BIST compares of one subchannel   write-out on it, or the sequencer
                                                                  busy
Unit        ``u_gate_unit``     lane feed and its bookkeeping,    reset, BIST, an entry active in     from the paired request's
                                encode pass and write-out, all    either subchannel, a paired entry   lookup, long before its
                                lanes                             in the intake, conversion, the      second half arrives
                                                                  encode pass or a write-out, or
                                                                  data in the lanes
Lane        ``u_clock_gate``    one decoder or encoder lane,      wake from the tag check, or a       two cycles ahead of the
            of each lane        behind the unit gate              codeword in flight                  first lane register
                                                                                                      (section 3)
Register    inferred ICGx1      groups of load-enabled bits       the group's load enable             with the load
                                behind their block's root gate
SRAM port   wrapper gates       one macro clock pin, behind the   an access to that port              with the access
                                subchannel gate for the holding
                                buffers and free-running for the
                                maps
==========  ==================  ================================  ==================================  ==========================

A gate near the root gets its clock before the leaves do, and its enable path loses that insertion delay. Each root gate therefore takes its enable straight from a register beside it, computed one cycle ahead, and no root enable reads a port. The root, lane and SRAM-port enables also hold their gates open during reset and while BIST runs, so that synchronous resets and the March C- engine reach all registers and macros behind them. The load enable of a register-level gate contains the register's synchronous reset. All clock gates take ``scan_en`` on their ``SE`` pin, so all levels are open in scan shift.

A request taken at edge ``n`` is first registered behind the traffic gate at edge ``n + 2``, when its map entry comes back. The traffic enable register reads the intake's pointers directly and so opens the gate for that edge. Later sources of work (an outstanding tag, a beat in a skid, a queued command or write beat, a queued response, an active entry, the sequencer, the encode pass or the lanes) reach it through ``idle``, which is registered and one cycle older. Work passes from one source to the next at a clock edge, so each state from the request to the end of its work holds a source, and ``idle`` keeps the gate open throughout. The gate closes two cycles after the last work ends. A credit needs no open gate, because the credit counters are free-running.

A read beat arrives only for an outstanding read, which holds the traffic gate open, so the skid data hangs behind the traffic gate with ``rd_valid`` in its load enable. The earliest beat, two cycles after the read's dispatch, finds the gate open with no cycle to spare. A stray beat may be taken while the gate is closed. It is dropped without its data, while its tag and flags reach the count and the log.

The subchannel gates open for the sequencer whenever it is active, whichever subchannel it works on. Active covers every state from a start, or from the recovery's partner read after a core reset, until the sequencer is idle again, but not the scan of the maps after a core reset (7.7), which reads only the maps, whose gates are free-running. ``CONV_STATUS.BUSY`` covers the scan as well. Any work of the sequencer that takes an entry, the write-back of 7.7 included, is active at least one cycle before its first take.

The first register that a port loads gets no wake-up cycle. It stays on the free-running branch behind a register-level gate whose enable contains the port's valid. The request slots and the write-data buffers take ``fe_req_valid``, the skid tags ``rd_valid``, and the completion tag ``wdone_valid``. The head copy of the request, its map entry and the pair keys are loaded in every cycle, because the pop that selects their data comes late and must not become a gate enable.

Registers are gated in groups by synthesis, which sizes each group from the timing of its enable. An always_ff block behind a root gate is clocked from that gate's output, so that the gates inferred for its load enables take their clock from it and nest in the tree. Flags that are set and cleared one at a time are written under one enable for each group, 16 tags of the outstanding flags or the state and flags of one pair entry. That enable is made of registered terms alone, so that a late acceptance stays in the data input and off the gate. The error counters and the log of ``u_csr`` load only on an event, a clear or a record.

In simulation the RTL checks that every load behind a root gate finds that gate's enable register high, and that no skid data taken while the traffic gate was closed is ever read.

9.2 Registers by gate
---------------------

The synthesized netlist holds 21,078 flops. The free-running branch of ``clk`` holds 499 of them and the ``hclk`` domain 90, which leaves 97.2% behind a gate. These are figures of synthesis, and the routed netlist may differ slightly. Each group of registers is listed in the following table with its clock. A port gate is a register-level gate on the free-running branch, and the last column names the port input in its enable where it has one.

====================  ============================================  ============  ======  ==============================
Group                 Registers                                     Loaded by a   Every   Clock
                                                                    pass-through  cycle
                                                                    line
====================  ============================================  ============  ======  ==============================
Intake slots          ``slot_addr``, ``slot_write``, ``slot_tag``,  yes           no      port gate, ``fe_req_valid``
                      ``slot_buffer``
Intake data buffers   ``buffer_data``                               writes        no      port gate, ``fe_req_valid``
Head copy             ``head_addr_q``, ``head_write_q``,            yes           yes     free
                      ``head_tag_q``, ``head_buffer_q``,
                      ``head_entry_q``
Pair keys             ``req_cam_key``, ``req_cam_banks``            yes           yes     free
Map entries           ``slot_entry``                                yes           no      traffic
Intake control        pointers, looked-up flags, phase, lookup      yes           yes     free
                      state, ``fe_req_ready``
Skid data             ``slot_0`` to ``slot_2``                      yes           no      traffic, ``rd_valid``
Skid control          ``meta_q``, count, pointers, ``rd_ready``     yes           yes     free, ``meta_q`` behind port
                                                                                          gates
Beat actions          ``beat1_q``, ``action_*``, ``bad_q``,         yes           yes     free, ``action_*`` behind
                      ``early_valid_q``, ``head_pass_q``                                  port gates
Outstanding           ``read_out``, ``write_out``                   yes           no      traffic, 16 tags an enable
Command data          queue places, ``cmd_addr``, ``cmd_tag``       yes           no      traffic
Command control       counts, pointers, credits, ``cmd_valid``,     yes           yes     free
                      ``cmd_write``, ``cmd_raw``
Write-beat data       ``wr_data``, ``wr_tag``, ``buffer_data``,     writes        no      traffic
                      ``buffer_tag``, ``buffer_last``
Write-beat control    full and armed flags, ``sent_q``,             writes        yes     free
                      ``wr_valid``, ``wr_last``, ``pass_phase``
Completions           ``wdone_q``, ``wdone_tag_q``                  writes        yes     free, the tag behind a port
                                                                                          gate, ``wdone_valid``
Entry table           ``entry_*`` of 32 entries                     no            no      subchannel, one enable for
                                                                                          each entry's state and flags
Picks                 ``pick_q``, ``respond_q``, paired-write       no            no      subchannel
                      pointer ``pair_data_*``
Buffer write          ``stage_valid_q``, ``hold_wr_addr``,          no            no      subchannel
                      ``hold_wr_data``, BIST compares of the
                      holding buffers
Lane feed             ``lane_low_q``, ``lane_high_q``,              no            no      unit
                      ``lane_device_q``, ``feed_*``, ``turn_q``,
                      ``meta_*``, ``out_addr_q``,
                      ``first_worst_q``
Lanes                 stages of the decoder and encoder lanes       no            no      lane
Encode pass           ``u_encode``                                  no            no      unit
Line queue            ``line_*``                                    reads         no      traffic
Tag table             ``pending``, ``pending_status``,              writes        no      traffic
                      ``pending_write``, ``short_head_tag``,
                      ``short_head_status``, ``short_head_write``
Output register       ``fe_rsp_data``, ``fe_rsp_tag``,              yes           no      traffic, ``fe_rsp_ready``
                      ``fe_rsp_status``, ``fe_rsp_write``
Response control      ``fe_rsp_valid``, ``output_valid``,           yes           yes     free
                      pointers, ``used``, ``swap_q``,
                      ``prefer_line_q``, ``short_head_valid``
Gate enables          enable registers, ``dec_wake``, ``idle``,     yes           yes     free
                      ``rst_local``
Events and log        ``ev_*``, ``uncorrectable_backlog``,          errors        yes     free, the log record behind a
                      ``log_valid``, ``log_kind``, ``log_addr``,                          port gate
                      ``log_tag``
Error counters and    ``count_*``, ``log_*`` of ``u_csr``           errors        no      port gates, on their events
log
Firmware units        other registers of ``u_csr``, ``u_conv``,     no            state   free, data behind port gates
                      ``u_mbist``, walk of ``u_map``                                      where their enables allow
====================  ============================================  ============  ======  ==============================

The error counters and the log reset from a copy of the core reset that is one cycle late, because synthesis gates no register that the reset synchronizer's output resets. The map macros' gates stay free-running, because a lookup follows a request one cycle after it is taken. The ``hclk`` domain (``u_ahb``) is not gated.

9.3 Pass-through path
---------------------

A pass-through line opens neither the unit gate nor a subchannel gate, so that it toggles no register of the lanes, the encode pass or the entry table. It is loaded into the intake's slot and head copy, its map entry, one group of outstanding flags, a command place and the command register. A read then loads both skid places, a line place of the response queue and the output register, and a write a data buffer and the write-beat queue. Logic in front of the closed blocks still sees its data, such as the skid's head beat at the lane feed and the buffer write register.

The parts of the restructure listed below are not built. Each of them waits for its own change, with the reason given.

================================  ============================================================================
Part not built                    Reason
================================  ============================================================================
Split buses (skid head beat into  Each split adds an AND gate to every bit, about 246 um2 in all, against 0.2
pass and pair buses, intake data  points of placement headroom. The area after the gate nesting is measured
and dispatch fields by class)     first. The intake's split would also hang on the head's class, which comes
                                  late.
Line-queue skip (a read from      It needs a second read port of the skid and a pop of two beats, and is
both skid places straight into    decided with the split buses.
the output register)
Load enables from the pop, the    A register-level gate sees its clock about 57 ps before its flops, and its
dispatch acceptance or            enable needs 5 ps more setup than a data pin. The paths concerned had 23 to
``fe_rsp_ready`` (head copy,      37 ps of slack in the routed layout of run 04, so these terms stay in the
pair keys, command places         data inputs, and registers whose only enable would be such a term stay
written only when stored, write   free-running.
beats loaded only when taken,
tag table in groups, output
register zeros)
Check bits of the skid and the    Their enables would add a tag decode to the port enables with 25 to 28 ps of
write beats loaded apart          slack.
Groups of up to 64 bits           Groups are sized by synthesis, which keeps the groups on tight enables
                                  small.
================================  ============================================================================

9.4 Power targets
-----------------

Standard-cell power is taken from the testbench's activity on the final netlist. Idle power (the ``idle`` run) must stay at most 15% and partial-load power (``partial_load``, full request rate with one line in ten paired) at most 35% of full-load power (``full_load``, in its power window), and at least 90% of flops sit behind a gate. RVT is the default Vt. LVT and SLVT are used only where timing needs them, and SLVT stays at most 28% of cells. The first synthesis used 4.5% SLVT cells. The project's scripts measure these figures, and the run table in ``runs/`` holds them.

The gate tree brings idle load down, but not partial load. A gate-level run of the synthesized netlist in the bench's power windows counted the clock edges that reach flops and gate clock pins, which are listed in the following table. The counts are estimates of register loads, not of power.

=================  ================  =========  ========================  =========
Run                Flop clock edges  Share of   Clock-pin edges a cycle,  Share of
                   a cycle           full load  flops and gates           full load
=================  ================  =========  ========================  =========
``full_load``      4,769             100%       8,246                     100%
``partial_load``   3,001             62.9%      6,057                     73.4%
``idle``           517               10.8%      829                       10.1%
=================  ================  =========  ========================  =========

The partial-load figure rests on the bench's reading of full request rate. ``partial_load`` sends each subchannel a request whenever its data path can take the request's bursts at the DDR5-6400 peak, which is 0.632 requests a cycle over both subchannels and 2.17 times the 0.291 of the power window of ``full_load``. The traffic gate is then open in nearly every cycle, so the gate tree alone cannot bring partial load near its limit.

The macros are counted at the specified 1.5 mW when enabled and 0.1 mW when disabled. Because the kit's macro Liberty charges 1.345 pJ on every clock edge, the build derives a power view of each macro with the same timing and these figures:

::

    E_access = (1.5 mW - 0.1 mW) * 909 ps = 1.27 pJ per port access
    P_leak   = 0.1 mW

A macro accessed in every cycle then draws 1.5 mW. A holding-buffer cycle with both a read and a write is charged twice, which errs high. All power and IR figures of the block rest on these assumed SRAM figures and are estimates.

10 Clocks
=========

The block has two clocks, asynchronous to each other. They are listed below with their periods in each mode.

========  ==========================================================  =======  =======  ======
Clock     Domain                                                      func     mbist    shift
========  ==========================================================  =======  =======  ======
``clk``   core, with the map, tracker, buffers, lanes, core           909 ps   909 ps   10 ns
          registers and BIST engine
``hclk``  fabric, with the AHB-Lite slave and its half of the         2.5 ns   2.5 ns   10 ns
          crossing
========  ==========================================================  =======  =======  ======

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates early and late on cells and nets, and 10% on the macros, which have only a typical view. Uncertainty is 25 ps for setup and 8 ps for hold. Port delays count from the mean clock arrival at the registers.

Signals cross between the domains only through ``vls_sync`` (the reset flags and the two ``map_valid`` copies) and through the four-phase register handshake, whose request and acknowledge are synchronized while address and data are held stable. The address, write data and returned word have no reset, so that neither domain's reset changes them while the other domain may still take them. Each crossing path is bounded to one core period (909 ps), ignoring clock latency, and has no hold check. The reason stands beside each of these exceptions in the constraints.

11 Resets
=========

``rst_n`` and ``hresetn`` are each synchronized to their own clock on assertion as well as on release, through two flip-flops in ``vls_reset_sync``. A reset that arrives near a clock edge therefore cannot write part of a map entry. The synchronized resets (``rst`` on ``clk`` and ``rst_fab`` on ``hclk``) reset all other registers synchronously, because ASAP7's scan flops have no reset pin. The tracker, its subchannels and the response queue reset from a registered copy of ``rst``, one cycle later, so that the synchronizer's net stays small. They therefore also leave reset one cycle after the rest of the block, and the front-end, scheduler and data-path ports, which all belong to the tracker, hold their reset values for that cycle. The gate enables take ``rst`` itself, so every gate is open in the copy's cycles. A reset thus reaches every register by the fourth clock edge after its port is sampled low, and for this reason each clock must run for four cycles while its reset is asserted. The scheduler and data-path ports can therefore still send a command or a write beat at the three edges after the one at which ``rst_n`` is first sampled low, and section 5 of Tickseed-VLS Interface and Registers states what the neighbours must do with those commands.

In ``scan_mode`` the synchronizers are bypassed and the reset comes straight from the port. The bypass is built from kit cells (two inverters and an AO22) instead of a multiplexer that synthesis could fold into other logic. The case analysis on ``scan_mode`` in ``func`` and ``mbist`` then cuts the reset ports' paths past the synchronizers, and no false path is needed.

What a reset of each domain alone does is given in the table of section 5 of Tickseed-VLS Interface and Registers, and the registers' reset values in its section 6. Inside the block it follows from three rules:

- Each domain sees the other's reset only through a synchronizer (``core_in_reset`` in ``u_ahb``, ``fab_in_reset`` in ``u_csr``).
- ``map_valid`` has one copy in each domain, and each copy is reloaded from the other when its domain leaves reset. A fabric reset followed later by a core reset therefore keeps a programmed map. It is cleared only when the two resets overlap, in either order, or by a BIST run at its start and at its end. Once the core copy reloads 0 in a reset, it keeps 0 until that reset ends.
- The scheduler and the data paths share ``rst_n`` with the block, and credits and outstanding tags restart together on both sides.

After a core reset the front end stays not ready until the map walk or the scan, and any write-back of a pending window or a held paired write after the scan, has ended. A core reset during conversion stops the sequencer, and a restart resumes at the window in the entries (7.7). ``hreadyout`` is low during a fabric reset and for three ``hclk`` cycles after ``hresetn`` rises, as section 2.5 of Tickseed-VLS Interface and Registers gives.

12 Modes
========

The block is timed in three modes, set by case analysis as listed below.

======  ========================================================  ==================================================
Mode    Case analysis                                             Timed
======  ========================================================  ==================================================
func    ``scan_en`` = 0, ``scan_mode`` = 0                        functional paths at full speed
mbist   as func, and the SRAM wrappers' BIST select = 1           BIST engine to the macros and back at full speed
shift   ``scan_en`` = 1, ``scan_mode`` = 1                        scan chains at 100 MHz
======  ========================================================  ==================================================

In ``mbist`` the constant is set on the register output that drives the wrappers' BIST select. The macros' inputs are then timed from the BIST engine instead of the functional logic. The constraints are arranged one file per mode.

13 Scan and memory BIST
=======================

13.1 Scan
---------

After the floorplan each functional flop is replaced by an SDFHx1 cell of its Vt, and each clock gate takes ``scan_en`` on its ``SE`` pin. The chains invert, because these cells have only a QN output. The chains are stitched by location after the first global placement, with one clock domain per chain and at most 600 flops per chain. The two stages of a synchronizer stay together in one chain. Each chain covers a strip of the core, running east and back west, so that it starts and ends near its ports on the west edge. The 36 chains take ``scan_in[35:0]`` and ``scan_out[35:0]`` and shift at 100 MHz. Chain 35 holds the ``hclk`` flops and the others the ``clk`` flops. With ``F_clk`` and ``F_hclk`` flops in the two domains, the chains are divided as

::

    N_hclk = ceil(F_hclk / 600),   N_clk = 36 - N_hclk,   length = ceil(F_clk / N_clk)

which requires ``F_clk + F_hclk`` of at most 36 x 600 = 21,600 flops. The 20,990 flops of the frozen RTL gave 35 ``clk`` chains of 597 or 598 flops and one ``hclk`` chain of 91 flops. The 21,078 flops of the conversion-restart RTL give 35 ``clk`` chains of 599 or 600 flops and one ``hclk`` chain of 90 flops, which leaves room for 12 more ``clk`` flops. The flag of an AHB-Lite transfer taken in the fabric reset brings the ``hclk`` chain to 91 flops, and holding a paired write through a core reset adds no flop.

Once the clock trees are built, the chains are stitched again by tree leaf. The flops of each domain are grouped by the net that clocks them, and the groups are laid in the same strips, each strip taking its exact share of flops and splitting the group at its edge. The shift path then crosses between leaves only where one leaf's flops end, about 3,500 times instead of at almost every flop, and the hold buffers that the skew between leaves calls for fell from 9,322 to about 6,000. Scan shift is simulated through every chain on the routed netlist (``make scan-sim``).

13.2 Memory BIST
----------------

The BIST engine (``u_mbist``) runs March C-, the march test aimed at coupling faults that "On Comparing Functional Fault Coverage and Defect Coverage for Memory Testing" (Kim and Chen) names in section I. Its elements are

::

    { any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0) }

applied first with a solid background (every bit equal to the value) and then with a checkerboard (bit ``i`` equal to the value XOR ``i[0]`` XOR ``addr[0]``). It runs at speed on ``clk`` on all 12 macros at once, as the on-chip source and sink for algorithmic memory patterns that "Testing Embedded-Core Based System Chips" (Zorian, Marinissen and Dey) describes in section 4. The engine walks addresses 0 to 255, and enables the holding-buffer ports only for addresses below 128. Each wrapper compares a read in the following cycle against the background and keeps a sticky fail flag, which ``BIST_FAIL`` shows. A read and the write after it at one address may take two cycles.

A start is accepted only while ``CTRL.OFFLINE`` and ``STATUS.IDLE`` are 1 and no BIST run, map walk or conversion is busy, and is refused with ``BIST_STATUS.REFUSED`` otherwise. An accepted start clears ``map_valid``. At the end the engine sets PASS from the fail flags, runs the map walk and clears ``map_valid`` again. A ``MAP_DATA`` access during the run waits until it ends. Firmware then programs the map again.

14 Floorplan and power grid
===========================

The core is a 3:2 rectangle without its north-east quarter. The scheduler sits in that notch, and its ports lie on the notch's two inner edges. Section 15.1 derives the size, 280.9 x 187.4 um with a notch of 140.5 x 93.7 um. The macros are fakeregfile_128x64 (8.36 x 33.6 um) and fakeram7_256x32 (8.36 x 42.0 um), both with all signal pins on the west edge on M4.

- South leg (280.9 x 93.7 um). The ten holding macros stand along the leg's north side, under the notch line. Subchannel A's five fill the west half from the core's west edge and B's the east half from its east edge. They come as facing pairs (MY and R0), so that the pins of a pair share one channel, which holds the read, write and BIST registers. Bank 4 of each side faces a channel that opens towards the middle of the leg, where the lanes lie between the two buffers. The data-path pins lie on the south edge under their subchannel.
- North-west block (140.5 x 93.7 um). The two map macros stand as a facing pair at the north edge, centred in the block. The front-end and AHB-Lite pins lie on the west edge and the scheduler A pins on the notch's vertical edge.

The macros are placed by name and the pins by interface. The standard cells are placed by timing-driven global placement, which draws each unit towards its pins and macros. Each macro has a halo of 2.5 um beside it and 2.16 um above and below it, and the channel between a facing pair is 20 um wide, which leaves 15 um of rows. Every port pin stands on a track of its layer. Each macro is moved by less than one M5 pitch (48 nm) so that its M4 pins lie halfway between two M5 tracks. A via dropped on a track that crosses a pin reaches into the macro with its M4 enclosure and meets the macro's M4 supply bars, which left several hundred routing markers at each macro so placed.

The power grid has M1 and M2 followpins, an M5/M6 mesh, M5 straps over the macros down to their M4 power pins, and an M8/M9 mesh fed from one bump array at a 50 um pitch, with VDD and VSS alternating in both directions. The M5 mesh stops at each macro's halo, which keeps the pins' exits free. The array places 9 bumps of each rail over the L-shaped core, and the sign-off configuration feeds each bump through five points on the M9 strap under it, 45 for each rail. Section 5 of Tickseed-VLS Integration Notes gives the array's offset and pads. Signals use M1 to M7 only, and M8 and M9 carry nothing but power. Strap widths and pitches are set in the layout settings and judged by the sign-off IR run.

15 Derivations
==============

15.1 Outline
------------

The core area follows from the cell and macro areas at 53% utilization, with macros counted in the utilization. The L-shaped core of height ``H`` and width ``1.5*H`` without a quarter has the area ``0.75 * 1.5 * H^2 = 1.125 * H^2``, so

::

    A_cell = (A_std + F * (A_SDFHx1 - A_DFFHQNx1)) * (1 + g)
    A_core = (A_cell + A_macro) / U
    H      = sqrt(A_core / 1.125),   W = 1.5 * H,   notch = W/2 x H/2

The floorplan script computed the outline from the netlist that it read until RTL freeze. The outline is now frozen in the layout settings as whole rows and sites, from the inputs of the frozen netlist listed below.

==========================  ===========  ==============================================================
Input                       Value        Source
==========================  ===========  ==============================================================
``A_std``                   13,601 um2   standard-cell area of the netlist, without macros
``F``                       20,990       flip-flops swapped for scan cells
``A_SDFHx1 - A_DFFHQNx1``   0.0729 um2   1.350 x 0.270 um less 1.080 x 0.270 um, from the kit's cell LEF
``g``                       0.15         growth for port buffers, repair and the clock tree
``A_macro``                 3,511.2 um2  10 x 8.36 x 33.6 um + 2 x 8.36 x 42.0 um, from the macros' LEF
``U``                       0.53         the requirement
==========================  ===========  ==============================================================

``A_cell`` is 17,401 um2 and ``A_core`` 39,457 um2, so ``H`` is 187.28 um and ``W`` 280.92 um. Rounded, the core is 694 rows by 5,202 sites, 280.908 x 187.380 um, without a notch of 2,601 sites by 347 rows, 140.454 x 93.690 um. The L then covers 39,477 um2 at a planned utilization of 53.0%. The die adds the 2.16 um core margin on the west, south, east and north sides, 285.228 x 191.700 um without a notch of 140.454 x 93.690 um.

The first synthesis (commit c1bbf21, ``LANES = 4``) gave 79,250 cells, 20,640 registers and 16,696 um2, which includes the 3,511.2 um2 of the 12 macros, so 13,185 um2 of standard cells. The plan had estimated 50,000 cells and 6,900 um2 after scan, tree and repair, which gave a core of 198 x 132 um. The netlist's planned cell area is 2.45 times that estimate, so the outline follows the netlist (section 6 gives why no lane count brings it back).

15.2 Pins
---------

The port list in section 2 of Tickseed-VLS Interface and Registers gives 2,683 pins, counted by group in the following table.

====================  ==============================================================  ======  =======  =====
Group                 Ports                                                           Inputs  Outputs  Pins
====================  ==============================================================  ======  =======  =====
Clocks, resets, scan  ``clk rst_n hclk hresetn scan_en scan_mode scan_in scan_out``   42      36       78
Front-end request     ``fe_req_*``                                                    550     1        551
Front-end response    ``fe_rsp_*``                                                    1       522      523
Scheduler A           ``sch_a_*``                                                     9       39       48
Scheduler B           ``sch_b_*``                                                     9       39       48
Data path A           ``dpa_*``                                                       331     330      661
Data path B           ``dpb_*``                                                       331     330      661
AHB-Lite              ``hsel`` to ``hresp``                                           79      34       113
Total                                                                                 1,352   1,331    2,683
====================  ==============================================================  ======  =======  =====

Pins on the west edge and on the notch's vertical inner edge use the horizontal layers M4 and M6 (pitch 48 and 64 nm). Pins on the south edge and on the notch's horizontal inner edge use the vertical layers M5 and M7 (pitch 48 and 64 nm). The pins of each segment alternate between its two layers. The west edge holds, from south to north, the front-end response and request ports with the scan ports of the 35 ``clk`` chains among them beside their strips, then the clocks, resets, ``scan_en``, ``scan_mode``, the ``hclk`` chain's scan ports and the AHB-Lite ports. Placed on every other track, the pins of each segment need the lengths below.

=================  ========  ==========================  =====  ======  ============  =============
Edge segment       Length    Groups                      Pins   Layers  Pins a layer  Length used
=================  ========  ==========================  =====  ======  ============  =============
West               187.4 um  front end, AHB-Lite,        1,265  M4, M6  633, 632      60.8, 80.9 um
                             clocks, resets, scan
Notch, vertical    93.7 um   scheduler A                 48     M4, M6  24, 24        2.3, 3.1 um
Notch, horizontal  140.5 um  scheduler B                 48     M5, M7  24, 24        2.3, 3.1 um
South, west half   140.5 um  data path A                 661    M5, M7  331, 330      31.8, 42.2 um
South, east half   140.5 um  data path B                 661    M5, M7  331, 330      31.8, 42.2 um
=================  ========  ==========================  =====  ======  ============  =============

The tightest segment is the west edge, where the M6 pins take 80.9 of 187.4 um at two tracks a pin. The pin script spreads each segment's pins evenly, 2 um clear of each corner, and puts each pin on the nearest track of its layer. On the west edge that leaves 0.30 um between two pins of one layer, which is 4.6 M6 or 6.2 M4 tracks. Every segment fits.

15.3 Port budgets
-----------------

Each interface's external delay is a share of its clock's period. The time left inside the block, after the external delay and the 25 ps setup uncertainty, is listed below.

=====================  ==============================  =======  =====  ==============  ===========
Interface              Ports                           Period   Share  External delay  Left inside
=====================  ==============================  =======  =====  ==============  ===========
Scheduler              ``sch_a_*``, ``sch_b_*``        909 ps   35%    318.15 ps       565.85 ps
Data path              ``dpa_*``, ``dpb_*``            909 ps   45%    409.05 ps       474.95 ps
Front end              ``fe_*``                        909 ps   50%    454.50 ps       429.50 ps
Core test              ``scan_en``, ``scan_mode``,     909 ps   50%    454.50 ps       429.50 ps
                       scan chains 0 to 34
AHB-Lite               ``hsel`` to ``hresp``           2.5 ns   50%    1,250 ps        1,225 ps
Fabric test            scan chain 35                   2.5 ns   50%    1,250 ps        1,225 ps
Scan, in shift         every port but the resets       10 ns    50%    5,000 ps        4,975 ps
=====================  ==============================  =======  =====  ==============  ===========

Each input goes straight into a register and each output leaves from one. These paths therefore hold only wires and buffers. The exceptions are the ready inputs of output links. ``fe_rsp_ready`` drives the load enable of the 522 bits of the front-end output register and must settle in the 429.50 ps left. ``dpa_wr_ready`` and ``dpb_wr_ready`` each drive the load enable of the 329-bit output register of their write-beat queue in 474.95 ps. These paths set the placement of the output registers beside their pins. The minimum delay is 0 at all ports. Hold at a port register then rests on the clock skew there, which sign-off checks. ``rst_n`` and ``hresetn`` are asynchronous and take no share. Each has a zero input delay on its own clock, and every path from either port is bounded to one core period (909 ps), ignoring clock latency, without a hold check. In ``func`` and ``mbist`` the bound covers only the path into the first stage of the port's synchronizer. In ``shift`` the scan bypass takes both ports to registers of both clocks, and the same bound applies to all of those paths.

15.4 IR budget
--------------

Static drop is proportional to current. At a fixed supply the requirement of 3% per rail at 1.25 times full-load power is therefore 3% / 1.25 = 2.4% at full-load power, the limit that sign-off applies to the ``full_load`` run's power window. The drops of the block and of the levels above it add, so the budget is split as below.

=============  ==================================================  ====================================
Level          Path                                                Drop at full-load power
=============  ==================================================  ====================================
Block          from the M9 feed points under the bumps to the      ``D_block``, at most 2.4% (the
               cell rails and macro pins                           limit)
Levels above   bumps, package and any chip wiring up to the M9     2.4% - ``D_block``
               feed points
Total          from the supply to the cell rails                   2.4% (3% at 1.25 times the power)
=============  ==================================================  ====================================

``D_block`` comes from the sign-off IR run and stands in the run table. It is an estimate, because the power behind it rests on the assumed SRAM figures (section 9).
