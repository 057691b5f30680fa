==================================================================
Run 14: RTL repairs and the paired-write rewrite, a new layout
==================================================================

Four faults of the RTL were repaired at their causes, and the block was laid out once more from synthesis with the
flow of run 12, unchanged. The run takes commit 8dbd113 through ``make final gds``, the whole sign-off run with
``--record`` at patience 7 and the project's own checks (``make own-checks``), on a new machine with an empty
``build/``. The sign-off run ended ``SIGNOFF PASS vls: 28 passed``, its timing audit included, 2 hours 31 minutes
after its start. The commits after 8dbd113 up to this record change documents, the protocol model and the list of
open items only. CI
(``.ci/run`` under ``env -i``, on a clean clone of commit 64e38c0) passed all 13 steps in 12 minutes beside the
sign-off run.

The faults and their repairs:

- ``vls_ahb`` captured an AHB-Lite address phase only outside its synchronized reset. On a bus whose ``hready``
  comes from another slave, a transfer taken at the last edge of that reset was dropped, and its data phase ended
  OKAY with zero data or a lost write. The address phase is now captured whenever it is taken, and one taken in the
  reset is served once the reset ends (commit e86cd16).
- ``vls_csr`` cleared the crossing's returned word with the core reset at the edge that cleared the acknowledge,
  and ``vls_ahb`` cleared the crossing's address and write data at the edge that dropped the request. The fabric
  took a cleared word for 21 of 264 reads in the bench's sweep. None of them is reset now (e86cd16).
- ``vls_conv`` ended a run only at ``row == CONV_LAST``, so a lower ``CONV_LAST`` written during a run let it go
  on towards row 16383. It now ends at the first row at or beyond ``CONV_LAST`` (e86cd16).
- A core reset between the two writes of a paired write left one half with check symbols made from the other
  half's old data, so both lines of the pair read UNCORRECTABLE. A core reset now holds the entry of a paired
  write from its encode pass to its last ``wdone``, in the unused eighth code of its state, and once the scan has
  ended the pair is written again from its slots, before ``fe_req_ready`` rises (commit 79dcfe8). This changes the
  reset protocol. The text came first (481dee3), a review by a reader who had no part in it found U1 to U8
  (4463b0e), and the message model was extended to reach the fault (M10, rule D20, 64e38c0). The review's U2 and U3
  changed the RTL before it was committed: a rewrite is held again in any state, and the core copy of
  ``map_valid`` keeps 0 for the rest of a reset once it has reloaded 0.

The bench gained a case for each fault in ``fabric_reset``, ``core_reset`` and ``convert``. On the RTL of commit
2c06cf2 they failed 21 checks in ``fabric_reset``, 53 in ``core_reset`` (the paired write and the crossing) and 2 in
``convert``. The review's cases U2 to U5 joined ``core_reset``. All twelve runs pass on commit 8dbd113.

1 Flow
======

Synthesis gave 85,080 cells (run 13: 83,160), 21,079 of them registers (one more, the flag of an address phase taken
in the fabric reset). The layout flow reached GDS in 10 minutes from the netlist. Its figures after each stage are
listed below, setup at SS and hold at FF, in ps.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +1.5 / +6.9     +1.5 / +6.9     +56.6 / +6.9
Global routing and repair          +9.5 / +9.1     +10.2 / +9.1    +192.4 / +9.1
Final, extracted                   +20.1 / +9.4    +20.1 / +9.4    +216.4 / +9.4
=================================  ==============  ==============  ==============

Global routing ended with no track over the held-back capacity. The router left 192 markers after its first call,
174 after the second and third and none after the fourth, with nothing counted apart (run 13: 114, then none). The
ECO needed one round: it clocked no input capture later, changed 1,328 cells, routed 2,343 nets again and ended at
+7.1 ps setup and +9.4 ps hold on its own extraction.

The layout picture ``final.png`` and the global routes ``groute.png`` in this folder are now this run's.

A first layout, of the RTL before the review's fixes U2 and U3 (84,026 cells), stopped at global routing with one
track over on M3, which the flow refuses. The RTL with those fixes routed with none, and no setting was changed.

2 Sign-off
==========

The sign-off run started at 16:04:50. Its lines, with the seconds from its start:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  crossings    11 of 11 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 457 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  lvs          7 of 7 items passed, 538 s
    PASS  macros       11 of 11 items passed, 1003 s
    PASS  parasitics   3 of 3 items passed, 1113 s
    PASS  electrical   19 of 19 items passed, 1113 s
    PASS  slack        54 of 54 items passed, 1117 s
    PASS  corners      14 of 14 items passed, 1117 s
    PASS  rtl          7 of 7 items passed, 1279 s
    PASS  power        4 of 4 items passed, 1558 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  routing      6 of 6 items passed, 1948 s
    PASS  gatesim      24 of 24 items passed, 2115 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2582 s

The bench read 12 cycles of read latency and a pair interval of 2.39 cycles. Sign-off's IR run read 2.01% on VDD and
2.05% on VSS (run 12: 1.81% and 1.82%), an estimate. The mutant draw left survivors 8, 22 and 95, the faults of rows
8, 22 and 94 of the previous draw (28 of 30 caught, 19 of 20 control mutants). The DRC drew 116 of the die's 580
windows, with 55,616 markers in 13 rules that stock blocks break too, which are not judged. The ``rtl`` check notes
that 249 of its 66,102 compare points rest on 20,000 random cycles. The worst slacks, in ps, read from the run's own
timing facts (the ``worst`` rows of each ``timing/MODE/CORNER/sta.tsv``):

=====  ==================  ==================  ==================
Mode   SS setup / hold     FF setup / hold     TT setup / hold
=====  ==================  ==================  ==================
func   +20.1 / +26.0       +205.7 / +9.4       +152.4 / +15.0
mbist  +20.1 / +26.0       +205.7 / +9.4       +152.4 / +15.0
shift  +216.6 / +26.0      +532.0 / +9.4       +420.2 / +15.0
=====  ==================  ==================  ==================

3 The audit
===========

The three audits (``func``, ``mbist`` and ``shift`` at SS) wrote their constraints 24 to 36 minutes into the run
(16:28:55, 16:40:20 and 16:31:35) and searched from every input twice, 2,632 searches a mode, as in run 13. The
inputs searched, read from each audit's ``audit.tsv`` (``before-port`` and ``after-port`` rows of an input):

=======  ======  ======  ======
Time     func    mbist   shift
=======  ======  ======  ======
16:54      600     292     582
17:10    1,033     754   1,055
17:23    1,316   1,117   1,318
17:49    1,830   1,635   1,953
18:12    2,361   2,120   2,482
18:36    2,632   2,632   2,632
=======  ======  ======  ======

They searched 20 to 35 inputs a minute, and each ended 108 to 118 minutes after it began (about 2.5 s a search
on average, outputs included), against 7.9 to 8.2 s an input in run 13 on another machine. The sign-off command
was version 1.6d here; run 13's record does not name its version, so the cause of the speed-up, the machine or the
command, is not known. All four checks passed, each with the note that nothing fails under its pending row:

::

    PASS  exceptions   3 of 3 items passed, 9066 s
    PASS  clocks       24 of 24 items passed, 9068 s
    PASS  constrained  26 of 26 items passed, 9068 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  sdc          33 of 33 items passed, 9070 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run ended at 18:36, 2 hours 31 minutes after its start, with the first SIGNOFF PASS of the block. Its figures
went to ``runs/signoff.csv`` (setup +20.1 ps, hold +9.4 ps, 62.3 mW, 85,068 cells as the command counts them). The
four tool rows were removed from ``signoff/pending``.

4 Own checks
============

The own checks ran beside the sign-off run and missed two targets:

::

    idle gates: PASS, 34 of 34 clock gates closed from 1031 to 3302 ns, 0 s
    idle_gate_held_open: fails as it should: FAIL  u_tracker.u_gate_unit: 2499 clock edges from 1031 to 3302 ns
    gatesim scan: PASS, 36/36 chains, longest 600 flops (final, 12 s)
    gatesim mbist: PASS, March C- passes on all 12 macros (final, 4 s)
    gatesim mbist-fault: PASS, the stuck bit in uholdaubank2umacro is reported in BIST_FAIL (final, 4 s)
    power: FAIL, partial_load 75.5% over 35%; idle 6.0% and partial 75.5% of full load (45.20 mW), 100.0% annotated
    bumps: PASS, 9 VDD, 9 VSS on a 50 um array, rails alternating
    ir: PASS, worst VDD 2.46% of 0.7 V at 1.25 times full load (limit 3.0%), estimate
    port-skew: MEASURED, widest clk at slow: 45.6 ps spread, 22.9 ps from the mean
    PASS  exceptions   3 of 3 items passed, 651 s      (make early-final)
    PASS  constrained  26 of 26 items passed, 652 s
    PASS  sdc          33 of 33 items passed, 655 s
    FIGURE gated_flop_pct 97.4
    108444 standard cells (RVT 87021, LVT 15057, SLVT 6366, SRAM 0)
    FIGURE slvt_cell_pct 5.9
    FIGURE unknown_control_outputs 0
    FAIL utilization: 53.1% over the L-shaped core, outside 47% to 53%
    own checks missed or could not run: power [python3 scripts/check_floorplan.py build/layout/final.def flow/settings.tcl]

Full-load power is 61.1 mW with the SRAMs at the specified figures (45.20 mW of cells), an estimate. The floorplan
check holds ``final.def`` to the band that the layout settings give for the placed design (47% to 53% of the
L-shaped core in cells, taps and macros, before the trees and hold repair add about 3 points). The placed design
reads 51.1% and passes, in CI as here, and the routed one reads 53.1% (run 13: 52.5%), 0.1 point over. The 1,920
more synthesized cells and 408 more hold cells account for it. The miss stays listed
(``signoff/pending``: ``final_utilization``).

``scripts/hold_buffers.py`` counts 5,112 hold cells in this run's ``final.v`` (run 13: 4,704): flop data pins
2,289, scan inputs 1,636, SRAM inputs 830, output ports 320 (run 13: 26), other 33 and clock-gate enables 4. The
output ports' share grew with the new tree, whose mean ``clk`` arrival at the port registers is 517.8 ps at SS
(run 13: 550.8 ps); the cause was not traced further.

``make handoff`` built the views of this layout beside the audit in 11 minutes and ended on the known miss (50
passed, 16 failed): the timing models read ``clk`` inputs up to 26.1 ps better than sign-off at setup and 19.4 ps at
hold, one input 10.9 ps worse at setup, ``clk`` outputs up to 19.2 and 11.7 ps worse, and ``hclk`` inputs 8.9 and
7.0 ps better, beyond the 8 and 5 ps margins that the integration notes gave after run 13, which now give 10 and 8 ps.

5 Before and after
==================

The main figures of run 13 and this run are compared below.

==================================  ====================  ====================
Figure                              Run 13 (8287bde)      Run 14 (8dbd113)
==================================  ====================  ====================
Cells, synthesized                  83,160                85,080
Cells, routed                       105,150               108,444
Hold cells                          4,704                 5,112
Setup, func SS (ps)                 +17.7                 +20.1
Hold, FF (ps)                       +7.4                  +9.4
Setup, shift SS (ps)                +108.1                +216.6
Utilization over the L, routed      52.5%                 53.1%
SLVT share                          7.4%                  5.9%
Flops behind clock gates            97.2% (3,537 gates)   97.4% (3,545 gates)
Full-load cell power (mW)           46.64                 45.20
Idle, partial load (% of full)      6.2, 76.7             6.0, 75.5
IR, sign-off, VDD / VSS             1.81%, 1.82% (12)     2.01%, 2.05%
IR at 1.25 times, own, VDD          2.07%                 2.46%
Port registers, clk SS mean         550.8 ps, 22.1 ps     517.8 ps, 22.9 ps
and widest from it
==================================  ====================  ====================

6 Not done
==========

The release bars were not run. The port trace of each surviving mutant was not repeated on this
RTL.
