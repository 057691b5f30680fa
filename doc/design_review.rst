===========================
Tickseed-VLS Design Review
===========================

1 Review of the plan
====================

The plan was reviewed before any design work by reviewers who had no part in it and who worked from the requirements and the plan alone. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The findings, and the fix that each brought into the specification, are listed in the following table. The runs named are those of the testbench and of the flow.

===  ============================================  ========  ============================================  ====================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ====================
R1   A pass-through read with front-end tag 5 and  high      The block assigns every scheduler tag, {1,    partial_load, errors
     half 1 of pair entry 2 both reach the                   entry, half} for pair halves and {0,
     scheduler as tag 5. The unpaired burst is               front-end tag} for pass-through. A beat
     taken for the pair's half, the pair decodes             naming a free entry or a half already
     garbage and read 5 never answers.                       received is dropped and logged.
R2   A paired write keeps its data in slot {e,     medium    Each entry owns two slots. The write data     rmw
     0}. Half 0 returns first into its own slot              takes the slot of the half written and the
     and overwrites it, so the merge writes the              first half to return takes the other one.
     old line back. A third slot per entry would
     cap writes at 21 entries.
R3   The scheduler performs a pair's two writes    medium    Write beats carry the tag of their command.   rmw
     in reverse order. Untagged write beats put
     half 0 into the buddy bank and half 1 into
     the own bank, and unpaired writes swap
     silently.
R4   ``fe_rsp_ready`` is low for four cycles       high      A second half enters the lanes only with a    backpressure
     while three decoded lines are in the                    reserved response place. Back-pressure
     fixed-latency lanes. Two of them have                   reaches the skids and ``rd_ready``.
     nowhere to go and are lost.
R5   After power-up the map holds random data, so  high      After ``rst_n`` a walk writes UNPAIRED with   core_reset and
     the first read on a healthy part goes raw to            good parity to all 512 entries, unless the    gate-level runs from
     a random buddy bank. A core reset during                fabric-domain ``map_valid`` is set. The       random and all-ones
     conversion loses its progress, and rows are             boundary row is kept in the entry and         states
     read in the wrong layout.                               conversion resumes there (see S4).
R6   Unit and subchannel gates are closed in       high      Every unit, subchannel, lane and SRAM-port    mbist, mbist_fault
     reset, so registers with synchronous reset              enable includes reset-active and              and the four-state
     behind them keep their power-up values. In              BIST-active.                                  reset check
     BIST no pair is outstanding and the
     holding-buffer macros get no clock edge.
R7   A read-modify-write over an uncorrectable     high      Read beats carry ``rd_err`` for ``raw = 0``   errors, rmw, convert
     pair re-encodes the bad data, which then                bursts. An uncorrectable read-modify-write
     reads clean. Conversion of a burst that the             writes nothing and answers UNCORRECTABLE.
     data path could not correct makes it a valid            Conversion stops at that row and logs it.
     pair.
R8   BIST starts with ten pairs outstanding.       high      A start is accepted only while the block is   mbist
     Returning halves land in cells under test,              offline and every entry has retired, and is
     BIST reports false failures, and the map                refused with a status bit otherwise. BIST
     keeps the last background, which unpairs or             ends with the map walk and clears
     mispairs every region.                                  ``map_valid``.
R9   A registered ``fe_rsp_ready`` or write-beat   high      The ready of an output link drives that       partial_load,
     ready lets an output link move one transfer             output register's load enable directly,       full_load and
     every two cycles, against 0.73 lines per                within the port budget. Every other input is  placement
     cycle of unpaired traffic at DDR5-6400.                 registered first.
R10  The kit's macro Liberty charges 1.345 pJ on   medium    The build derives macro power views with the  sign-off power,
     every clock edge, about 23 mW for the ten               specified energy and leakage and unchanged    sign-off ir
     buffers at full load against 6 to 11 mW at              timing. The limits name the power window,
     the specified figures, and IR would be                  which leaves the saturating phase out.
     judged at too high a power. The saturating
     phase of the full-load run inflates the
     average too.
R11  The cell ceiling of 100,000 in the limits     medium    None. The requirement calls 50,000 an         first synthesis
     lets a netlist of up to 150,000 cells pass              estimate until trial synthesis, and twice
     the size check, three times the 50,000 of               the estimate leaves room for synthesis
     the requirement.                                        settings. The count is reported against
                                                             50,000 and sets ``LANES``.
R12  ``LANES`` of 5 or 6 adds about 5,000 cells    medium    Partly taken. ``LANES`` stays the sizing      full_load, latency
     each and improves neither bench figure.                 parameter from 3 to 6. The specification
     ``LANES = 3`` needs packing across pairs for            states what each count gives, and 3 is taken
     2.67 cycles and puts the line out in cycle              only with packing.
     12, with no margin.
===  ============================================  ========  ============================================  ====================

2 Review of the changes
=======================

The changes to the architecture that followed were reviewed the same way. The cases of that review are listed below.

===  ============================================  ========  ============================================  ====================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ====================
S1   A conversion of a row overtakes a             high      Before each row the sequencer holds the       convert
     pass-through write to the same line that                region's requests and waits until no
     waits for a credit or sits in the scheduler,            pass-through request of the subchannel is
     so the converted pair holds the old data.               outstanding (section 4.4 of Tickseed-VLS
                                                             Interface and Registers).
S2   Without a write completion an entry retires   high      Each scheduler port has ``wdone``, and an     rmw
     at write-out. The scheduler can then perform            entry retires when both of its writes have
     a later read of the pair before its writes,             returned ``wdone``.
     and the entry's tags return to use while a
     write still waits.
S3   A fabric reset clears ``map_valid``, and a    high      Each domain keeps a copy of ``map_valid``,    core_reset
     later core reset then walks the map and                 reloaded from the other on its own reset.
     erases the paired regions.
S4   A core reset in the middle of a converting    high      Open. The boundary is kept per row only and   none
     row. The restart begins the row again and               the resume restarts the row. Listed as a
     reads its converted lines with ``raw = 0``,             known limit.
     in the wrong format.
S5   A reset asserted asynchronously near a clock  high      The reset synchronizers synchronize           core_reset and the
     edge reaches some bits of a map write and               assertion as well as release.                 crossing check
     misses others.
===  ============================================  ========  ============================================  ====================

S4 stands as a known limit in section 7.7 of Tickseed-VLS Specification.
