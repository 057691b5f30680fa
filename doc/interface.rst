======================================
Tickseed-VLS Interface and Registers
======================================

1 Overview
==========

The block ``vls`` sits between one DDR5 channel's front end, its command scheduler and the data paths of its two subchannels (A and B). It has two clocks. ``clk`` runs the core at 1.1 GHz and ``hclk`` runs the AHB-Lite slave at 400 MHz. The two are asynchronous. Every port belongs to one of the two domains, and every output comes from a register of its domain.

All links are valid/ready, except the scheduler's command ports, which move one command per credit. A transfer takes place in a cycle in which both valid and ready are high at the rising edge of ``clk``. A source keeps valid high and its payload stable until the transfer takes place. A sink may lower ready at any time.

The block has these fixed sizes, which every model of its environment must match.

=====================  =======  ==========================================
Parameter              Value    Meaning
=====================  =======  ==========================================
``LANES``              4        decoder and encoder lanes
Pair entries           32       per subchannel
Half slots             64       per subchannel, two for each entry
Scheduler credits      16       per subchannel, restored by ``rst_n``
Front-end tags         64       six bits, chosen by the front end
Scan chains            36       ``scan_in[35:0]``, ``scan_out[35:0]``
=====================  =======  ==========================================

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

===============  =====  =====  ===================================================
Port             Dir    Width  Description
===============  =====  =====  ===================================================
``clk``          in     1      core clock, 909 ps
``rst_n``        in     1      core reset, active low
``hclk``         in     1      fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``      in     1      fabric reset, active low
``scan_en``      in     1      scan shift enable
``scan_mode``    in     1      scan test mode, bypasses the reset synchronizers
``scan_in``      in     36     scan chain inputs
``scan_out``     out    36     scan chain outputs, the last flop of each chain
===============  =====  =====  ===================================================

2.2 Front end
-------------

The front-end ports are in the ``clk`` domain. The request carries one 64-byte line.

===================  =====  =====  ===================================================
Port                 Dir    Width  Description
===================  =====  =====  ===================================================
``fe_req_valid``     in     1      request valid
``fe_req_ready``     out    1      request ready
``fe_req_addr``      in     30     line address, see 3.1
``fe_req_write``     in     1      1 for a write
``fe_req_tag``       in     6      request tag, returned with the response
``fe_req_data``      in     512    write data, ignored for reads
``fe_rsp_valid``     out    1      response valid
``fe_rsp_ready``     in     1      response ready
``fe_rsp_tag``       out    6      tag of the request
``fe_rsp_write``     out    1      1 for the response to a write
``fe_rsp_status``    out    2      see 3.5
``fe_rsp_data``      out    512    read data, zero for writes and failed lookups
===================  =====  =====  ===================================================

The front end keeps at most one request outstanding for each tag. A tag is free again in the cycle after its response transfer.

2.3 Scheduler, one set for each subchannel
------------------------------------------

The scheduler ports are in the ``clk`` domain and carry the prefix ``sch_a_`` for subchannel A and ``sch_b_`` for subchannel B.

=======================  =====  =====  ===================================================
Port                     Dir    Width  Description
=======================  =====  =====  ===================================================
``sch_a_cmd_valid``      out    1      one command, which uses one credit
``sch_a_cmd_write``      out    1      1 for a write
``sch_a_cmd_raw``        out    1      1 for a paired burst, see 3.2
``sch_a_cmd_addr``       out    29     bank group, bank, row and column, as ``fe_req_addr[28:0]``
``sch_a_cmd_tag``        out    7      command tag, see 3.3
``sch_a_credit``         in     1      one credit returned
``sch_a_wdone_valid``    in     1      one write has been performed
``sch_a_wdone_tag``      in     7      tag of that write
=======================  =====  =====  ===================================================

The block holds 16 credits for each subchannel after ``rst_n`` and sends a command only while it holds a credit. The scheduler returns at most one credit in a cycle, and never more than it has taken. It reports each write command exactly once on ``wdone`` when the write has reached the DRAM, so that a later read of the same address returns the new data. The scheduler may perform commands in any order. A read's credit returns no earlier than the read is performed, and the data path holds every performed burst while ``rd_ready`` is low.

2.4 Data paths, one set for each subchannel
-------------------------------------------

The data-path ports are in the ``clk`` domain and carry the prefix ``dpa_`` for subchannel A and ``dpb_`` for subchannel B. A burst is two beats of 320 bits.

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``dpa_rd_valid``       in     1      read beat valid
``dpa_rd_ready``       out    1      read beat ready
``dpa_rd_data``        in     320    beat data, see 3.2
``dpa_rd_tag``         in     7      tag of the read command
``dpa_rd_last``        in     1      1 on the second beat of the burst
``dpa_rd_err``         in     1      uncorrectable by the data path's own code (``raw = 0`` only)
``dpa_wr_valid``       out    1      write beat valid
``dpa_wr_ready``       in     1      write beat ready
``dpa_wr_data``        out    320    beat data
``dpa_wr_tag``         out    7      tag of the write command
``dpa_wr_last``        out    1      1 on the second beat of the burst
=====================  =====  =====  ===================================================

The two beats of a read burst arrive in order, beat 0 first, and the beats of two bursts never interleave on one port. ``rd_err`` applies to the burst if it is high on either beat. For each write command the block sends its two beats on the write port of the same subchannel, beat 0 first, in the order in which it sent the commands. Beats leave with or after their command, and the data path matches them by tag.

2.5 AHB-Lite
------------

The AHB-Lite slave is in the ``hclk`` domain and supports single word transfers.

===============  =====  =====  ===================================================
Port             Dir    Width  Description
===============  =====  =====  ===================================================
``hsel``         in     1      slave select
``haddr``        in     32     byte address, bits [11:2] decoded
``htrans``       in     2      NONSEQ and SEQ start a transfer
``hwrite``       in     1      1 for a write
``hsize``        in     3      must be 2 (word)
``hburst``       in     3      ignored
``hprot``        in     4      ignored
``hwdata``       in     32     write data, in the data phase
``hready``       in     1      previous transfer has ended
``hreadyout``    out    1      low while this slave extends a data phase
``hrdata``       out    32     read data
``hresp``        out    1      1 for ERROR, given over two cycles
===============  =====  =====  ===================================================

``hreadyout`` is low while the synchronized fabric reset is active, which starts two ``hclk`` cycles after ``hresetn`` falls and ends two cycles after it rises, and for one cycle more, so that a transfer started then waits. On a bus whose ``hready`` comes from the slave that owns the data phase, a transfer can be taken at the first ``hclk`` edge after the one that samples ``hresetn`` high, while the synchronized reset is still active. The block holds it and serves it once the reset has ended. A transfer with ``hsize`` other than 2 ends with ERROR. An address with no register reads zero and ignores writes.

3 Formats
=========

3.1 Line address
----------------

A line address has the fields listed below. The region index selects one of 256 map entries of the subchannel.

============  ==============  ======================================
Field         Bits            Meaning
============  ==============  ======================================
subchannel    [29]            0 for A, 1 for B
bank group    [28:26]         ``bg``
bank          [25:24]         bank within the group
row           [23:7]          17-bit row, of which [23:21] is row[16:14]
column        [6:0]           line within the row
============  ==============  ======================================

The region index is {bank group, bank, row[16:14]}. The bank number of a line is {bank group, bank}, from 0 to 31. The row within a region is row[13:0].

3.2 Beat and line layouts
-------------------------

A beat holds four 8-bit symbols from each of ten x4 devices. Bit ``32*j + 8*k + i`` of a beat is bit ``i`` of symbol ``k`` of device ``j``. Devices 0 to 7 carry data (bits [255:0]) and devices 8 and 9 carry check bits (bits [319:256]) in both layouts. A line of 512 bits is the data of one burst: line bits [255:0] are bits [255:0] of beat 0, and line bits [511:256] are bits [255:0] of beat 1.

An unpaired line is sent with ``raw = 0``. The block writes zero into the check positions and ignores them on read. The data path applies its own code there.

A paired line is one half of a line pair and is sent with ``raw = 1``. The two halves are the same row and column in two banks of one subchannel, the line's own bank and its buddy bank. Half 0 is the line in the lower-numbered bank and half 1 the line in the higher-numbered bank. Codeword ``c = 4*b + k`` (``b`` the beat, ``k`` the symbol) has 20 symbols. Position ``p`` below 10 is symbol ``k`` of device ``p`` in beat ``b`` of half 0, and position ``p`` from 10 is symbol ``k`` of device ``p - 10`` in beat ``b`` of half 1.

3.3 Command tags
----------------

The block assigns every scheduler tag, so that a returned beat can never be taken for another request. The two forms are listed below.

================  ======  ==================================================
Use               [6]     [5:0]
================  ======  ==================================================
Pair half         1       entry in [5:1], half in [0]
Pass-through      0       ``fe_req_tag[5:0]``
================  ======  ==================================================

Conversion uses pair tags. A read beat whose tag names a free entry, a half that has already arrived, a pass-through tag with no read outstanding, or a burst that is shorter or longer than two beats is dropped, counted in ``ERR_STRAY`` and logged.

3.4 Reed-Solomon code
---------------------

The paired layout forms eight RS(20,16) codewords over GF(2^8), with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and primitive element alpha = x. A word ``r`` is a codeword when its syndromes

    S_j = sum over p of r_p * alpha^(j*p),  for j = 0, 1, 2, 3

are all zero. Positions 0 to 7 and 10 to 17 hold data, and positions 8, 9, 18 and 19 hold the check symbols, which the encoder finds from the 16 data symbols. The marked device ``d`` erases positions ``d`` and ``10 + d``. The decoder corrects both erasures and one more symbol error at any other position.

3.5 Response status
-------------------

Each response carries one of the status codes below. For a paired line the status is the worst over the eight codewords of the pair.

======  ================  ===========================================================
Code    Name              Meaning
======  ================  ===========================================================
0       OK                no error outside the marked device
1       CORRECTED         one symbol outside the marked device was corrected
2       UNCORRECTABLE     the pair could not be decoded, or the data path flagged a
                          pass-through read; a failed read-modify-write wrote nothing
3       MAP_ERROR         the map entry had bad parity, or was PAIRED or CONVERTING
                          with a buddy equal to its own bank; no DRAM access was made
======  ================  ===========================================================

3.6 Region map entry
--------------------

Each subchannel has 256 entries of 32 bits with the fields below. Bit 31 makes the parity of the word even.

===========  ===========  =====================================================
Bits         Field        Meaning
===========  ===========  =====================================================
[1:0]        state        0 UNPAIRED, 1 CONVERTING, 2 PAIRED, 3 reserved (read as
                          UNPAIRED)
[6:2]        buddy        bank number of the buddy bank
[10:7]       device       marked device, 0 to 9
[24:11]      boundary     CONVERTING: rows of the region below this are paired
[27:25]      window       CONVERTING: columns below 16 times this value in the
                          boundary row are paired as well
[28]         pending      the write-back of that window may have started (4.4).
                          Set only by the block, cleared by a ``MAP_DATA``
                          write
[30:29]      reserved     written as zero
[31]         parity       even parity over [31:0]
===========  ===========  =====================================================

A PAIRED or CONVERTING entry whose buddy equals its own bank is a map error. A request is paired when its entry is PAIRED, or CONVERTING with row[13:0] below the boundary, or equal to it and column[6:4] below the window. The pending bit does not change this. Firmware programs both regions of a pair alike (each names the other's bank, with the same device, boundary and window), and a conversion of whole rows starts with window 0. Once the pair's conversion has started, firmware must not change the boundary or window of either entry, also after a stop, because a restart resumes from them. Firmware that writes such an entry again reads it first through ``MAP_DATA`` and keeps both fields. A marked device above 9 is taken as 9.

4 Transactions
==============

4.1 Pass-through
----------------

A request to an unpaired region sends one command with ``raw = 0`` and tag {0, ``fe_req_tag``}. A read returns the line from the two beats with status OK, or UNCORRECTABLE if ``rd_err`` was high. A write sends the line with zero check positions and responds once ``wdone`` has come for it.

4.2 Paired read
---------------

A paired read takes a pair entry and sends two reads with ``raw = 1``, one for each half. The halves may return in either order. The pair is decoded and the response carries the corrected data of the requested line. The latency from the transfer of the second-arriving half's first beat to ``fe_rsp_valid`` is at most 12 cycles when beat 1 of the second half follows beat 0 in the next cycle, ``fe_rsp_ready`` is high and neither subchannel is decoding. If the pair is UNCORRECTABLE, each codeword that decodes is corrected and each other codeword passes as received.

4.3 Paired write
----------------

A paired write takes a pair entry, reads both halves, decodes the pair, replaces the requested line's data and writes both halves back with ``raw = 1`` and new check symbols. It responds with OK or CORRECTED once ``wdone`` has come for both writes. If the decode is UNCORRECTABLE, nothing is written and the response carries UNCORRECTABLE.

A core reset alone can fall while the two writes are in flight. The block then sends no response. The line holds its new value if a write command of the pair was sent up to edge 3 (section 5), and its old or its new value otherwise, and the other line of the pair keeps its value. The block writes both halves again after the release, before ``fe_req_ready`` rises, once it had started to encode the pair. Resets of both domains that overlap can leave the pair torn (7.7 of Tickseed-VLS Specification).

4.4 Conversion
--------------

Conversion turns the rows of a CONVERTING region and its buddy region into pairs, from the boundary row and window in the entries up to the last row in ``CONV_LAST``. A run ends at the end of the first row at or beyond ``CONV_LAST``, so a lower value written during the run ends it with the row being converted. A row is converted in eight windows of 16 columns, window ``w`` holding columns ``16*w`` to ``16*w + 15``. For each column the block reads both lines with ``raw = 0``, encodes the pair and writes both halves with ``raw = 1``. No write of a window is sent before both entries have pending set, and when ``wdone`` has come for all 32 writes of the window the block writes the next window with pending cleared into both entries. After window 7 that is window 0 of the next row, and after row 16383 the state PAIRED, with boundary, window and pending zero.

Before it starts a row, and at a start that resumes inside a row, the block holds every new request of the subchannel and waits until no pass-through request of the subchannel is outstanding, counting a request from its map lookup until its response, so that no unpaired access can overtake or follow the conversion of that row. The held requests are released when the last window of the row is committed, or when the conversion stops. A start ends at once with ERROR if either entry has bad parity or is not CONVERTING, if an entry names its own bank as buddy, if the two entries do not name each other's bank or differ in boundary or window, or if either entry has pending set. A start whose boundary lies above ``CONV_LAST`` ends at once with DONE. A start that ends at once with ERROR or DONE writes no log record. A start written while ``CONV_STATUS.BUSY`` is 1 is ignored.

A burst flagged by ``rd_err`` stops the conversion with ``CONV_STATUS.ERROR`` set and is logged. The window of that burst is not written. Reads of the flagged window that are already queued may still be sent, and their data is dropped. A window that already has pending set is written back and committed first. Within a row, the reads of window ``w + 1`` are sent only after the named region's entry has pending set for window ``w``, so a burst flagged in window ``w + 1`` always lets window ``w`` finish. The entries then name the window of the flagged burst, every column below it is converted and every column from it on is unpaired. A core reset stops the conversion at any point. If it falls while a window has pending set, the block writes that window again, from the data that it had read before the reset, and commits it before ``fe_req_ready`` rises after the reset (section 5). It does so only if the pending entry has good parity, is CONVERTING and names another bank as buddy, and its partner (the entry at the same row[16:14] in the bank that it names as buddy) has good parity, names it back and is CONVERTING with the same boundary and window, or CONVERTING with the next window and pending clear, or PAIRED after window 7 of row 16383. For any other pending entry the block sets ``CONV_STATUS.ERROR``, logs the entry's region as a conversion error and writes nothing, and the entry stays pending until firmware writes it. In both cases requests are served by the entries, which match the lines as stored, and a start resumes at the window in the entries.

4.5 Requests that meet
----------------------

The outcome wherever requests can meet on one address or resource is given below.

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
Two requests to one line pair              Served in arrival order. The second waits until the
                                           first's response has entered the block's response
                                           queue, holding requests behind it.
Read and write to one unpaired line        Sent in arrival order. The scheduler decides the order at
                                           the DRAM, so an overlapping read returns old or new data.
Map write while requests to the region     Requests looked up before the write use the old entry.
are in flight                              Changing a region between UNPAIRED and PAIRED with traffic
                                           to it is a firmware error; conversion is the safe path.
                                           A paired write that is written again after a core reset
                                           counts as traffic until ``STATUS.IDLE`` reads 1.
Conversion while requests to the region    See 4.4. Requests to windows already committed are
are in flight                              paired.
``MAP_DATA`` write to either entry of the  Dropped while ``CONV_STATUS.BUSY`` is 1, and the access
pair under conversion or recovery          ends with an ERROR response. Reads are served.
Conversion or BIST start during the scan   The conversion start is ignored and the BIST start is
or recovery after a core reset             refused, because ``CONV_STATUS.BUSY`` reads 1 from the
                                           release until the scan and any recovery are done
                                           (section 5).
Stray or duplicate beat tag                Dropped, counted and logged (3.3).
Credits exhausted                          Commands wait. Requests behind them wait at the intake.
Pair entries or slots exhausted            Paired requests wait at the intake.
``fe_rsp_ready`` low                       Responses wait. Read beats are held back through
                                           ``rd_ready``. No response is lost or reordered within a
                                           line pair.
``wr_ready`` low                           Write beats wait. Commands already queued may still be
                                           sent; a pass-through write and the requests behind it
                                           wait at the intake.
BIST start with traffic present            Refused with ``BIST_STATUS.REFUSED``, see 6.
=========================================  ==========================================================

5 Resets
========

``rst_n`` and ``hresetn`` are synchronized to their own clocks, on assertion as well as release, before they reach any register or clock-gate enable. Each clock must run for at least four cycles of its own while its reset is asserted. The table below gives what each reset does alone.

==========================  ============================================  ============================================
Item                        ``rst_n`` alone                               ``hresetn`` alone
==========================  ============================================  ============================================
Core ports                  commands and write beats may still be sent    unaffected
                            up to edge 3 (below), and then no transfer
                            is accepted or sent; every pair entry,
                            credit and outstanding request lost
Region map contents         kept                                          kept
``map_valid``               reloaded from the fabric copy                 reloaded from the core copy
Holding-buffer contents     kept                                          kept
Map walk or scan after      a walk if ``map_valid`` is 0, otherwise a     none
release                     scan for a pending entry, with
                            ``fe_req_ready`` low. The walk takes 256
                            cycles. The scan takes 256 cycles, and 256
                            more each time that it refuses a candidate
                            and scans again (7.7 of Tickseed-VLS
                            Specification). ``fe_req_ready`` rises 256
                            to 261 cycles after the first ``clk`` edge
                            that samples ``rst_n`` high, unless the scan
                            refuses a candidate, a recovery follows or a
                            paired write is written again. It then rises
                            only after ``wdone`` has come for every
                            write sent again
Core registers              reset values                                  kept
AHB access to core          ERROR response                                the access in flight gets no response, and a
registers                                                                 write to a core register may still take
                                                                          effect
Paired write                no response. The line holds its new value     unaffected
                            if a write command of the pair was sent up
                            to edge 3, its old or new value otherwise
                            (4.3), and any rewrite ends before
                            ``fe_req_ready`` rises
Conversion                  stops. A window with pending set is written   unaffected
                            again and committed before ``fe_req_ready``
                            rises. Firmware writes ``CONV_LAST`` again
                            before it restarts the conversion, which
                            resumes at the window in the entries
==========================  ============================================  ============================================

``map_valid`` is cleared only when the two resets overlap, in either order, or by a BIST run, at its start and again at its end. Each reset counts as asserted until its synchronized copy has reached the other domain. After ``hresetn`` rises this takes up to two ``hclk`` cycles and three ``clk`` cycles, depending on the phases of the two clocks. An ``rst_n`` that falls within that time may still overlap the fabric reset, so the map is either kept or walked, and ``CTRL.MAP_VALID`` shows which. An ``rst_n`` that falls later never overlaps it. Edges here count from edge 0, the first rising edge of ``clk`` at which ``rst_n`` is sampled low. The block's scheduler and data-path ports can still send a command or a write beat at edges 1 to 3, because the reset reaches their registers through the synchronizer and one more register stage, and they are quiet from edge 4 until the block is out of reset. The data path may take those write beats, with ``wr_ready`` high at edges 0 to 3, or hold ``wr_ready`` low from edge 0, and the block works with either. The scheduler and the data paths share ``rst_n`` with the block. They drop every valid in the first cycle in which ``rst_n`` is low, and raise none until the block is out of reset. For every command that the block sent up to edge 3 they must keep the rules below.

- The command is performed ahead of every command that the block sends after the reset, or never.
- No credit, ``wdone`` or read burst of it reaches the block after the reset.
- The data path drops the write beats of a write that is not performed, and a write whose two beats did not both arrive is not performed.

``rst_n`` does not stop the neighbours' DRAM side. Refresh, bursts already issued to the DRAM and the write data of issued writes go on. A DDR5 scheduler keeps the rules by dropping every command that it has not issued to the DRAM and finishing those that it has, which takes about 20 ns, well inside the 256 cycles (233 ns) of the walk or the scan before the block sends its next command.

``STATUS.WALK_BUSY`` reads 1 during the walk or the scan. With ``map_valid`` at 1, ``CONV_STATUS.BUSY`` (and ``STATUS.CONV_BUSY``) reads 1 from the release until the scan has ended and, if the scan accepted a pending entry, on without a gap until the last commit write of that window, so that no conversion or BIST start is taken in that time.

6 Registers
===========

The registers are listed below. Registers in the ``clk`` domain are reached through a request and acknowledge handshake, so an access to them takes several ``hclk`` cycles.

======  ==================  ======  ======  ====================================================
Offset  Name                Access  Domain  Fields
======  ==================  ======  ======  ====================================================
0x000   ``ID``              RO      hclk    0x564C5301
0x004   ``CTRL``            RW      clk     [0] OFFLINE: holds ``fe_req_ready`` low.
                                            [1] MAP_VALID. [2] PARITY_INVERT: ``MAP_DATA``
                                            writes get bad parity
0x008   ``STATUS``          RO      clk     [0] IDLE: no entry, pass-through request or response
                                            pending. [1] WALK_BUSY. [2] CONV_BUSY. [3] BIST_BUSY
0x00C   ``CORE_RESET``      RO      hclk    [0] core is in reset
0x010   ``MAP_INDEX``       RW      clk     [8] subchannel, [7:0] region index
0x014   ``MAP_DATA``        RW      clk     read: the entry at ``MAP_INDEX``. write: the entry,
                                            with parity made by the block
0x020   ``CONV_CTRL``       WO      clk     write [0] = 1: start. [1] subchannel, [9:2] region
0x024   ``CONV_LAST``       RW      clk     [13:0] last row to convert
0x028   ``CONV_STATUS``     RO      clk     [0] BUSY, [1] DONE, [2] ERROR, [6:4] current
                                            window, [29:16] current row
0x030   ``ERR_CORRECTED``   RW      clk     pairs decoded as CORRECTED; a write clears it
0x034   ``ERR_UNCORR``      RW      clk     UNCORRECTABLE responses; a write clears it
0x038   ``ERR_STRAY``       RW      clk     dropped beats; a write clears it
0x03C   ``ERR_PARITY``      RW      clk     MAP_ERROR responses; a write clears it
0x040   ``ERR_LOG_ADDR``    RO      clk     line address of the last error. For a stray
                                            beat and an uncorrectable pass-through read
                                            only [29] (the subchannel) is set, and for a
                                            pending entry refused after a core reset only
                                            [29:21] (the subchannel and the region)
0x044   ``ERR_LOG_INFO``    RO      clk     [1:0] kind (0 uncorrectable, 1 stray, 2 parity,
                                            3 conversion), [8:2] tag, [31] valid
0x050   ``BIST_CTRL``       WO      clk     write [0] = 1: start
0x054   ``BIST_STATUS``     RO      clk     [0] BUSY, [1] DONE, [2] PASS, [3] REFUSED
0x058   ``BIST_FAIL``       RO      clk     [4:0] hold A macros, [9:5] hold B macros,
                                            [10] map A, [11] map B
======  ==================  ======  ======  ====================================================

Registers reset to zero, except ``CTRL.MAP_VALID`` (section 5). A write to an RO register is ignored, and a WO register reads zero. The error counters are 32 bits wide and stop at their largest value. A conversion start clears ``CONV_STATUS.DONE`` and ``ERROR``; a run sets DONE when it finishes, and ERROR alone when it stops on an error. The row and window in ``CONV_STATUS`` are those of the first window not committed, as the pair's entries hold them. They stay after a stop on an error. After a run that ends with DONE they name window 0 of the row after the last row converted, which is row ``CONV_LAST`` + 1 unless ``CONV_LAST`` was lowered during the run, and reads as row 0 after row 16383, and a start that ends at once with DONE shows the boundary and window of the entries. After a core reset they read zero, and after a recovery the window that follows the recovered one, while the entries hold them. A conversion start written while ``CONV_STATUS.BUSY`` is 1 is ignored, and a ``MAP_DATA`` write to either entry of the pair under conversion or recovery is then dropped and ends with ERROR. For a conversion error the tag in ``ERR_LOG_INFO`` is the command tag of the flagged burst ({1, entry, half}, 3.3), and zero for a pending entry refused after a core reset. [8:2] holds {1, entry, h} (3.3) for an uncorrectable pair, where h is the requested half of a read and the other half of a write, {0, ``fe_req_tag``} for a map error and for an uncorrectable pass-through read, and the beat's tag for a stray beat. A counter write in the same cycle as an event clears the counter and then counts that event. A BIST start is accepted only while ``CTRL.OFFLINE`` and ``STATUS.IDLE`` are 1 and ``BIST_BUSY``, ``WALK_BUSY`` and ``CONV_BUSY`` are 0, and is refused otherwise. A start write sets REFUSED when it is refused and clears it when it is accepted. An accepted start clears DONE, PASS and ``BIST_FAIL``. An access to ``MAP_DATA`` during a BIST run waits until the run ends. An access that starts while ``CORE_RESET`` reads 1 ends with ERROR, or is served if the core has left reset meanwhile. Once ``CORE_RESET`` reads 0, every access is served, so firmware polls it after a core reset. If a core reset arrives after the core has made an access but before the fabric has seen its acknowledge, the access ends with ERROR although it took effect, or with its own result, since the returned word is held through the reset. A run applies March C- with a solid and then a checkerboard background to all 12 SRAMs at once, then runs the map walk and clears ``map_valid``.
