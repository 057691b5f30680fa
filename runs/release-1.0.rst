=================================
Release 1.0 of the ``vls`` block
=================================

Release 1.0 is commit ``4e6635e``. It is **not signed off**: the sign-off command's last verdict on this design
is ``SIGNOFF OPEN``, and the release bars were not run, since rows stand open. For everything that sign-off and the
layout flow read (RTL, constraints, bench, layout flow, sign-off configuration and limits) the release commit equals
the release candidate, commit ``8287bde``; the commits after it change the hand-off target's order of steps
(``58cc4fa``) and documents only.

1 Sign-off verdict
==================

The release candidate's run (run 13, commit ``8287bde``, ``runs/13-release-candidate.rst``) judged every check
but the audit's four, and each passed:

::

    PASS  lock, placement, size, design, structure, grid, bench, crossings, lvs, coverage, macros, equiv,
          parasitics, electrical, slack, corners, rtl, routing, power, ir, gatesim, drc, mutants
    N/A   rebuilt, frozen, antenna

It was stopped as planned at 01:26, seven and a quarter hours into the working day, with the timing audit at
1,316, 1,316 and 1,318 of the 1,316 inputs of its first pass and 603, 609 and 663 of its second (func, mbist, shift), and so wrote no
verdict. The last verdict on this layout is run 12's (commit ``ff7f9c3``, the same ``final.def``)::

    SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks of run 13's timing facts are +17.7 ps setup (``func`` and ``mbist`` at SS), +108.1 ps (``shift``
at SS) and +7.4 ps hold (FF), as in run 12. The release bars (``signoff run signoff/vls.toml --release``) were not
run: the rows below stand open, and the bars allow none.

2 Own checks
============

The release candidate's own checks (run 13, commit 8287bde, beside the sign-off run) met every target but
partial-load power; the figures equal run 12's.

=================================================  ========================================  =====================
Check                                              Figure                                    Limit
=================================================  ========================================  =====================
Idle standard-cell power (``make power``)          6.2% of full load (2.91 of 46.64 mW)      15%
Partial-load standard-cell power                   76.7% (35.79 mW), **missed**              35%
Full-load power with the SRAMs                     62.6 mW, 15.9 mW the SRAMs (estimate)     none
IR drop at 1.25 times full load (``make ir``)      VDD 2.07%, VSS 2.00% (estimate)           3%
Port registers' insertion (``make port-skew``)     ``clk`` SS 550.8 ps, spread 38.0 ps;      measured, no limit
                                                   FF 256.4 ps, 18.7 ps
Scan shift, routed netlist (``make scan-sim``)     36 of 36 chains, longest 600              36 of 36
March C-, routed netlist (``make mbist-gate``)     passes; the stuck bit is found            pass, found
Clock gates still at idle (``make idle-gates``)    34 of 34; the fault case shows 2,499      34 of 34
Flops behind clock gates                           97.2% (3,537 gates)                       at least 90%
SLVT share                                         7.4% of 105,150 cells                     at most 28%
Control outputs unknown after reset                0                                         0
Early run on the routed netlist                    ``sdc`` 33, ``constrained`` 26,           pass
(``make early-final``)                             ``exceptions`` 3 items passed
=================================================  ========================================  =====================

3 Views
=======

``make handoff`` built the views below from a rebuild of commit 195fef2 whose ``final.def`` equals the release
candidate's (MD5 117dd5cb), with the hand-off code of commit 8287bde, and read them back against a sign-off slack run
on the same DEF (``signoff run --only slack``: setup +17.7 ps at SS, hold +7.4 ps at FF). It took 25.8 minutes.

=======  ===================================================================================================
View     Read-back check
=======  ===================================================================================================
GDS      ``vls.gds`` equals the routed layout's GDS by SHA-256
LEF      ``vls.lef``: pins as routed, each layer's obstruction the L-shaped outline, the notch free
Netlist  ``vls.v``, ``vls_pg.v``: ports as the abstract
SPEF     ``vls_SS.spef``, ``vls_FF.spef``, ``vls_TT.spef``: the final stage's second extraction, equal to
         sign-off's ``SS.spef``, ``FF.spef`` and ``TT.spef`` but for the ``*DATE`` line
SDC      ``sdc/vls_func.sdc``, ``vls_mbist.sdc``, ``vls_shift.sdc``: constraint commands and queries only,
         every variable resolved
Liberty  ``lib/vls_SS.lib``, ``vls_FF.lib``, ``vls_TT.lib``: the cell, every signal pin, setup, hold and
         output arcs of ``clk`` and ``hclk``, leakage marked as an estimate, insertion ordered by corner
=======  ===================================================================================================

The check ended ``handoff: 50 passed, 16 failed``. All 16 misses are the agreement of the timing models with
sign-off's slack on named port paths (5 ps): ``clk`` inputs read up to 29.9 ps better than sign-off at setup (SS) and
19.4 ps at hold (FF), ``clk`` outputs up to 25.2 and 11.8 ps worse, and ``hclk`` setup up to 7.1 ps better (run 13,
section 1; section 7 of the integration notes gives every figure and the margins a top takes). The four fault cases
fail as they should: a model slack shifted to 999 ps, the layout tool's SPEF given as the extraction, an obstruction
in the notch and an unresolved SDC variable (the last two run by hand on these views, since the target of commit
8287bde read the verdict before them; ``58cc4fa`` runs them first).

4 Open rows
===========

=========================  =======================================================================================
Row                        Reason and best figure
=========================  =======================================================================================
``vls:sdc``,               tool rows: the routed block's timing audit needs about 7 hours from a clean
``vls:constrained``,       start (7.9 to 8.2 s an input, 2 x 1,316 inputs a mode, run 13), and was stopped at
``vls:exceptions``,        1,919 of 2,632 searches a mode. Stand-ins: ``make early-final`` passes ``sdc``,
``vls:clocks``             ``constrained`` and ``exceptions`` on the routed netlist with ideal clocks, and
                           ``make port-skew`` gives the port registers' insertion (``clk`` SS 550.8 ps, spread
                           38.0 ps; FF 256.4 ps, 18.7 ps)
``partial_power_ratio``    76.7% of full load (35.79 of 46.64 mW, estimate) against 35%, after three attempts
``handoff_agreement``      the timing models read ``clk`` inputs up to 29.9 ps better than sign-off (setup, SS)
                           and 19.4 ps (hold, FF), ``clk`` outputs up to 25.2 and 11.8 ps worse; margins for a top
                           in section 7 of the integration notes
=========================  =======================================================================================
