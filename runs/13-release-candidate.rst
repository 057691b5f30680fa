==========================================================================
Run 13: hand-off views on sign-off's extraction, and the release candidate
==========================================================================

This record has two parts. Section 1 moves the hand-off views onto the extraction and the timer that sign-off runs
and measures how far the timing models agree with sign-off, on a rebuild of commit 195fef2 whose ``final.def``
equals run 12's (MD5 117dd5cb). Section 2 is the release candidate's run: commit 8287bde from a clean checkout with
an empty ``build/``, through ``make signoff`` (the layout flow, then the whole sign-off run with ``--record`` at
patience 7, with the project's own checks beside it). Commits 195fef2 to 8287bde change the hand-off views, the
patience and the ``signoff`` target only; the RTL, the constraints, the bench and the layout flow are run 12's.

1 Hand-off views on sign-off's extraction
=========================================

``make handoff`` now reads ``final.def`` and the final stage's second extraction (``final_openroad.spef``) in
OpenROAD, and copies that extraction to ``vls_SS.spef``, ``vls_FF.spef`` and ``vls_TT.spef``. A sign-off slack run on
the same DEF (``signoff run --only slack``, setup +17.7 ps at SS, hold +7.4 ps at FF) wrote its ``SS.spef``,
``FF.spef`` and ``TT.spef``, which are one file three times; it differs from ``final_openroad.spef`` in its ``*DATE``
line only, and the read-back check now holds each hand-off SPEF to sign-off's of the same corner with that line
left out.

Sign-off reads each corner in a session of its own, so the port-budget helper picks a register for each corner:

======  ==========================================================  ==============================
Corner  ``clk`` budgets count from                                  ``hclk`` budgets count from
======  ==========================================================  ==============================
SS      ``u_tracker.g_sub[0].u_sub.u_skid.slot_2[106]``             ``u_ahb.xaddr[3]``
FF      ``u_tracker.g_sub[0].u_sub.u_wr_beat.buffer_data[125]``     ``u_ahb.u_sync_core_reset.q``
TT      ``u_tracker.g_sub[1].u_sub.u_wr_beat.wr_data[102]``         ``u_ahb.xwdata[11]``
======  ==========================================================  ==============================

The hand-off SDC is resolved with all three corners loaded and names one register for each clock,
``u_tracker.g_sub[1].u_sub.u_skid.slot_1[47]`` and ``u_ahb.xwdata[11]``. At FF their clock arrivals are within
0.7 ps of sign-off's registers' (late 302.4 against 301.8 ps, early 261.6 against 262.3 ps for ``clk``).

Each corner's model is timed as a top would use it (``flow/handoff_agree.tcl``): in a wrapper with the block's
ports, under the hand-off mission-mode SDC with its drivers and loads, each budget counted from the clock arrival
at sign-off's register for that corner. The worst slack at ten named ports is compared with sign-off's facts for
the same ports (setup at SS, hold at FF). The figures are in section 7 of the integration notes. They do not agree
within the check's 5 ps:

- ``clk`` inputs read 24.7 to 29.9 ps better than sign-off at setup and 17.7 to 19.4 ps better at hold;
- ``clk`` outputs read 20.3 to 25.2 ps worse at setup and 10.3 to 11.8 ps worse at hold;
- ``hclk`` ports read within 7.1 ps.

The sizes follow the clocks' insertion (about 550 ps for ``clk`` at SS and 280 ps at FF, against 84 and 39 ps for
``hclk``). They fit a model that holds one clock arrival for each register, for launch and capture alike, and no
register that the budgets count from: sign-off captures an input with the early arrival at setup and the late one
at hold, each 5% away, and gives an output back the pessimism of the clock path that the launching register shares
with the budgets' register. Two trials did not move the figures: setting the clock paths' derates to 1.0 in the
model's session gave the same model to the hundredth of a ps, and setting the block's cell derate on the model's
instance in the wrapper made the outputs 32 ps worse still at SS, so the output arcs already carry the late derate.
The model writer takes no early or late choice (``write_timing_model [-scene] [-library_name] [-cell_name]``), so no
view with early and late arcs was written.

The hand-off check therefore fails on the agreement of the ``clk`` ports and on four ``hclk`` setup figures, as a listed
miss (``signoff/pending``: ``handoff_agreement``), and the integration notes give a top the margins to take: 30 ps of
setup and 20 ps of hold on each path into a ``clk`` input, 8 and 5 ps into an ``hclk`` input. Two fault cases were
added and fail as they should: a model slack shifted to 999 ps (``handoff_agree_shifted``) and the layout tool's own
SPEF given as the extraction (``handoff_spef_of_router``).

Found on the way:

- OpenROAD's timer reads the command text of each Tcl frame as a list when it looks for the SDC line behind an
  exception, so the SDC recorder's wrappers, which held ``{*}``, stopped at the first ``set_max_delay``; they now
  use ``linsert``.
- OpenROAD reads a script in pieces while it runs: two model sessions stopped with a broken line when
  ``flow/handoff.tcl`` was edited under them. They were run again.
- Resolving a mode's SDC in OpenROAD takes about 12 minutes with three corners loaded (the port-budget helper's
  timing updates), and a model about 10, most of it the power report for the leakage.
- The first trial counted every budget from the register's late arrival; an output's budget is required before its
  register's clock, so it takes the early arrival at setup and the late one at hold. That trial read the outputs
  30 to 57 ps off.

2 The release candidate's run
=============================

The run started at 19:59:35 from a clean clone of commit 8287bde with an empty ``build/`` (a link to an empty folder
outside the clone), as ``make signoff``. The working day began at 18:11, so by the rule for this run it is stopped at
01:26, seven and a quarter hours later, if its projected end lies beyond that. Beside it ran ``make handoff`` for
section 1 in the first 26 minutes, on another checkout, and from 21:29 the CI of commit 4e6635e (``.ci/run`` under
``env -i``, at ``nice 19``); nothing else heavy ran on the machine.

Synthesis gave 83,160 cells, as in run 12. The layout flow reached GDS at 20:18:30, 19 minutes after the start (run 12:
12.7 minutes alone on the machine), with the same figures as run 12: the router left 114 markers after its first call
and none after its second, the ECO needed one round (1,374 cells, 2,518 nets, +6.7 ps and +7.3 ps on the layout tool's
extraction), and the final stage read +17.7 / +7.4 ps in ``func`` and ``mbist`` and +108.3 / +7.2 ps in ``shift``.
``final.def`` equals run 12's (MD5 117dd5cb).

The sign-off run started at about 20:19:30. Its lines, with the seconds from its start:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 98 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  bench        16 of 16 items passed, 333 s
    PASS  crossings    11 of 11 items passed, 462 s
    PASS  lvs          7 of 7 items passed, 1027 s
    PASS  coverage     3 of 3 items passed, 1060 s
    PASS  macros       11 of 11 items passed, 1281 s
    PASS  equiv        6 of 6 items passed, 1725 s
    PASS  parasitics   3 of 3 items passed, 1781 s
    PASS  electrical   19 of 19 items passed, 1782 s
    PASS  slack        54 of 54 items passed, 1792 s
    PASS  corners      14 of 14 items passed, 1793 s
    PASS  rtl          7 of 7 items passed, 2648 s
    PASS  routing      6 of 6 items passed, 3554 s
    PASS  power        4 of 4 items passed, 3675 s
    PASS  ir           2 of 2 items passed, 4120 s
    PASS  gatesim      24 of 24 items passed, 4148 s
    PASS  drc          3 of 3 items passed, 4540 s
    PASS  mutants      2 of 2 items passed, 4811 s

Every check but the audit's four had ended 80 minutes into the sign-off run. The mutant draw left survivors 8, 22,
32, 94 and 102, as in runs 11 and 12 (27 of 30 caught, 18 of 20 control mutants), and the DRC drew 116 of the die's
580 windows, with 55,567 markers in 15 rules that stock blocks break too, which are not judged.
The ``rtl`` check notes that 259 of its 66,099 compare points rest on 20,000 random cycles, so it is not a full proof;
the README called it proved until this run and now gives the note. A whole run prints its figures only at its end,
in ``report.json``; the worst slacks below were read from the run's own timing facts (the ``worst`` rows of each
``timing/MODE/CORNER/sta.tsv``).

=====  ==================  ==================  ==================
Mode   SS setup / hold     FF setup / hold     TT setup / hold
=====  ==================  ==================  ==================
func   +17.7 / +24.4       +193.3 / +7.4       +144.2 / +12.9
mbist  +17.7 / +24.4       +193.3 / +7.4       +144.2 / +12.9
shift  +108.1 / +24.4      +478.3 / +7.4       +344.7 / +12.9
=====  ==================  ==================  ==================

3 The audit
===========

The three audits (``func``, ``mbist`` and ``shift`` at SS) started about 30 minutes into the sign-off run, once
the timing sessions had ended, wrote their census of the design and the constraints (42,134 data pins, 8,059
constraints) and began to search at about 21:05. Each searches once from every port in name order before the path
exceptions and once after them; an output's search takes far less time than an input's. A pass searches 1,316 of the
block's 1,352 inputs: the two clocks, ``scan_en``, ``scan_mode`` and the 32 unread inputs that the configuration lists
are left out, so a mode has 2,632 input searches. The inputs searched, read
from each audit's ``audit.tsv`` every ten minutes (``before-port`` and ``after-port`` rows of an input), at the
hours and at the stop:

=======  ======  ======  ======
Time     func    mbist   shift
=======  ======  ======  ======
21:05         0       0       0
22:01       407     411     430
23:03     1,001   1,005   1,024
00:03     1,348   1,353   1,373
01:03     1,755   1,760   1,821
01:26     1,919   1,925   1,981
=======  ======  ======  ======

The pace held at 7 to 8 inputs a minute from the first reading to the last (the second pass about 8.8 s an input),
7.9 to 8.2 s an input on average against 8.3 s in
runs 11 and 12, with the other checks, the own checks and the CI beside it early on and nothing beside it from
21:52. The first pass ended at about 23:50. At that pace the 2,632 searches of a mode end at about
02:50 to 03:05, 7 hours after the run's start at 19:59 and past 01:26, seven and a quarter hours
after the working day began at 18:11, so the run was stopped at 01:26 as planned. It wrote no verdict, no
``report.json`` and no record, so ``runs/signoff.csv`` keeps run 12's figures. ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` stay tool rows with this run's figures; the whole run with its audit needs about
7 hours from a clean checkout, so it fits a working day only when it starts at the day's start and
nothing comes before it.

4 Own checks
============

The own checks ran beside the sign-off run and ended at 21:13, 54 minutes after its start, all met but partial-load
power, with run 12's figures:

::

    idle gates: PASS, 34 of 34 clock gates closed from 1031 to 3302 ns, 1 s
    idle_gate_held_open: fails as it should: FAIL  u_tracker.u_gate_unit: 2499 clock edges from 1031 to 3302 ns
    gatesim scan: PASS, 36/36 chains, longest 600 flops (final, 22 s)
    gatesim mbist: PASS, March C- passes on all 12 macros (final, 6 s)
    gatesim mbist-fault: PASS, the stuck bit in uholdaubank2umacro is reported in BIST_FAIL (final, 7 s)
    power: FAIL, partial_load 76.7% over 35%; idle 6.2% and partial 76.7% of full load (46.64 mW), 100.0% annotated
    bumps: PASS, 9 VDD, 9 VSS on a 50 um array, rails alternating
    ir: PASS, worst VDD 2.07% of 0.7 V at 1.25 times full load (limit 3.0%), estimate
    port-skew: MEASURED, widest clk at slow: 38.0 ps spread, 22.1 ps from the mean
    PASS  exceptions   3 of 3 items passed, 1155 s      (make early-final)
    PASS  constrained  26 of 26 items passed, 1157 s
    PASS  sdc          33 of 33 items passed, 1164 s
    FIGURE gated_flop_pct 97.2
    105150 standard cells (RVT 85484, LVT 11856, SLVT 7810, SRAM 0)
    FIGURE slvt_cell_pct 7.4
    FIGURE unknown_control_outputs 0
    utilization 52.5% of 39477 um2
    own checks missed or could not run: power

Full-load power is 62.6 mW with the SRAMs at the specified figures (46.64 mW of cells), an estimate. The port
registers' mean clock arrival is 550.8 ps at SS (spread 38.0 ps) and 256.4 ps at FF (18.7 ps) for ``clk``, and 83.8
and 39.0 ps for ``hclk``. ``scripts/hold_buffers.py`` on this run's ``final.v`` counts 4,704 hold cells: flop data
pins 2,055, scan inputs 1,830, SRAM inputs 702, other 85, output ports 26, clock-gate enables 5.

5 Not done or not checked
=========================

- The audit did not end, so ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` were not judged on the routed
  block. Their stand-ins passed: ``make early-final`` (the sign-off command's early run on the routed netlist, ideal
  clocks) and ``make port-skew``.
- The run wrote no ``report.json``: the figures that sign-off prints at its end (worst slew, IR drop, sign-off's power,
  the bench's latency and pair interval, ``goals``) were not written, and the README names run 12 for them, on the
  same layout.
- The release bars (``signoff run --release``) were not run, since rows stand open.
- The timing models' agreement with sign-off fails (section 1); no view with early and late arcs was made.
- ``make handoff`` was not run on the release candidate's own build: the views come from a rebuild whose ``final.def``
  equals it, checked against a sign-off slack run on that DEF.
- The CI of commit 4e6635e (``.ci/run`` under ``env -i``, ``nice 19``) ran beside this run from 21:29 to 21:52 and
  passed all 13 steps in 22.8 minutes. Commit 4e6635e exports ``FLOW_HOME`` from ``tools/tools.mk``: under
  ``env -i`` the first CI try, on commit 58cc4fa, stopped at its first step without it.
