=============================================
Run 07: closing run from a clean checkout
=============================================

This run takes commit 0ef9ff1 from a clean checkout (an empty ``build/``) through synthesis, the layout flow and GDS
(``make gds``, 13 minutes), then through the whole sign-off run with ``--record`` and the project's own checks. The two
halves of ``make signoff`` ran side by side, ``signoff run -j 8 --record signoff/vls.toml`` and ``make own-checks``. The
RTL is that of commit 27ac877 with the traffic gate; the conversion restart of design review S4 is not built.

1 Layout
========

The flow's own figures after each stage are listed below, setup at SS and hold at FF, in ps. The stages before
``final`` estimate their wires, and ``final`` reads the extracted SPEF.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +1.2 / +4.8     +1.2 / +4.8     +15.2 / +4.8
Global routing and repair          +18.1 / +6.5    +21.0 / +6.5    +110.2 / +6.5
After the ECO, extracted           +8.5 / +7.1     +8.5 / +7.1     +123.7 / +7.1
Sign-off, extracted                +15.4 / +6.9    +15.4 / +6.9    +139.9 / +6.9
=================================  ==============  ==============  ==============

The flow's last setup figure is 6.9 ps harsher than sign-off's and its hold figure 0.2 ps, against 12 ps on the SRAM
paths in run 04, since the flow's extraction now gives each via cut the kit's resistance as sign-off does. The other
figures are listed below.

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Standard cells                  102,661 after the ECO, 5,175 taps, 135,002 fill and decap
                                cells, 12 macros
Hold cells                      5,092: flop data pins 2,568, scan inputs 1,476, SRAM inputs
                                931, output ports 95 (``scripts/hold_buffers.py``)
Utilization over the L          51.9% of 39,477 um2, cells, taps and macros
Global routing overflow         2 gcell edges on M2, one track each
Router markers                  85, 45, then 0 after the third call; 0 after the ECO
Scan chains                     35 of 597 or 598 clk flops, one of 91 hclk flops
==============================  ==========================================================

Two layouts of this commit's parents did not reach sign-off, and they decided the last settings. The first, at
placement density 0.57 with M2 keeping 15%, routed clean but left a holding buffer's read data on one unbuffered net
of 175 um and 60 fF to the encode logic beside the other buffer; global routing's estimate passed the path, the
extracted one was 64 ps short, and the ECO did not buffer it. Placement now buffers every net over 100 um. With that,
global routing ended two tracks over at M2 15% and again at 10%, and at 10% the detailed router kept 30 markers beside
the westmost macro after four calls, so M2 keeps 15% and the step accepts two tracks.

2 Sign-off
==========

The whole run (``signoff run -j 8 --record``) gave these lines before it was stopped, with its time from the start.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  bench        16 of 16 items passed, 308 s
    PASS  crossings    11 of 11 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 1038 s
    PASS  macros       11 of 11 items passed, 1432 s
    PASS  parasitics   3 of 3 items passed, 1643 s
    FAIL  electrical   19 of 20 items passed, 1644 s
            fail pending/*: nothing fails under the pending row vls:electrical: remove the row
    PASS  slack        54 of 54 items passed, 1654 s
    PASS  corners      14 of 14 items passed, 1654 s
    PASS  rtl          7 of 7 items passed, 1946 s
    PASS  power        4 of 4 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2647 s
    PASS  gatesim      24 of 24 items passed, 3101 s
    PASS  drc          3 of 3 items passed, 3644 s
    FAIL  routing      5 of 8 items passed, 3817 s
            fail rules/Metal_Spacing/M4: 12 ... net17176 and obstruction: ... at 144.740 116.748 um
            fail rules/Metal_Spacing/M5: 7 ... net17967 and obstruction: ... at 145.356 97.987 um
            fail rules/Metal_Spacing/M6: 5 ... net17967 and obstruction: ... at 145.077 97.981 um
    PASS  mutants      2 of 2 items passed, 4049 s

Worst slacks by mode and corner, in ps, from the run's reports:

=====  ==============  ==============  ==============
Mode   SS setup/hold   FF setup/hold   TT setup/hold
=====  ==============  ==============  ==============
func   +15.4 / +22.2   +194.3 / +6.9   +140.8 / +12.3
mbist  +15.4 / +22.2   +194.3 / +6.9   +140.8 / +12.3
shift  +139.9 / +22.2  +504.5 / +6.9   +375.0 / +12.3
=====  ==============  ==============  ==============

The IR check read a worst drop of 11.8 mV (1.68%) on VDD and 12.5 mV (1.79%) on VSS at full load, against 2.4%, with
the bump array fed at 45 points a rail. The slew report's worst pin stands 18 ps inside its 320 ps limit, and the
``scan_en`` tree met its limit: the ``electrical`` check passes but for its pending row, which the run before it
needed.

**Routing.** The 24 faults are signal wires within spacing of the notch edge (x = 144.74 um, y = 97.98 um). The flow
had routed on the bounding box with the notch as an obstruction of zero spacing, which cleared the router's markers
at the notch pins but let wires run up to the edge; the sign-off check holds the outline to normal spacing. Commit
2f2820b routes within the outline again and counts the 96 notch-pin shorts apart (run 06). Its layout, rebuilt from
the same clean checkout's tree-built database (setup +7.5 ps and hold +7.1 ps in the flow), went through the checks
below in a partial run of its own (``--only routing,drc,lvs,slack,electrical``, run 07b).

::

    PASS  lvs          7 of 7 items passed, 366 s
    FAIL  electrical   19 of 20 items passed, 1536 s
            fail pending/*: nothing fails under the pending row vls:electrical: remove the row
    PASS  slack        54 of 54 items passed, 1542 s
    PASS  routing      6 of 6 items passed, 1888 s
    PASS  drc          3 of 3 items passed, 2204 s

On this layout the worst setup slack is +18.8 ps (func and mbist, SS) and the worst hold slack +6.9 ps (FF); the
worst slew is 309 ps at the traffic gate's ``SE`` pin, against 320 ps.

**Timing audit.** ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` rest on a timing audit of each mode at SS,
which counts the ports one by one, each with a new search of the design. The three audits ran side by side and
had counted 1,449 of about 2,700 ports after 102 minutes, about 16 a minute, so each needs about three
hours. The run was stopped there and so gave no verdict and wrote no ``runs/signoff.csv``.
Patience is now 12, 240 minutes. As in run 04, the audit's log holds one warning of no common period between ``clk``
and ``hclk`` for each port counted.

3 Own checks
============

Each own check ran on the routed netlist and layout of this run (``make own-checks``).

=========================================  ==========================================  =========================
Check                                      Result                                      Limit
=========================================  ==========================================  =========================
Scan shift through every chain             36 of 36 chains, longest 598 flops          every chain
March C- on the final netlist              passes on all 12 macros; the stuck bit in   pass, and found
                                           ``u_hold_a.u_bank_2`` is reported
Control outputs unknown after reset        0                                           0
Idle power                                 2.77 mW, 6.1% of full load (45.79 mW)       15%
Partial-load power                         35.07 mW, 76.6% of full load                35%
Annotated pins                             100%                                        95%
IR at 1.25 times, SRAMs at 1.5 and 0.1 mW  VDD 1.93%, VSS 1.98%                        3%
Flops behind clock gates                   97.3% (3,513 gates)                         90%
SLVT share                                 8.4% of cells                               28%
Utilization and floorplan                  51.9%, 0 faults                             0 faults
Port registers, clk                        SS 535.3 ps mean, 45.0 ps spread; FF 250.7  none (judged by sign-off
                                           ps mean, 21.8 ps spread                     ``clocks``)
=========================================  ==========================================  =========================

Power and IR figures are estimates, because they rest on the specification's assumed SRAM power. The partial-load
ratio misses: the first attempt (the traffic gate, run 06) moved it from 77.5% to 76.6%, and the second and third,
which the breakdown of run 05 points to, are not made.

4 Not done or not checked
=========================

- The whole run has no verdict: its timing audit was stopped, and with it ``sdc``, ``constrained``, ``exceptions``,
  ``clocks``, ``goals``, ``faults`` and ``record``. The first three pass in CI's early run on the placed design.
- Commit 2f2820b's layout was checked for routing, DRC, LVS, slack and electrical only; the other checks ran on
  0ef9ff1, whose RTL, constraints and placement are the same.
- Partial-load power misses (76.6% against 35%).
- The conversion restart inside a row is not built (design review S4).
- Hold cells: the port registers' late clocks are not mended.
