=============================================================
Run 08: conversion restart, closing flow and whole sign-off
=============================================================

This run takes commit 2fce4b8 from a clean checkout (an empty ``build/``) through synthesis, the layout flow and GDS
(``make views gds``, 12.7 minutes), then commit 967691c, which adds one unread input to the sign-off configuration
and changes no design file, through the whole sign-off run with ``--record`` and the project's own checks
(``make own-checks``, started once the run's timing sessions had ended).
Against run 07 the RTL follows the conversion restart of specification 7.7 (design review S4), the flow keeps cells
further from the macros' pin corners and clocks early input captures later in the ECO, and the four checks behind the
routed block's timing audit stand as tool rows with stand-ins.

1 Conversion restart
====================

The sequencer converts a row in eight windows of 16 columns on fixed pair entries (column ``c`` on entry ``c mod 32``).
It marks both map entries pending before any write of a window and commits the next window once the window's 32
writes are done. After a core reset with ``map_valid`` at 1, the map scans both macros for a pending entry (256
cycles, ``fe_req_ready`` low), and the recovery writes that window again from the holding-buffer slots, committing
the entry without pending first. Synthesis gives the following against run 07.

====================  ==========  ==========
Figure                Run 07      Run 08
====================  ==========  ==========
Cells (FLOW-040)      82,119      83,160
Flops                 20,992      21,078
Area (um2)            16,994.7    17,190.4
Flops behind a gate   97.3%       97.2%
Conversion row        1,502       1,702 to 1,714 cycles (``convert``)
====================  ==========  ==========

The ``convert`` run now ends with seven cases on pairs of their own: core resets after a row's first column, inside
a window's write-back, one column before a row's end, inside a column's two writes with the scheduler keeping one
half, between the two mark writes and between the two commit writes (swept a cycle at a time, with second resets
inside the recovery), and an ``rd_err`` stop with traffic and a restart. Every case reads all lines of the touched
rows back through the front end. On the RTL of run 07 the cases fail (the row restarts at column 0 and reads
converted lines with ``raw = 0``); on this RTL they pass in both simulators. The sign-off command's design check
allows 12 bench runs, so the cases joined ``convert`` rather than a run of their own. In Verilator the sweeps first
read their flags' initial values once the loop had ended, so each sweep now judges its outcome inside the loop.

2 Layout
========

Global routing of the new RTL at the run 07 settings ended three tracks over the held-back capacity, at the
holding-buffer macros' pin corners (x = 85.5 um and 217.2 um, just below the macro row) and in the south leg, each
edge with free tracks. Four variants were judged at global routing.

======================================================  ========  ===================
Variant                                                 Overflow  Setup after repair
======================================================  ========  ===================
Run 07 settings (keep-out 2.5 x 1.08 um, density 0.57)  3         stopped by the step
Keep-out 2.16 um above and below                        2         -5.5 ps
Keep-out 3.5 x 2.16 um                                  3         stopped by the step
Density 0.53                                            4         stopped by the step
Keep-out 2.16 um above and below, density 0.53          1         -27.3 ps
======================================================  ========  ===================

The last was taken. Routed and through the ECO, it missed setup by 7.9 ps at SS, on ``fe_rsp_ready`` into
``u_rsp.pending``: the input budget counts from the mean clock arrival (544.6 ps), and the capture register, behind
the traffic gate alone, is clocked at 467.9 ps, 77 ps before it. Trees built with ``clock_tree_synthesis
-balance_levels``, to bring such registers nearer the mean, gave the same slacks after the trees and after global
routing as before. The ECO now puts a clock buffer before each input capture that still misses setup after repair
(12 registers) and repairs again. The flow's figures after each stage
are listed below, setup at SS and hold at FF, in ps.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +2.5 / +5.8     +2.5 / +5.8     +130.2 / +5.8
Global routing and repair          -27.3 / +5.7    -27.0 / +5.7    +31.5 / +5.7
After the ECO, extracted           +4.7 / +6.5     +4.7 / +6.5     +80.3 / +6.5
Sign-off, extracted                +2.6 / +6.9     +2.6 / +6.9     +100.5 / +6.9
=================================  ==============  ==============  ==============

The flow's last setup figure is now 2.1 ps more hopeful than sign-off's (run 07: 6.9 ps harsher). The other figures
are listed below.

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Standard cells                  104,742 after the ECO, 5,213 taps, 137,763 fill and decap
                                cells, 12 macros
Hold cells                      5,059: flop data pins 2,638, scan inputs 1,586, SRAM inputs
                                808, others 27 (``scripts/hold_buffers.py``)
Global routing overflow         1 gcell edge, one track
Router markers                  181, 169, then 0 after the third call; 0 after the ECO (96
                                notch-pin shorts counted apart)
Scan chains                     35 of 599 or 600 clk flops, one of 90 hclk flops
==============================  ==========================================================

3 Timing audit
==============

``sdc``, ``constrained``, ``exceptions`` and ``clocks`` rest on the sign-off command's timing audit of each mode,
which searches the paths from each input port on its own, before and after the path exceptions. In OpenROAD each such
search on the routed block derives the arrivals of the whole design again, whatever the port's fanout: on run 06's
layout, 91 sampled input ports took 8.0 s each (median, 6.3 s at least) on one thread while other runs shared the
machine, and 2 s on four threads. Outputs took under 10 ms. The audit runs on one thread, so its 1,352 inputs, twice,
take close to seven hours, which agrees with run 07's count of 1,449 ports after 102 minutes. The four checks stay
open as tool rows in ``signoff/pending``, and patience comes down from 12 to 2, which the longest gate-level
simulation needs (17 of 20 minutes in run 04). The command's early run on the routed netlist stands in for the first
three (``make early-final``, ideal clocks, each bus bit traced with its bus), and ``make port-skew`` for ``clocks``.

4 Sign-off
==========

The whole run (``signoff run -j 8 --record``) gave these lines, with its time from the start.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  crossings    11 of 11 items passed, 422 s
    PASS  equiv        6 of 6 items passed, 802 s
    PASS  lvs          7 of 7 items passed, 988 s
    PASS  bench        16 of 16 items passed, 1144 s
    PASS  coverage     3 of 3 items passed, 1226 s
    PASS  parasitics   3 of 3 items passed, 1558 s
    PASS  electrical   19 of 19 items passed, 1559 s
    PASS  slack        54 of 54 items passed, 1571 s
    PASS  corners      14 of 14 items passed, 1572 s
    PASS  rtl          7 of 7 items passed, 2003 s
    PASS  macros       11 of 11 items passed, 2520 s
    PASS  power        4 of 4 items passed, 2724 s
    PASS  ir           2 of 2 items passed, 3141 s
    PASS  routing      6 of 6 items passed, 3746 s
    PASS  gatesim      24 of 24 items passed, 3754 s
    PASS  drc          3 of 3 items passed, 4287 s
    PASS  mutants      2 of 2 items passed, 4575 s
    OPEN  sdc          0 of 1 items passed, 8964 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see
            .../timing/func/SS/audit.log [open: tool: the routed block's timing audit searches once for each
            input port, ...]
    OPEN  exceptions   0 of 1 items passed, 8964 s
    OPEN  constrained  0 of 1 items passed, 8964 s
    OPEN  clocks       0 of 1 items passed, 8964 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The run took 150 minutes. Its three audits had counted 1,572 (func), 1,615 (mbist) and 1,635 (shift) of the 2,683
ports in their first pass when they reached the time-out, against about 1,449 in 102 minutes in run 07. The run
wrote ``runs/signoff.csv``; among its figures are a setup slack of 2.563 ps, a hold slack of 6.875 ps, a power of
63.41 mW and a die area of 54,678.2 um2.

A first start of the run, four minutes in, failed ``structure`` on ``hwdata[28]``, which the new RTL no longer reads
(the block clears MAP_DATA's pending bit); commit 967691c lists it under ``[[allow]]`` with its reason, and the run
was started again.

Worst slacks by mode and corner, in ps, from the run's reports:

=====  ==============  ==============  ==============
Mode   SS setup/hold   FF setup/hold   TT setup/hold
=====  ==============  ==============  ==============
func   +2.6 / +23.7    +180.2 / +6.9   +119.1 / +12.3
mbist  +2.6 / +23.7    +180.2 / +6.9   +119.1 / +12.3
shift  +100.5 / +23.7  +483.1 / +6.9   +344.8 / +12.3
=====  ==============  ==============  ==============

The five worst setup paths of func at SS all start at ``fe_rsp_ready`` and end at ``u_rsp.pending`` (entries 56, 45,
62, 50 and 57), at +2.6 to +5.1 ps. The IR check read a worst drop of 12.8 mV (1.83%) on VDD and 13.0 mV (1.85%) on
VSS at full load, against 2.4%. The worst slew is 304 ps against 320 ps. The mutant check caught the bars' share with
survivors 8 (a clock gate's test enable held at 1), 22, 32, 94 and 102; the draw follows the RTL, so its numbers name
other mutants than run 07's.

5 Own checks
============

Each own check ran on the routed netlist and layout of this run (``make own-checks``, 49 minutes beside the sign-off
run).

=========================================  ==========================================  =========================
Check                                      Result                                      Limit
=========================================  ==========================================  =========================
Scan shift through every chain             36 of 36 chains, longest 600 flops          every chain
March C- on the final netlist              passes on all 12 macros; the stuck bit in   pass, and found
                                           ``u_hold_a.u_bank_2`` is reported
Control outputs unknown after reset        0                                           0
Idle power                                 3.00 mW, 6.5% of full load (46.36 mW)       15%
Partial-load power                         35.57 mW, 76.7% of full load                35%
Annotated pins                             100%                                        95%
IR at 1.25 times, SRAMs at 1.5 and 0.1 mW  VDD 2.14%, VSS 2.04%                        3%
Flops behind clock gates                   97.2% (3,537 gates)                         90%
SLVT share                                 7.3% of cells                               28%
Utilization and floorplan                  52.5%, 0 faults                             0 faults
Port registers, clk                        SS 548.6 ps mean, 40.6 ps spread, 23.0 ps   stand-in for sign-off
                                           from their mean; FF 255.4 ps, 19.9 ps       ``clocks``
Early run on the routed netlist            ``sdc`` 33 of 33, ``constrained`` 26 of     stand-in for the three
                                           26, ``exceptions`` 3 of 3 (21 minutes)      checks
=========================================  ==========================================  =========================

Power and IR figures are estimates, because they rest on the specification's assumed SRAM power. ``make own-checks``
ends with ``own checks missed or could not run: power``, the partial-load miss. Three attempts at it are made, each
judged after the clock trees on run 07's RTL and flow settings, with the bench's activity, in mW.

====================================================  =======  =======  =======  ============  =========
RTL                                                   Full     Partial  Idle     Partial/full  Idle/full
====================================================  =======  =======  =======  ============  =========
Run 07's RTL with the traffic gate (first attempt)    44.11    33.63    2.84     76.2%         6.4%
Output register loaded from the beats (second)        44.16    33.80    2.87     76.5%         6.5%
Clock gate for each skid slot (third)                 43.35    32.97    2.94     76.1%         6.8%
Second and third together                             43.37    32.65    2.87     75.3%         6.6%
====================================================  =======  =======  =======  ============  =========

The second attempt loads 116 fewer flops per pass-through line in the response queue, but the output register's
new 256-bit input logic sees every beat and draws what the line entries saved; it also brings ``fe_rsp_ready`` into
gate enables with 9 to 13 ps of slack after the tree. The third saves 0.6 to 0.7 mW at both loads, so the ratio
hardly moves. Neither is in this run's RTL. What limits the ratio is the load itself: the partial load offers 2.17
times the full load's requests, with the traffic and subchannel gates open for all of them.

6 Not done or not checked
=========================

- The whole run's ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` are tool rows (section 3). The early run on
  the routed netlist judges the first three with ideal clocks; clock slew at the typical corner and the tree checks
  of ``clocks`` have no stand-in, and ``make port-skew`` measures the port registers against their own mean, where
  ``clocks`` takes the mean of every register.
- Partial-load power misses after three attempts (76.7% against 35%).
- Global routing ends one track over the held-back capacity on one gcell edge; zero was not reached.
- The 96 notch-pin shorts of the flow's router are counted apart; sign-off ``routing`` passes the layout as drawn.
- The late port registers behind the input hold cells are not balanced; only early input captures that missed
  setup were moved (12 registers).
- Setup at SS is met by 2.6 ps, on ``fe_rsp_ready`` into ``u_rsp.pending``.
- The conversion restart's bench cases leave out a pending entry that the scan refuses (design review C2) and the
  whole-subchannel hold on its own (C9).
- The RTL equivalence check proves all but 255 of 66,099 compare points, which rest on 20,000 random cycles (the
  lanes' first syndrome stage), as the command's note says.
- The hand-off views were built from this run's final database (``make handoff``, 2.2 minutes) and pass their
  read-back check, 40 of 40 items, with both fault cases failing as they should. Release 1.0 waits for a run with
  nothing open.
