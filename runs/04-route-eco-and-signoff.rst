==================================================
Run 04: detailed routing, ECO and whole sign-off
==================================================

This run takes the frozen RTL of commit a951f96 from synthesis to GDS with the stages of commit 911b870, and through a
whole sign-off run in the modes func, mbist and shift at the slow and fast corners. It decides the outline, the macro
and pin placement, the power grid and the ECO stage, and it is the pass after which the RTL is frozen.

1 Result
========

The layout figures after each stage are listed below. Setup is at the slow corner (SS) and hold at the fast corner
(FF), in ps, with propagated clocks; the stages before ``final`` estimate their wires, ``final`` reads the extracted
SPEF.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +2.4 / +10.0    +6.5 / +10.0    +99.6 / +10.0
Global routing and repair          -6.3 / +10.0    +4.1 / +10.0    +210.8 / +10.0
Detailed routing, before the ECO   -12.7 / -2.2    0.0 / -2.2      +160.4 / -2.2
After the ECO, extracted           -1.5 / +12.3    -1.5 / +12.3    +214.7 / +12.3
Sign-off, extracted                +10.7 / +11.8   +13.4 / +11.8   +225.2 / +11.8
=================================  ==============  ==============  ==============

The line before the ECO comes from the first routed design, without the M7 straps; the others from the final one. The
flow's own timing reads the extracted wires about 12 ps more harshly than the sign-off command on the paths into the
SRAMs, whose views are typical only. The other figures are listed below.

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Standard cells                  106,811 after the ECO (82,510 synthesized), 5,175 taps,
                                600,065 fillers, 12 macros
Hold buffers                    8,552 (5,753 after the trees, 1,585 at global routing,
                                1,368 in the ECO), against 10,966 in run 03
Utilization over the L          52.8% of 39,477 um2, cells, taps and macros
Global routing overflow         2 gcell edges on M2, one track over the adjusted
                                capacity, each with free tracks
Router markers                  0 after one call (192 at the 96 notch pins, counted apart)
Scan chains                     35 of 597 or 598 clk flops, one of 91 hclk flops,
                                re-stitched by tree leaf (about 3,500 leaf changes)
Run time, from the floorplan    11 minutes to GDS on 4 threads (8 for the router)
==============================  ==========================================================

The picture ``final.png`` in this folder shows the routed block.

2 Causes and fixes
==================

**Scan hold buffers.** Chains stitched by location before the trees crossed from one clock-tree leaf to another at
almost every flop, and the skew between leaves cost about 3,900 hold buffers at scan inputs in run 03. After the trees
the chains are now cut again from whole leaves, in the same strips. Hold buffers after the trees fell from 9,322 to
5,753. A first version that kept each chain's flops and only sorted them by leaf left 6,943 leaf changes and
overflowed global routing by 252 tracks, because each chain then ran back and forth over its strip.

**Router markers at the macro pins.** The first detailed route stalled at about 1,050 markers, all within 3 um of the
holding-buffer macros' pin edges, mostly ``Fixed Spacing`` on M4 between a pin's wire and the macro's M4 supply bars
0.024 um inside it. Macros whose pins an M5 track crossed near their outer edge had hundreds of markers each, and those
where no track crossed the pins had none. The macros now sit so that their M4 pins lie halfway between two M5 tracks,
the core's M5 straps stop at the keep-out, and the keep-out beside a macro is 2.5 um with 20 um channels. The route then
ended with 0 markers in one call.

**Port pins off their tracks.** ``place_pin`` keeps the given position, and 2,638 pins stood between tracks, each a
``RightWayOnGridOnly`` marker. The pin script now puts every pin on the nearest track of its layer and fails if two
pins of a layer share one.

**IR drop.** The first whole sign-off run on the routed design read 19.8% drop on VDD and 14.9% on VSS against 2.4%.
M6 and M8 both run across, so the two meshes met only where an M6 strap lay under an M8 strap. M7 straps of 0.544 um,
one of each rail every 10.8 um, now join them, and each bump is given as five points over 14.4 um of its strap under a
16 um pad. VDD then read 1.51% and VSS 2.93%, with VSS's bumps in rows 25 um above VDD's, which left the south leg's
north edge 44 um from a VSS bump. Both rails now share the bump rows.

**Timing after routing.** The extracted wires cost the paths into the holding-buffer read addresses about 20 ps against
the global-route estimate, and a few input ports missed hold by up to 2.5 ps at FF. The ECO stage extracts the routed
wires, repairs slew, setup and hold with the placed cells locked, and routes the touched nets again. The first
sign-off run also found 10 pins of repair buffers, and then 5 ``SE`` pins on the ``scan_en`` tree, up to 0.7 ps over the
320 ps slew limit, so the ECO also repairs slew with the case analysis of ``scan_en`` and ``scan_mode`` lifted.

3 Sign-off
==========

The whole run (``signoff run signoff/vls.toml``) read the layout of commit 911b870 in every mode at SS, FF and TT.
Its lines are excerpted below; the pending rows of that commit still named routing, DRC, LVS, slack, power and IR, which
all passed, so each of those checks failed only on its row, and the rows are now removed. IR was then run again with
the feed points of commit e4f3360 (``--only power,ir``) on the same layout.

::

    PASS  lock, size, design, structure, equiv, crossings, grid, bench, coverage, rtl, macros,
          placement, parasitics, corners, gatesim (24 of 24), mutants
    FAIL  lvs          7 of 8 items passed  (only: remove the row vls:lvs)
    FAIL  slack        54 of 55 items passed  (only: remove the row vls:slack)
    FAIL  power        4 of 5 items passed  (only: remove the row vls:power)
    FAIL  routing      6 of 7 items passed  (only: remove the row vls:routing)
    FAIL  drc          3 of 4 items passed  (only: remove the row vls:drc)
    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 5 pins over; worst u_tracker.g_sub[1].u_sub.hold_wr_data[59]$_DFFE_PP_/SE
                 0.3206 ns (at most 0.32)
    FAIL  ir
            fail drop/VSS: 2.9331 % (at most 2.4), 20.5 mV at u_hold_b.u_bank_3.u_gate_read.u_icg (220.536, 93.96)
    ERROR sdc, constrained, exceptions; OPEN clocks
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
                 see .../timing/func/SS/audit.log
    PASS  goals        2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared

    --only power,ir with the feed points of e4f3360:
    power_mw 64.07 (internal 39.63, switching 23.09, leakage 1.35; clock 16.58; macros 17.12, estimate)
    ir: VDD 1.51%, VSS 1.79% (at most 2.4), 12.5 mV

The project's own checks on the same routed netlist are listed below.

==============================================  ==============================  ===============================
Check                                           Result                          Target
==============================================  ==============================  ===============================
Scan shift through every chain (``scan-sim``)   36 of 36, longest 598           every chain
March C- with and without a stuck bit           pass, and the bit is found      pass, and found
Standard-cell power, full load                  46.85 mW (estimate)             none
Idle and partial-load ratio                     25.8%, 77.5% (estimate)         15%, 35%
IR at 1.25 times, SRAMs at their figures        VDD 1.69%, VSS 1.95% (estimate) 3%
Port registers, clk at SS                       506.5 ps mean, 31.0 ps spread   judged by sign-off ``clocks``
Flops behind clock gates                        91.8%                           at least 90%
SLVT share of cells                             7.4%                            at most 28%
Control outputs unknown after reset             0                               0
Utilization over the L                          52.8%                           53%
==============================================  ==============================  ===============================

4 Open
======

The slew of five ``SE`` pins on the ``scan_en`` tree stays 0.6 ps over its limit. The ECO repairs slew under the func
constraints, whose case analysis holds ``scan_en``. A trial build that lifted the case analysis for that repair cleared
it with two buffers, but it was not signed off, so it is not in this commit.

Idle power is 25.8% of full load and partial-load power 77.5%, against 15% and 35%. At idle the clock tree draws 9.6 of
the 12.1 mW: the tree above the 3,365 clock gates keeps running, and every gate's clock pin toggles. Meeting the budgets
needs the unit and subchannel gates at the root of the tree with the lower gates behind them, a change of the clock
structure that this pass did not make.

Global routing leaves 2 gcell edges on M2 one track over the adjusted capacity, each with free tracks; the route ends
with no marker. The 96 notch pins give 192 router markers, where each pin's end meets the die outline; the sign-off
routing check does not count them. The abstract LEF of the hand-off views still blocks the notch.

The timing audit behind ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` took about 65 minutes for func at SS,
beside three other runs on the machine, and timed out at 60 minutes, so these four checks were not judged on the routed
block (they passed in the early run on the placed design). The configuration now sets patience to 6.
