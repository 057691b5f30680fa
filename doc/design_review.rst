===========================
Tickseed-VLS Design Review
===========================

1 Review of the plan
====================

The plan was reviewed before any design work by reviewers who had no part in it and who worked from the requirements and the plan alone. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The findings, and the fix that each brought into the specification, are listed in the following table. The runs named are those of the testbench and of the flow. Every testbench run named passes on commit a951f96, in the simulator of the sign-off and in the four-state simulator. For the flow runs and the other checks named, the run table gives the result. The last column names the protocol model of Tickseed-VLS Protocol Models that checks the case, with its result, where a model covers it.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
R1   A pass-through read with front-end tag 5    high      The block assigns every scheduler tag, {1,  partial_load (unpaired  message model, no
     and half 1 of pair entry 2 both reach the             entry, half} for pair halves and {0,        and pair reads on one   error (no tag reused
     scheduler as tag 5. The unpaired burst is             front-end tag} for pass-through. A beat     subchannel), errors     while in use)
     taken for the pair's half, the pair                   naming a free entry or a half already       (stray, duplicate,
     decodes garbage and read 5 never answers.             received is dropped and logged.             short and long
                                                                                                       bursts)
R2   A paired write keeps its data in slot {e,   medium    Each entry owns two slots. The write data   rmw (both return        pipeline model, no
     0}. Half 0 returns first into its own                 takes the slot of the half written and the  orders for a write to   error (no slot
     slot and overwrites it, so the merge                  first half to return takes the other one.   either half)            overwritten in use)
     writes the old line back. A third slot
     per entry would cap writes at 21 entries.
R3   The scheduler performs a pair's two writes  medium    Write beats carry the tag of their          rmw (the later write    message model, no
     in reverse order. Untagged write beats put            command.                                    of a pair performed     error (writes in any
     half 0 into the buddy bank and half 1 into                                                        first)                  order)
     the own bank, and unpaired writes swap
     silently.
R4   ``fe_rsp_ready`` is low for four cycles     high      A second half enters the lanes only with a  backpressure            pipeline model, no
     while three decoded lines are in the                  reserved response place. Back-pressure                              error, and P4 without
     fixed-latency lanes. Two of them have                 reaches the skids and ``rd_ready``.                                 the pass-through
     nowhere to go and are lost.                                                                                               reservation
R5   After power-up the map holds random data,   high      After ``rst_n`` a walk writes UNPAIRED      core_reset, the         none (no resets)
     so the first read on a healthy part goes              with good parity to all 512 entries,        bring-up of every run,
     raw to a random buddy bank. A core reset              unless the fabric-domain ``map_valid`` is   four-state reset check
     during conversion loses its progress, and             set. The boundary row is kept in the entry
     rows are read in the wrong layout.                    and conversion resumes there (see S4).
R6   Unit and subchannel gates are closed in     high      Every unit, subchannel, lane and SRAM-port  mbist, mbist with       none (no gates or
     reset, so registers with synchronous reset            enable includes reset-active and            ``+sram_fault``,        BIST)
     behind them keep their power-up values. In            BIST-active.                                four-state reset check
     BIST no pair is outstanding and the
     holding-buffer macros get no clock edge.
R7   A read-modify-write over an uncorrectable   high      Read beats carry ``rd_err`` for ``raw =     errors (flagged         none (no data-path
     pair re-encodes the bad data, which then              0`` bursts. An uncorrectable                unpaired read), rmw     errors)
     reads clean. Conversion of a burst that               read-modify-write writes nothing and        (two symbol errors),
     the data path could not correct makes it a            answers UNCORRECTABLE. Conversion stops at  convert (flagged
     valid pair.                                           that row and logs it.                       burst)
R8   BIST starts with ten pairs outstanding.     high      A start is accepted only while the block    mbist (refused starts,  none (no BIST)
     Returning halves land in cells under test,            is offline and every entry has retired,     map read back after
     BIST reports false failures, and the map              and is refused with a status bit            the run)
     keeps the last background, which unpairs              otherwise. BIST ends with the map walk and
     or mispairs every region.                             clears ``map_valid``.
R9   A registered ``fe_rsp_ready`` or            high      The ready of an output link drives that     partial_load (write     none
     write-beat ready lets an output link move             output register's load enable directly,     link at 0.728 beats a
     one transfer every two cycles, against                within the port budget. Every other input   cycle against 0.727),
     0.73 lines per cycle of unpaired traffic              is registered first.                        full_load, sign-off
     at DDR5-6400.                                                                                     slack (run 04)
R10  The kit's macro Liberty charges 1.345 pJ    medium    The build derives macro power views with    sign-off power,         none
     on every clock edge, about 23 mW for the              the specified energy and leakage and        sign-off ir (run 04:
     ten buffers at full load against 6 to 11              unchanged timing. The limits name the       SRAMs 17.1 of 64.1
     mW at the specified figures, and IR would             power window, which leaves the saturating   mW, an estimate)
     be judged at too high a power. The                    phase out.
     saturating phase of the full-load run
     inflates the average too.
R11  The cell ceiling of 100,000 in the limits   medium    None. The requirement calls 50,000 an       first synthesis         none
     lets a netlist of up to 150,000 cells pass            estimate until trial synthesis, and twice   (79,250 cells)
     the size check, three times the 50,000 of             the estimate leaves room for synthesis
     the requirement.                                      settings. The first synthesis counted
                                                           79,250 cells, and no lane count comes near
                                                           50,000 (section 6 of Tickseed-VLS
                                                           Specification).
R12  ``LANES`` of 5 or 6 adds cells and          medium    Taken. ``LANES`` is 4, and the              full_load, latency      none
     improves neither bench figure. ``LANES =              specification states what each count
     3`` needs packing across pairs for 2.67               gives. Packing across pairs is not built,
     cycles and puts the line out in cycle 12,             so 3 is not available.
     with no margin.
R13  The plan put each rail's bumps on its own   high      One bump array at a 50 um pitch, VDD and    sign-off ir at full     none
     50 um grid, which doubles the supply bumps            VSS alternating in both directions, its     load, own IR at 1.25
     that a 50 um pitch gives. The layout then             offset fixed in the integration notes and   times (run 07)
     placed VSS feed points 12.5 um from VDD               taken from flow/settings.tcl by the power
     ones, so two 16 um pads overlap, and the              grid, the sign-off configuration and the
     IR figures rested on a bump map that                  own IR script. The array left VSS 3.5%
     cannot be built.                                      down with the old grid, so M8 and M9 carry
                                                           two straps of each rail in 25 um at 1.9
                                                           um.
R14  The plan listed the gating levels but not   high      A traffic gate joins the unit and           idle, partial_load,     none
     how they nest in the tree. The first                  subchannel gates at the root, and the       full_load on the tree-
     routed block had 3,365 gates, 2,335 of                register-level gates of the intake,         built and the routed
     them hung from the free-running tree, so              subchannels, response queue and queues      design (run 06)
     at idle the tree above them and every                 hang behind it (section 9 of Tickseed-VLS
     gate's clock pin kept toggling: idle 25.8%            Specification). Partial load stays over
     and partial load 77.5% of full load,                  its limit (section 2 below, G1 and G2).
     against 15% and 35%.

===  ==========================================  ========  ==========================================  ======================  ====================

2 Review of the changes
=======================

The changes to the architecture that followed were reviewed the same way. The cases of that review are listed below. Their testbench runs pass on the same commit, except the cases of the conversion restart (S4) at the end of ``convert``, which came with its RTL, and the cases of the paired-write rewrite (S6), which came with its RTL and pass in ``core_reset``.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
S1   A conversion of a row overtakes a           high      Before each row the sequencer holds the     convert (pass-through   message model, no
     pass-through write to the same line that              subchannel's new requests and waits until   write at the            error in case a, and
     waits for a credit or sits in the                     no pass-through request of the subchannel   scheduler, requests     M3 to M6 without the
     scheduler, so the converted pair holds the            is outstanding (section 4.4 of              looked up without       drain and row-end
     old data.                                             Tickseed-VLS Interface and Registers).      credits)                rules
S2   Without a write completion an entry         high      Each scheduler port has ``wdone``, and an   rmw (a pair written     message model, no
     retires at write-out. The scheduler can               entry retires when both of its writes have  and read at once while  error in cases b and
     then perform a later read of the pair                 returned ``wdone``.                         a write-back is held)   c, and M1, M2 without
     before its writes, and the entry's tags                                                                                   the rule
     return to use while a write still waits.
S3   A fabric reset clears ``map_valid``, and a  high      Each domain keeps a copy of ``map_valid``,  core_reset (fabric and  none (no resets)
     later core reset then walks the map and               reloaded from the other on its own reset.   then core reset)
     erases the paired regions.
S4   A core reset in the middle of a converting  high      Specified, reviewed (C1 to C9 below) and    convert, core_reset,    message model, no
     row. The restart begins the row again and             followed by the RTL. Progress is kept per                           error, and M7 to M9
     reads its converted lines with ``raw =                window of 16 columns with a pending bit in                          without the rules
     0``, in the wrong format.                             both entries, and a window whose
                                                           write-back may have started is written
                                                           again from its slots after a core reset
                                                           (7.5 and 7.7 of Tickseed-VLS
                                                           Specification).
S5   A reset asserted asynchronously near a      high      The reset synchronizers synchronize         core_reset (reset       none (no resets)
     clock edge reaches some bits of a map                 assertion as well as release.               during a ``MAP_DATA``
     write and misses others.                                                                          write), crossing check
S6   A core reset falls between the two writes   high      Specified, reviewed (U1 to U8 below) and    core_reset (reset       message model, no
     of a paired write. Half 0 is performed                followed by the RTL. A core reset holds     between the two         error, and M10
     with new check symbols and the scheduler              the entry of a paired write from its        writes, in both         without D20
     drops half 1 at the reset, as section 5 of            encode pass to its last ``wdone``, and      orders)
     Tickseed-VLS Interface and Registers                  after the scan the pair is written again
     allows, so every codeword has two wrong               from its slots before ``fe_req_ready``
     symbols and both lines of the pair read               rises (7.4 and 7.7 of Tickseed-VLS
     UNCORRECTABLE. The mirror cases fail                  Specification, 4.3 and 5 of Tickseed-VLS
     alike.                                                Interface and Registers).
===  ==========================================  ========  ==========================================  ======================  ====================

The clock-gating change of section 9 of Tickseed-VLS Specification (R14) had its own review, by a reader who had no part in it, before its RTL was written. The findings and what was taken are listed in the following table.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
G1   Partial load stays far over 35%. At the     high      None in this change, which is not the       partial_load,           none
     bench's partial load each subchannel gets             partial-load fix. The miss stays listed     full_load (run 06)
     0.032 paired requests a cycle, and a                  with its figure and its cause
     paired entry lives about 23 cycles, so the            (signoff/pending).
     subchannel gates are open about half the
     time, the unit gate three quarters and the
     traffic gate nearly always. The tree and
     gate clock pins under them run as at full
     load.
G2   The proposal's floor of 47% for partial     high      The figure is stated as an estimate of      partial_load (run 06)   none
     load is a ratio of register loads, not of             register loads in section 9. The bench
     power. It rests on the bench's reading of             keeps the workload as specified.
     the full request rate: both data paths at
     the DDR5-6400 peak give 0.632 requests a
     cycle, 2.17 times the full-load run's
     rate.
G3   New gate enables from late terms fail       high      Taken. Pop, acceptance and fe_rsp_ready     sign-off slack, func    none
     setup. A register-level gate sees its                 stay in the data-input mux. Registers       SS (run 06)
     clock about 57 ps before its flops and its            whose only enable would be such a term
     enable setup is 5 ps longer, so a path                stay on the free branch (head copy, pair
     moved from D to a gate enable loses about             keys, tag table).
     62 ps: u_rsp.pending from fe_rsp_ready
     (+23.5 ps), head_addr_q from the pop
     (+31.0), req_cam_key (+36.6), the dispatch
     acceptance into wr_valid (+34.7).
G4   Larger gate groups deepen the tree after    medium    Taken. Synthesis keeps its own grouping of  sign-off slack (run     none
     the gate on enable paths with +25 to +37              about six flops a gate; no 64-bit groups,   07)
     ps (dpa_wr_ready, dpb_rd_valid,                       no check-bit split.
     fe_rsp_ready, the skid tag register,
     head_entry_q).
G5   The zero-margin case, a read beat two       medium    Simulation-only assertions: each group's    every bench run         none
     cycles after dispatch, is never simulated:            load condition implies its gate's enable    (assertions)
     the bench's models return a beat at least             register, seen to fail on a copy with a
     six cycles after dispatch.                            term left out. The zero-delay run is not
                                                           written; the bench's twelve runs are the
                                                           limit of sign-off.
G6   Area headroom is 0.2 points of              low       Taken. Split buses and the line-queue skip  utilization (run 06)    none
     utilization; the split buses alone take               are not built.
     about 0.6.
G7   The intake's split would be driven by the   low       Not built (G6).                             none                    none
     head's class, a state decode and a 14-bit
     compare on paths with +31 to +37 ps.
G8   Section 9.1's enable lists left out the     low       The subchannel gates open while the         convert                 none
     conversion restart's own work after a                 sequencer is busy, whichever subchannel it
     reset.                                                works on.
===  ==========================================  ========  ==========================================  ======================  ====================

The conversion restart of S4 (sections 7.5 and 7.7 of Tickseed-VLS Specification) was reviewed the same way before its RTL was written. The review found that the reset table of section 7.7 holds at every point of a window, through two resets in a row and a reset during the recovery, as does the stop on ``rd_err`` in each phase, and that the holding-buffer slots keep a marked window's lines through a core reset. Its findings are listed in the following table, where a bare section number refers to Tickseed-VLS Specification and "Interface" to Tickseed-VLS Interface and Registers.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
C1   A conversion start during the 256-cycle     high      Taken into 7.5 and 7.7, and Interface 4.4,  convert (starts         none (no scan or
     scan after a core reset is taken. After a             5 and 6. ``CONV_STATUS.BUSY`` reads 1 from  refused during the      registers)
     reset in step 3 both entries read (r, w,              the release through the scan and the        scan and the recovery)
     1), the start checks pass, and the                    recovery, a conversion start is ignored
     sequencer reads window w with ``raw = 0``             and a BIST start refused in that time, and
     over partly paired lines. It can                      a start ends with ERROR when either entry
     miscorrect without ``rd_err`` and write               is pending.
     wrong data back with valid check symbols.
     A BIST start between the scan and the
     recovery overwrites the slots.
C2   A soft error sets bit 28 of an UNPAIRED     medium    Taken into 7.7 and Interface 4.4. A         core_reset (a map B     none (no map parity)
     entry, and a core reset follows. The                  pending entry is taken only with good       word's pending bit
     recovery writes stale slot contents with              parity, CONVERTING, and a partner that      stuck at 1, refused
     fresh check symbols into 32 lines of an               names it back at the same window, or one    for parity and state,
     unconverted region, at a row taken from a             window on with pending clear, or PAIRED.    for parity alone and
     garbage boundary.                                     Otherwise the block sets ERROR, logs it     for state alone)
                                                           and writes nothing.
C3   Firmware rewrites both entries of the pair  medium    Taken into 4.2, and Interface 4.5 and 6.    convert                 none (no registers)
     during step 3, which clears pending in                While ``CONV_STATUS.BUSY`` is 1, a          (``MAP_DATA`` write
     both. A core reset follows, the scan finds            ``MAP_DATA`` write to either entry of the   ends with ERROR)
     nothing, and window w is left torn under              pair is dropped and ends with an ERROR
     (r, w, 0). Interface 4.5 gave no outcome              response.
     for this meeting.
C4   The neighbour rule covered only commands    medium    Taken into 11 and Interface 5. The rule     convert                 message model, E4,
     accepted before ``rst_n`` fell. The                   covers every command sent up to edge 3,     (scheduler and          and M9 without it
     tracker resets from a registered copy of              and the table says so. ``rst_n`` leaves     data-path models keep
     ``rst``, so command and write-beat valids             the neighbours' DRAM side running, and a    or drop commands at
     can stay high for three cycles after                  DDR5 scheduler keeps the rule by dropping   reset edges 0 to 3)
     ``rst_n`` is first sampled low, against               unissued commands and finishing issued
     the reset table's "no transfer sent".                 ones (about 20 ns, inside the 256-cycle
                                                           scan).
C5   The reads of window w + 1 ran during        low       Taken into 7.5. The reads never run ahead   convert (no             none (one window)
     window w with no limit for w = 7. Reads of            into the next row.                          conversion read past
     row r + 1 would take entries 0 to 15 and                                                          the last row)
     the row start would wait forever, or a
     held pass-through write released at the
     row end would be overwritten by the copy
     read ahead.
C6   7.7 gave as its reason that neither memory  low       Taken into 4.1 and 7.7, which state that    convert,                none (no cycles)
     is written while ``rst`` is asserted. The             invariant: no slot of a marked window is    core_reset (simulation
     holding buffers' write enables reset from             written from its mark until its commit. A   assertion)
     the tracker's copy of ``rst``, so writes              simulation assertion in ``vls`` checks it.
     land at the first two edges of a reset.
     The rule held only because those writes
     never reach a marked window's slots.
C7   With ``CORE_RESETS = 1`` the model never    low       Taken into 8 and Tickseed-VLS Protocol      convert (second         message model, no
     resets during the recovery, so that reset,            Models (1.2, 3, 5 and 6). The cases are     resets during the       error (34,110,496
     two resets in a row and the scan go                   listed as left out, the figures come from   recovery)               states)
     unchecked. Section 8 and Tickseed-VLS                 the last run, and M7 to M9 have the
     Protocol Models gave the figures of the               convert run.
     model before the change and did not list
     M7 to M9, which had no testbench runs.
C8   ``CONV_STATUS`` showed the row but not the  low       Taken into 7.7, and Interface 3.6 and 6.    convert                 none (no registers)
     window, so firmware that rebuilds the                 ``CONV_STATUS`` shows the window, firmware  (``CONV_STATUS``
     entries with window 0 restarts a                      must not change the boundary or window of   window)
     half-converted row. A reset of both                   a stopped pair, and the torn window stands
     domains while a window is pending leaves              as a known limit.
     that window torn, not only its progress
     lost.
C9   The intake holds only the pair's two        low       None in the text, which already states the  convert (row 204 with   none (one
     regions, but the fixed entry c mod 32 and             hold of the whole subchannel. The RTL       paired and unpaired     subchannel, no other
     a row start with all 32 entries free need             builds it. The testbench fails any command  requests to other       regions)
     the hold of the whole subchannel that 7.5             of the held subchannel, other than the      regions and to
     states. Paired requests to other regions              row's own, between the row's first read     subchannel B, and a
     would take a window's entries inside the              and its last wdone.                         paired write holding
     row.                                                                                              entry 1 at the start)
===  ==========================================  ========  ==========================================  ======================  ====================

Writing the RTL and the testbench of the restart brought out the faults of the text listed in the following table. Each fix was taken into the section named, where a bare section number refers to Tickseed-VLS Specification and "Interface" to Tickseed-VLS Interface and Registers.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
T1   The partner check of 7.7 gave no state for  medium    Taken into 7.7 and Interface 4.4. The       none (no bench case)    none (no scan)
     a partner at the same or the next window.             partner must be CONVERTING at the same
     A pending entry whose partner read                    window, or at the next one with pending
     UNPAIRED, or the reserved state, with                 clear, or PAIRED after the last window.
     matching buddy, boundary and window
     passed, and the recovery wrote 32 lines of
     that region in the paired layout.
T2   A pending CONVERTING entry that names its   medium    Taken into 7.7. The scan refuses such an    none (no bench case)    none (no scan)
     own bank as buddy is its own partner. It              entry as it reads it.
     names itself back at the same window and
     passed, and the recovery wrote both halves
     of each column to one bank.
T3   The text did not say which of several       medium    Taken into 7.7 and Interface 5. Entries     none (no bench case)    none (no scan)
     pending entries the scan takes. With the              are taken in index order, map A first. A
     pair's entry and a second one set by a                refused candidate is followed by a scan
     soft error, a scan that takes the second              from behind it, 256 cycles more, and only
     and refuses it on its partner leaves the              one pair is recovered.
     pair's window unrecovered. Interface 5
     gave the scan 256 cycles in every case.
T4   After a core reset and its recovery,        low       Taken into Interface 6. They read zero      convert                 none (no registers)
     Interface 6 said only that the entries                after a core reset, and the window after    (``CONV_STATUS`` after
     hold the row and window. ``CONV_STATUS``              the recovered one after a recovery.         the scan and the
     could read zero or the window after the                                                           recovery)
     recovered one, and a testbench written for
     one fails on the other.
T5   A refused pending entry has no line, and    low       Taken into Interface 6. Only [29:21], the   none (no bench case)    none (no registers)
     ``ERR_LOG_ADDR`` was defined only for a               subchannel and the region, are set.
     line or for the subchannel alone, so the
     logged region had no field.
T6   7.5 sent the reads of window w + 1 during   medium    Taken into 7.5, 7.7 and Interface 4.4.      convert (flagged        none (one window)
     steps 2 to 4 of window w, so a flag on one            Those reads start after the first mark      reads, entries at the
     of them could come before window w was                write of window w, which then finishes its  flagged window or the
     marked. The text said neither whether                 write-back and commit, and the entries      one before)
     window w is then written or freed, nor                name window w + 1.
     which window the entries name.
T7   7.5 drained only before each row. A start   high      Taken into 7.5 and Interface 4.4. Such a    convert (drain          message model, no
     that resumes inside a row after a stop                start holds the subchannel's requests and   checked at the first    error in case e
     could read window w while a pass-through              drains as before each row.                  read of each resumed
     write to it, sent after the stop, still                                                           row)
     waited at the scheduler, so the converted
     pair would hold the old data.
T8   Interface 5 did not say whether the data    medium    Taken into Interface 5. The data path may   convert (the            none (no cycles)
     path takes the write beats that the block             do either, and the block works with both.   data-path model takes
     sends at edges 0 to 3 of a core reset. A                                                          them in one case and
     block that needs them taken fails with a                                                          not in the others)
     data path that holds ``wr_ready`` low, and
     the other way round.
T9   ``ERR_LOG_INFO`` has a tag field, but a     low       Taken into Interface 6. The command tag of  none (the bench checks  none (no registers)
     conversion error has no front-end tag, and            the flagged burst, or zero for a refused    only the kind)
     the text gave no value for it.                        pending entry.
T10  After a run to DONE, ``CONV_STATUS`` named  low       Taken into Interface 6. The row after       convert                 none (no registers)
     the first window not committed, which                 ``CONV_LAST`` and window 0, which reads as  (``CONV_STATUS`` after
     after row 16383 does not exist, and the               row 0 after row 16383.                      each run to DONE)
     text did not say whether it shows the last
     row or the next.
===  ==========================================  ========  ==========================================  ======================  ====================

The hold of a paired write through a core reset (S6) was reviewed the same way while its RTL was being written, and its findings are listed in the following table, where a bare section number refers to Tickseed-VLS Specification, "Interface" to Tickseed-VLS Interface and Registers and "Integration" to Tickseed-VLS Integration Notes.

===  ==========================================  ========  ==========================================  ======================  ====================
ID   Failing case                                Severity  Fix, or reason for none                     Covered by              Protocol model
===  ==========================================  ========  ==========================================  ======================  ====================
U1   The plan gave each of the 64 pair entries   high      Taken in the RTL, which holds the entry in  none (scan check of     none
     a mark flop, and the chains have room for             the unused eighth code of its state and     the placed design)
     12 more ``clk`` flops (13.1). The 35                  adds no flop.
     ``clk`` chains would then hold 21,052
     flops, 602 in the longest, over the limit
     of 600 that the scan check of the placed
     design enforces.
U2   A second core reset falls while the         high      A rewrite entry is held by a reset in       core_reset (second      none (one reset on a
     rewrite runs. The held entries have all               every state but free, as 7.7 requires.      reset while held pairs  path)
     moved to encode-ready at once, and the                                                            wait for the encode
     shared encode pass takes them one at a                                                            pass)
     time, so most of them wait there. The
     reset holds only entries that are
     encoding, waiting for ``wdone`` or held,
     frees the waiting ones, and their pairs
     stay torn as in S6.
U3   A core reset begins in the last             medium    Taken into 11 and the RTL. The core copy    core_reset (core reset  none (no fabric
     nanoseconds of a fabric reset. The core               of ``map_valid``, once it has reloaded 0    as a fabric reset       reset)
     still sees the fabric reset in its first              in a reset, keeps 0 to the end of that      ends, pairs held)
     reset cycles and reloads ``map_valid`` as             reset. Entries freed in a reset then
     0, then as 1, because the fabric copy was             always meet a walk, and such resets
     kept. The held entries are freed in those             overlap, which lets them clear the map.
     first cycles, the release scans, and the
     pair stays torn as in S6.
U4   After the scan each held pair needs eight   medium    Taken into Interface 5, which adds the      core_reset (32 pairs    none (no cycles)
     reads of its holding buffer, four for the             held write to the exceptions and has        held in one
     encode pass and four for the write-out,               ``fe_req_ready`` rise only after ``wdone``  subchannel)
     and then the scheduler's write latency.               has come for every write sent again. The
     With 32 pairs held in one subchannel,                 run times the wait from that last
     ``fe_req_ready`` stays low for 256 cycles             ``wdone``.
     and more after the scan. Interface 5 has
     it rise within 261 cycles of the release
     with no exception for a held write, and
     the ``core_reset`` run fails a request not
     taken 40 cycles after the scan.
U5   Interface 4.3 and the reset table make the  medium    Taken into Interface 4.3 and 5, which       core_reset (reset at    none
     outcome depend on whether the block had               state the outcome at the ports. The line    each step of the
     started to encode the pair, which no port             holds its new value when a write command    write-out, with either
     shows. A write whose commands had not left            of the pair was sent up to edge 3, and its  write performed)
     by the reset may end with either value,               old or new value otherwise. The other line
     and a testbench written from the text                 keeps its value.
     cannot tell which one to expect.
U6   A reset of both domains clears              low       None in the design, because after a power-  none (known limit)      none (no fabric
     ``map_valid``, and the walk frees the held            up the entries' states and addresses are                            reset)
     entries. A pair whose writes the reset                unknown and must not be written. 7.7 lists
     split stays torn, and both of its lines               the torn pair as a known limit, and
     read UNCORRECTABLE once firmware pairs the            Interface 4.3 speaks of a core reset
     region again. Interface 4.3 says that the             alone.
     other line keeps its value in every case.
U7   The message model passed with the fault of  medium    Taken into 8 and Tickseed-VLS Protocol      core_reset              message model, no
     S6 in the design, because its one core                Models. The message model has one core                              error, and M10
     reset fell only after the reads of a                  reset in a paired write on each path
     conversion window (1.2 of Tickseed-VLS                (D20), and without the rule
     Protocol Models). The rewrite is a replay             (``REWRITE_MARKED``) it fails as M10,
     rule of the tracker and was checked by no             which ``core_reset`` reproduces. It leaves
     model.                                                out a second reset as in U2, several held
                                                           entries and the rewrite beside a window's
                                                           recovery, which the bench covers.
U8   At power-up ``rst_n`` is held low for four  low       Taken into Integration 2, which requires    none (no run releases   none (no power-up)
     ``clk`` cycles and ``hresetn`` for four               that at power-up ``rst_n`` is released no   ``rst_n`` first at
     ``hclk`` cycles from the same moment,                 earlier than ``hresetn``, both after at     power-up)
     which overlaps as Integration 2 asks.                 least four ``hclk`` cycles, which is the
     ``rst`` falls about 5.5 ns later, while               case that the four-state reset check runs.
     the fabric reset can reach the core copy              ``map_valid`` had the same exposure before
     of ``map_valid`` only after two ``hclk``              this change.
     and three ``clk`` edges, up to 7.7 ns. The
     walk decision and the entries' states are
     then unknown, and so are the commands of a
     rewrite after the walk.
===  ==========================================  ========  ==========================================  ======================  ====================

3 Surviving mutants
===================

The mutant check of the sign-off changes one bit of the RTL at a time and repeats every testbench run on each change. The survivors of an earlier draw are listed in the following table, each with the test that now catches it or the reason that no legal stimulus can tell it from the design. Numbers are those of that draw.

===  ==========================================  ==========================================================  ==================
No.  Change                                      Test, or reason that no run fails                           Caught by
===  ==========================================  ==========================================================  ==================
9    ``SE`` of the unit clock gate               Every register behind the unit gate loads under its own     none, shows only
     (``u_tracker.u_gate_unit``) stuck at 1,     enable, which is low while the gate is closed, or is a      in clock power
     which holds the gate open in every cycle.   copy that nothing reads before a valid flag loaded in the
                                                 same edge, or feeds only the enable of a lane's own gate.
                                                 The extra edges therefore change no port in any cycle,
                                                 only the clock power while the block is idle. The
                                                 testbench may not reach into the block, and it also runs
                                                 on the netlists, where the gate's names differ, so no run
                                                 can count the gate's edges.
23   ``entry_state[e] == E_WDONE`` stuck at 1    The writes of an entry leave only after its encode pass     none needed
     in ``pair_wdone``, so that a pair tag's     has started, and the entry retires at the second
     ``wdone`` is taken in every state of its    ``wdone``. The scheduler reports each write exactly once,
     entry.                                      drops every valid in the first cycle of ``rst_n`` and
                                                 raises none before the block leaves reset (sections 2.3
                                                 and 5 of Tickseed-VLS Interface and Registers). A pair
                                                 tag's ``wdone`` thus meets its entry only in ENCODING or
                                                 WDONE. The flag that the mutant sets in any other state is
                                                 cleared by the next encode start before WDONE reads it, so
                                                 no legal stimulus changes a port.
32   Bit 3 of the skid head's tag stuck at 0     A stray burst under pass-through tag 0x1D that completes    ``errors``
     where subchannel A compares it with a       in the skid in the cycle in which read 0x15 is taken is
     pass-through read taken in the same         passed on as a response with tag 0x1D, which has no
     cycle.                                      request, and ``ERR_STRAY`` misses it. The ``errors`` run
                                                 sends a stray one tag bit away from a new read, for each
                                                 of the six bits on both subchannels, from three cycles
                                                 before the read's request to four after it.
33   ``!out_beat`` stuck at 1 in the load of     The two beats of a pair leave the lanes in consecutive      none needed
     ``first_worst_q``, which then also loads    cycles, and the pair's status is read only with beat 1
     at beat 1 of a pair.                        (the response status, the entry's decode result, the
                                                 error counters and the log). In that cycle the register
                                                 holds the worst status of beat 0, loaded one cycle
                                                 earlier with or without the mutant. The value that beat 1
                                                 leaves behind is overwritten by the next beat 0 before any
                                                 beat 1 reads it. After a pair with CORRECTED in beat 0 and
                                                 OK in beat 1, for example, the register holds OK instead
                                                 of CORRECTED until the next pair starts.
100  The core reset of subchannel B stuck at 0   The local reset lasts as many cycles as ``rst_n`` was       none needed
     where the state of entry 23 is reset        sampled low, which is at least four (section 5 of
     ahead of a commit to the lanes, so that a   Tickseed-VLS Interface and Registers). A commit can come
     commit in a reset cycle moves the entry to  only in the first of them, because that cycle empties the
     DECODE.                                     skid, and every later one sets the entry back to FREE.
                                                 Only a reset of one cycle differs, for example ``rst_n``
                                                 low at one edge while subchannel B commits the second
                                                 half of entry 23. The entry then stays in DECODE, and the
                                                 subchannel never returns to idle. The ``core_reset`` run
                                                 resets with legal lengths across the decodes of that
                                                 entry.
===  ==========================================  ==========================================================  ==================

The draw on the RTL of run 13 left the survivors in the next table. Three of them are faults of the first table under new numbers, and mutant 102 is the fault of row 100. Each survivor was also applied to a copy of that RTL, and every output port matched the design's in every cycle of all twelve testbench runs, unknown values included.

===  ==========================================  ==========================================================  ==================
No.  Change                                      Test, or reason that no run fails                           Caught by
===  ==========================================  ==========================================================  ==================
8    ``SE`` of the unit clock gate               The argument of row 9 holds for the present RTL. The gate   ``idle-gates``
     (``u_tracker.u_gate_unit``) stuck at 1,     opens from ``rst`` one cycle into a reset, which lasts at   (project check)
     the fault of row 9.                         least four edges, so every register behind it is reset as
                                                 in the design. Outside reset, a register that the gate
                                                 clocks loads under its own enable, which is low while the
                                                 gate is closed, or is a copy that nothing reads before a
                                                 valid flag loaded in the same edge, or feeds only the
                                                 enable of a lane's own gate. Only the clock power while
                                                 the block is idle changes. The ``idle-gates`` check
                                                 counts the edges of every clock gate in the idle stretch
                                                 of the ``idle`` run on the RTL, and fails on this fault
                                                 with 2,499 edges at the unit gate. The mutant check of
                                                 the sign-off still lists it, because its testbench
                                                 cannot reach inside the block.
22   ``entry_state[e] == E_WDONE`` stuck at 1    A pair tag's ``wdone`` meets its entry only in ENCODING or  none needed
     in ``pair_wdone`` of subchannel A, the      WDONE, because the scheduler reports each write exactly
     fault of row 23.                            once and none from before a core reset (sections 2.3 and 5
                                                 of Tickseed-VLS Interface and Registers). In both states
                                                 the term is 1 in the design as well.
32   ``!out_beat`` stuck at 1 in the load of     The pair's status is read only with beat 1, by the          none needed
     ``first_worst_q``, the fault of row 33.     response queue, the entry's decode result, the error
                                                 counters and the log. Beat 1 leaves the lanes in the cycle
                                                 after beat 0 of the same pair, so ``first_worst_q`` then
                                                 holds the worst status of beat 0 with or without the
                                                 mutant.
94   The load enable of ``ERR_CORRECTED``        The mutant changes no next state. Without an event the      none needed
     (``corrected_events != 2'b00``) stuck at    counter loads ``count_up`` of its own value and zero,
     1, so that the counter loads in every       which is that value because an added zero never saturates
     cycle.                                      it, and a clear loads zero as before. The enable only
                                                 saves the load. The check's analysis lets a sum this wide
                                                 take any value, so it cannot show this.
102  The core reset of subchannel B stuck at 0   The local reset lasts as many cycles as ``rst_n`` was       none needed
     where a commit to the lanes writes DECODE   sampled low, which is at least four (section 5 of
     into the state of entry 23, the fault of    Tickseed-VLS Interface and Registers). A commit can come
     row 100.                                    only in the first of them, because that cycle empties the
                                                 skid, and the next one sets the entry back to FREE while
                                                 the rest of the subchannel is still in reset. The
                                                 ``core_reset`` run commits in a reset cycle (entry 25 of
                                                 subchannel A). It also resets once with all 32 entries of
                                                 subchannel B taken, so that a reset lost for any single
                                                 entry, 30 and 31 included, leaves traffic that never
                                                 drains.
===  ==========================================  ==========================================================  ==================

The draw on the RTL of run 14, which holds a paired write through a core reset, leaves mutants 8, 22 and 95, with 28 of 30 caught and 19 of 20 control mutants. They are the faults of rows 8, 22 and 94 of the table above, and the arguments there hold. For row 22, an entry that a core reset holds gets no ``wdone`` either, because none from before the reset reaches the block, and it sends its writes again only after its encode pass has started. The faults of rows 32 and 102 are not in this draw. The port trace of each survivor was not repeated on this RTL.
