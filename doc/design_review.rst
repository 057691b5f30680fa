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
===  ==========================================  ========  ==========================================  ======================  ====================

2 Review of the changes
=======================

The changes to the architecture that followed were reviewed the same way. The cases of that review are listed below. Their testbench runs pass on the same commit.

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
S4   A core reset in the middle of a converting  high      Open. The boundary is kept per row only     convert (restart after  none (no resets)
     row. The restart begins the row again and             and the resume restarts the row. Listed as  a stop inside a row)
     reads its converted lines with ``raw =                a known limit.
     0``, in the wrong format.
S5   A reset asserted asynchronously near a      high      The reset synchronizers synchronize         core_reset (reset       none (no resets)
     clock edge reaches some bits of a map                 assertion as well as release.               during a ``MAP_DATA``
     write and misses others.                                                                          write), crossing check
===  ==========================================  ========  ==========================================  ======================  ====================

S4 stands as a known limit in section 7.7 of Tickseed-VLS Specification. A conversion that ``rd_err`` stops inside a row leaves the row in the same state, and the ``convert`` run restarts such a row.
