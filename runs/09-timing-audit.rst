======================================================
Run 09: timing audit profile and a long sign-off run
======================================================

The four checks behind the sign-off command's timing audit of the routed block (``sdc``, ``constrained``,
``exceptions``, ``clocks``) had never ended in a whole run. This run measures where the audit spends its time, then
takes commit 60457c8 (patience 8, the four rows out of ``signoff/pending``) from a clean checkout through
``make signoff`` to see whether the audit can end inside a session. It cannot, and commit ad3aded puts the rows back
with the measured cause. The design, the flow and the layout are those of run 08.

1 Where the audit spends its time
=================================

The audit runs one OpenROAD session for each mode on one thread. It searches the paths from each input port on its
own, once before and once after the path exceptions, which is 2 x 1,352 searches a mode. The audit's own script was
run on run 08's final database at SS in ``func``, with the audit's SDC, and timed and sampled by ``perf`` while it
searched from single input ports, with nothing else running.

====================================================  ==============================
Figure                                                Value
====================================================  ==============================
Time of one search from an input port                 5.0 to 5.4 s (six ports)
Share of a search in the visit of every endpoint      99.8%
(``PathGroups::makeGroupPathEnds``)
Of that, timing checks of each path at its endpoint   72%
Of that, clock-gating checks                          13%
Endpoints                                             47,898
Timing graph vertices                                 412,846
Paths (arrivals) held                                 18,884,706
Clock arrivals kept apart (clock infos)               42,188
Vertices with more than 500 paths                     10,054
Reconvergence pessimism removal                       enabled, same-pin mode
====================================================  ==============================

A search from one port does not cost what its fanout costs. The timer visits every path of every endpoint to pick
those that start at the port, and with reconvergence pessimism removal it keeps the arrivals of each launching
register apart, so that an endpoint behind the lanes' syndrome logic holds several hundred paths. An output port is
searched from its endpoint alone and takes under 10 ms. Nothing in the design's constraints adds to the count, since
the SDC sets no disabled arc and the exceptions are held back in the first pass.

2 Whole run with patience 8
===========================

Commit 60457c8 was built from a clean checkout (``make signoff``, build folder empty). The flow took 13 minutes, and
its final DEF and netlist are equal byte for byte to run 08's. The sign-off run gave these lines before it was
stopped, with its time from the start.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  bench        16 of 16 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  crossings    11 of 11 items passed, 479 s
    PASS  lvs          7 of 7 items passed, 1119 s
    PASS  macros       11 of 11 items passed, 1524 s
    PASS  equiv        6 of 6 items passed, 1676 s
    PASS  parasitics   3 of 3 items passed, 2212 s
    PASS  electrical   19 of 19 items passed, 2212 s
    PASS  slack        54 of 54 items passed, 2225 s
    PASS  corners      14 of 14 items passed, 2227 s
    PASS  rtl          7 of 7 items passed, 2419 s
    PASS  power        4 of 4 items passed, 2468 s
    PASS  ir           2 of 2 items passed, 3522 s
    PASS  gatesim      24 of 24 items passed, 3666 s
    PASS  routing      6 of 6 items passed, 3970 s
    PASS  drc          3 of 3 items passed, 4815 s
    PASS  mutants      2 of 2 items passed, 5079 s

The three audits started 35 to 41 minutes into the run, once the timing sessions had ended, and spent their first
quarter of an hour reading the design and searching between the clocks. The ``func`` audit then counted 87 input
ports at 76 minutes and 128 at 86, so a search took 14.6 s beside the rest of the run (DRC windows and a placement
elsewhere on the machine), against 5.4 s alone. At that rate the audit needs about eleven hours a mode, and four at
the best rate measured. The run was stopped at 90 minutes, so it wrote no verdict and no record. The mutant draw is
that of run 08 (survivors 8, 22, 32, 94 and 102), with the ``core_reset`` run's reset of a full subchannel in.

3 Outcome
=========

The four checks stay open as tool rows, now with the measured cause, and patience is 2 again. Their stand-ins are
unchanged: ``make early-final`` (the command's early run on the routed netlist, ideal clocks) for ``sdc``,
``constrained`` and ``exceptions``, and ``make port-skew`` for the port registers of ``clocks``. Run 08 stays the
closing run of this layout.

4 Bench cases after the run
===========================

Commit c291e8f adds the bench cases of design review C9 (the whole-subchannel hold of a conversion row, in
``convert``) and C2 (a soft error in a pending mark, in ``core_reset``, through the map model's new word, bit and
start plusargs). Each new check failed once on a changed copy of the RTL. The sign-off command then ran these
checks of the new bench against run 08's netlists, with the layout unchanged.

::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  gatesim      24 of 24 items passed, 1239 s

The first four lines come from CI's run of the commit, the last from ``--only gatesim,mutants`` on run 08's
synthesized and routed netlists. Coverage rose to 97.85% of lines and 97.42% of branches, and the mutant draw left
the same five survivors.

5 Not done or not checked
=========================

- No audit ended, so ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` are still not judged on the routed block.
  Clock slew at the typical corner and the tree checks of ``clocks`` have no stand-in.
- The audit's time was measured on one layout and at two machine loads. A run of the four checks alone, started
  when nothing else runs, would take about four hours a mode by the lower figure, which is longer than a session
  leaves after the flow and the rest of the sign-off.
- The own checks were not run again, because the layout is run 08's. ``make idle-gates`` is new and runs in CI.
