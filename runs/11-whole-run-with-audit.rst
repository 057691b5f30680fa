=======================================================
Run 11: whole sign-off run with the routed block's audit
=======================================================

This run takes commit d889ba7 from a clean checkout (an empty ``build/``) through synthesis, the layout flow and GDS
(``make views final gds``, 11.3 minutes), then through the whole sign-off run with ``--record``
(``signoff run -j 8 --record signoff/vls.toml``) and the project's own checks (``make own-checks``), the two started
side by side once the GDS was written. These are the two recipes of ``make signoff``, run at the same time so that
the own checks ended before the timing audit began its searches. Against run 08 the commit changes no design,
constraint or flow file: it takes the audit's four checks (``sdc``, ``constrained``, ``exceptions``, ``clocks``) out of
``signoff/pending`` and sets patience to 6, so that the audit's sessions have six hours. The layout study of section
5 and the stage timing of section 4 ran in the run's first 45 minutes, before the audit began to search; nothing else
ran on the machine while it searched.

1 Flow
======

The flow rebuilt run 08's layout: the same 83,160 cells from synthesis, the same router and ECO counts (12 input
captures clocked later, 817 new or resized cells, 1,526 nets routed again, 96 notch-pin shorts counted apart) and the
same stage figures (setup at SS and hold at FF, in ps, as the stage report then read them).

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +2.5 / +5.8     +2.5 / +5.8     +130.2 / +5.8
Global routing and repair          -27.3 / +5.7    -27.0 / +5.7    +31.5 / +5.7
After the ECO, extracted           +4.7 / +6.5     +4.7 / +6.5     +80.3 / +6.5
=================================  ==============  ==============  ==============

2 Sign-off
==========

Every check but the audit's four ended and passed. The lines below are the run's, with the time from its start.

::

    signoff 1.6d: vls (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  bench        16 of 16 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 351 s
    PASS  crossings    11 of 11 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  macros       11 of 11 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 788 s
    PASS  rtl          7 of 7 items passed, 1869 s
    PASS  power        4 of 4 items passed, 1968 s
    PASS  parasitics   3 of 3 items passed, 2000 s
    PASS  electrical   19 of 19 items passed, 2002 s
    PASS  slack        54 of 54 items passed, 2014 s
    PASS  corners      14 of 14 items passed, 2014 s
    PASS  ir           2 of 2 items passed, 2849 s
    PASS  gatesim      24 of 24 items passed, 2971 s
    PASS  routing      6 of 6 items passed, 3110 s
    PASS  drc          3 of 3 items passed, 3508 s
    PASS  mutants      2 of 2 items passed, 3774 s

The slack check's worst setup is +2.6 ps (``func`` and ``mbist`` at SS) and its worst hold +6.9 ps (FF), as in run 08.
The bench runs now include the cases for design review C2 and C9, and ``gatesim`` passed all 24 runs on this
layout's netlists; the mutant draw left survivors 8, 22, 32, 94 and 102 with the bars met, as before. The run was
stopped 144 minutes after its start (section 3), so it wrote no verdict, no ``report.json`` and no record, and
``runs/signoff.csv`` is unchanged.

3 The audit's pace
==================

The three audits (``func``, ``mbist`` and ``shift`` at SS) started 33 to 38 minutes into the run, once the timing
sessions had ended, read the design and its constraints for about 12 minutes and then searched, port by port in name
order, with the two ports of a search's result written to ``audit.tsv`` in blocks. After the remaining checks had
ended (63 minutes into the run) the three sessions ran alone on the machine, each on one core.

==========================  ===========================================================
Time (run at 09:35)         ``func`` audit: ports of the first pass written
==========================  ===========================================================
10:43                       130 (inputs and outputs)
11:00                       291
11:10                       690
11:31                       812
11:54                       1,330: 670 of the 1,350 inputs and 660 of the 1,331 outputs
==========================  ===========================================================

An output is searched from its endpoint alone and takes milliseconds, so the time goes to the inputs: 670 in 93
minutes of searching, 8.3 s an input on average, about 5.8 s at the best stretch (10:43 to 11:10, after the mutants
ended) and about 8.3 s from 11:10 to 11:54, through the read data of the second subchannel. Run 09 had timed six
single searches at 5.0 to 5.4 s. The other two modes kept the same pace
(``mbist`` 673 and ``shift`` 693 inputs). Still ahead were 680 inputs of the first pass, 512 of them
``fe_req_data``, and all 1,350 of the second: 3.3 to 4.7 hours at the measured rates, so the audit would have ended
5.6 to 7.0 hours after the run's start, past the session's landing time and, at the slower rate, past the six hours
that patience 6 gives it. The run was stopped at 11:59.

The four checks therefore stay tool rows (commit 1e9a743), now with this measure in their reason, and patience is 2
again. Their stand-ins are unchanged (``make early-final``, ``make port-skew``).

4 The flow's timing against sign-off
====================================

Sign-off's worst setup path at SS is ``fe_rsp_ready`` into ``u_tracker.u_rsp.pending[56]`` (+2.6 ps), and the
flow's final stage report read +4.7 ps on the same layout. The port budgets count from the register whose clock
arrival is nearest the tree's mean (``at_mean_arrival`` of the sign-off command's SDC helper), and the constraints
pick that register from the wires known when they are read. Sign-off reads the extracted wires first and then the
constraints, with one corner loaded a session. The flow's stage report read the constraints before the extracted
wires, so the register came from estimated clock wires, and with both corners loaded, so it was the one nearest the
mean at both. Commits 32de7a2 and 86e678d read them after the wires, one corner a session, for the final stage
(``reports/6_final_MODE_slow.txt`` and ``_fast.txt``). On run 11's final database:

=========================================  ============  ============  ============================
Reading                                    Setup (SS)    Hold (FF)     Reference register (func)
=========================================  ============  ============  ============================
Before the wires, both corners (run 08)    +4.7 ps       +6.5 ps       \-
After the wires, both corners              -2.2 ps       +6.7 ps       \-
After the wires, one corner a session      +0.3 ps       +6.7 ps       ``u_sub.u_skid.slot_2[268]``
Sign-off                                   +2.6 ps       +6.9 ps       ``u_rsp.fe_rsp_data[289]``
=========================================  ============  ============  ============================

With the new reading the worst setup path is the same as sign-off's. The two pick registers whose arrivals differ
by 1.2 ps, and the data arrives 1.1 ps later in the flow's extraction, so the flow now reads 2.3 ps harsher than
sign-off in setup and 0.2 ps in hold. The layout does not change with the report, so run 11's layout and figures
stand.

5 Layout study under the new reading
====================================

Run 10's variant 5 (every rail via stack inside the holding-buffer rows' keep-outs and every second M5 strap of its
net elsewhere, staggered; the notch obstruction cut back in front of each notch pin; cells thinned in front of the
holding buffers' pin corners) had missed setup by 1.5 ps in the stage report, on ``fe_req_addr[11]`` into
``u_tracker.u_intake.slot_addr[0][11]``. Its ECO had read +6.7 ps on the same routes, because the ECO re-reads the
constraints after its extraction. Read after the wires, one corner a session, its final database gives:

=============================  ==============  ==============  ==============
Final stage                    func            mbist           shift
=============================  ==============  ==============  ==============
Setup at SS / hold at FF       +6.1 / +7.3     +8.3 / +7.3     +106.7 / +7.3
=============================  ==============  ==============  ==============

The ECO now reads the constraints after each extraction and repeats a round while setup or hold misses (up to three);
on this layout the first round ends at +6.7 ps and +7.3 ps, and its repairs are those of run 10. From a clean
checkout of the study (commit 9743d94, 12.7 minutes to GDS) global routing ends with zero overflow, the router with
zero markers and nothing counted apart, and the final DEF equals run 10's seed-1 layout byte for byte. Since run 11's
audit could not end, this study was adopted as the flow (commit be24f6e, global routing accepting no overflow from
commit 9f5567d) and taken through the next closing run, run 12.

6 Own checks
============

``make own-checks`` on the same build, in its own order:

::

    idle gates: PASS, 34 of 34 clock gates closed from 1031 to 3302 ns
    idle_gate_held_open: fails as it should: FAIL  u_tracker.u_gate_unit: 2499 clock edges from 1031 to 3302 ns
    gatesim scan: PASS, 36/36 chains, longest 600 flops (final, 19 s)
    gatesim mbist: PASS, March C- passes on all 12 macros (final, 6 s)
    gatesim mbist-fault: PASS, the stuck bit in uholdaubank2umacro is reported in BIST_FAIL (final, 7 s)
    power: FAIL, partial_load 76.7% over 35%; idle 6.5% and partial 76.7% of full load (46.36 mW), 100.0% annotated
    bumps: PASS, 9 VDD, 9 VSS on a 50 um array, rails alternating
    ir: PASS, worst VDD 2.14% of 0.7 V at 1.25 times full load (limit 3.0%), estimate
    port-skew: MEASURED, widest clk at slow: 40.6 ps spread, 23.0 ps from the mean
    PASS  exceptions   3 of 3 items passed, 882 s      (make early-final)
    PASS  constrained  26 of 26 items passed, 883 s
    PASS  sdc          33 of 33 items passed, 889 s
    FIGURE gated_flop_pct 97.2
    FIGURE slvt_cell_pct 7.3
    FIGURE unknown_control_outputs 0
    utilization 52.5% of 39477 um2
    own checks missed or could not run: power

Every figure equals run 08's. Partial-load power stays the one own miss (``signoff/pending``).

7 Not done or not checked
=========================

- The audit did not end, so ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` are still not judged on the routed
  block, and the run wrote no verdict.
- The pace was read from the audit's output file, which is written in blocks, so the figures for a stretch are good
  to a few tens of ports; the total at 11:54 is exact.
- The first pass's ``fe_req_data`` inputs, whose cones reach the encoders, were not reached, so their cost is not
  measured.
