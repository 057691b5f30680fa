========================================================================
Run 06: bump array, notch routing, hold cells, fill and the traffic gate
========================================================================

This run takes the violation classes that run 04 left, and the two changes that its power report and the review
called for, through the layout flow one change at a time. Four layouts were built to GDS from the working tree: 06a
and 06b on the frozen RTL of commit a951f96 with the flow changes that became commit 31d19ac, 06c with the RTL of
commit 27ac877 (traffic gate), and 06d, 06e and 06f as variants of 06c judged at the tree or at global routing. The
flow figures below are the flow's own (setup at SS, hold at FF, in ps); sign-off figures name their run.

1 Result
========

The layouts and their main figures are listed below.

======  =====================================  ======  ========  =======  ========  =============  ============
Layout  Change against the one before          Hold    Fill      Notch    Overflow  Final setup /  Utilization
                                               cells   cells     markers  (tracks)  hold (flow)
======  =====================================  ======  ========  =======  ========  =============  ============
04      run 04                                 8,534   600,123   192      2         -1.5 / +12.3   52.8%
06a     delay cells free for hold repair,      5,305   132,062   96       3         +5.6 / +12.5   52.0%
        decap fill, scan trees without case
        analysis, wide notch pins, via
        resistance in extraction
06b     notch as a zero-spacing obstruction    5,273   132,165   0        0         +2.2 / +12.3   52.0%
        while routing, M2 keeps 15%, delay
        cells as port buffers, M8 and M9 at
        two 1.9 um straps a rail in 25 um
06c     traffic gate and nested gates (RTL     5,512   130,798   0        6         +3.5 / +12.6   51.9%
        27ac877), placement density 0.62
======  =====================================  ======  ========  =======  ========  =============  ============

06c was routed past its six overflowing gcell edges to see the rest of the flow; the router needed four calls (129,
129, 66 and 0 markers), where 06b needed one.

2 Causes and fixes
==================

**Bump array (design review R13).** The bumps are now one array at a 50 um pitch with the rails alternating in both
directions, 9 a rail over the L instead of 18 with overlapping pads. On run 04's layout and grid the sign-off IR check
then read the following (``signoff run --only power,ir``, feed points from ``scripts/bump_array.py``).

::

    VDD  Worstcase IR drop: 1.77e-02 V   Percentage drop  : 2.53 %
    VSS  Worstcase IR drop: 2.42e-02 V   Percentage drop  : 3.46 %

The drop barely changed next to a bump, so most of it came along the 1.6 um M9 and M8 straps from each bump. Both
layers now carry two straps of each rail in each 25 um, at 1.9 um, just under the deck's 2 um limit, and every pad
lies midway between a VSS and a VDD strap 3.125 um from each.

**Notch pins.** The router takes the notch, which lies outside the L-shaped outline but inside its bounding box, for
an obstruction. A pin of minimum width ends there in an end of line, which wants 0.024 um of spacing, and the
obstruction overlaps the outline by one database unit, so each of the 96 pins had two markers. Pins of the layer's
second legal width (06a) removed the end-of-line marker and kept the short. Routing on the bounding box with the notch
as an obstruction of zero spacing (06b) left no marker at all, but it let signal wires run up to the notch edge, and
the sign-off routing check of run 07 found 24 spacing faults there. Routing keeps the outline again, and the 96 pin
shorts are counted apart, half of run 04's 192. Nothing else is counted apart.

**Scan enable slew.** The ECO repaired slew under the functional case analysis, which holds ``scan_en``, so its tree
was left 0.6 ps over the limit. The scan_en and scan_mode trees are now built in a step of their own with the case
analysis lifted, in placement and again in the ECO, with 3% of the limit in hand. On 06b the sign-off slew report
(``--only slack,electrical``) reads:

::

    hold21091/Y                                0.320000    0.301636    0.018364 (MET)

and the ``scan_en`` pins at most 0.238 ns.

**Hold cells.** 06a counts its 5,305 hold cells by the endpoints that their chains delay
(``scripts/hold_buffers.py``): flop data pins 2,269 (43%), scan inputs 2,032 (38%), SRAM inputs 847 (16%). Freeing
the kit's delay cells for hold repair alone took run 04's 8,534 down by 38%. Among the data-pin chains, 1,309 start
at an input port and end at a register behind one clock gate. Their cause is the reference of the port budgets: the
input delay counts from the mean clock arrival of the registers, and the port registers arrive later. On 06b a
``dpa_rd_data`` path at FF has its reference pin at 238.3 ps and its port register's clock at 282.3 ps, 44 ps later,
so hold needs that much delay besides the 8 ps of uncertainty. Delay cells as the buffers of such inputs (06b, 1,073
ports) did not lower the count: the repair at global routing added what the tree stage saved. The repair also pads
ends that meet hold narrowly, about 2,000 at global routing; its margin is now 4 ps instead of 10, since the flow's
hold at the fast corner agreed with sign-off's within 1 ps in run 04. Bringing the port registers to the mean arrival
is the fix at the cause and is not made yet. A tree skew bound of 20 ps instead of 40 left the tree and the hold
count unchanged (06e).

**Global routing.** 06a and 06b, on the frozen RTL, overflowed by three and then zero tracks after M2 kept 15% of
its tracks back instead of 20%. The traffic-gate RTL (06c) overflowed six gcell edges by a track on M2 and M4, in the
dense centre of the south leg and above the corner of a holding-buffer macro. Routability-driven placement (06d)
left the same six edges. A placement density of 0.57 instead of 0.62 (06f) left none, and setup after global routing
and repair was +15.6 ps instead of +1.9.

**Fill.** The fill now takes the kit's decap cells, widest first, before the two fillers, as the kit's stock fill
does. The count fell from 600,123 to about 132,000. In a sign-off timing run of run 04's layout with the fill
taken out, the slack stage took 29.5 minutes against 30 with it on the same loaded machine, so the fill is not what
makes the routed block's timing audit slow; the audit's time is measured in the closing run.

**Correlation.** On run 04 the flow's extracted timing and sign-off differed by 4.8 ps on the worst SRAM path and by
15 ps on a register path, mostly in the clock tree. Sign-off extracts with each via cut at the kit's resistance, and
the technology LEF gives none, so the flow's extraction took every via as a short. The flow now sets the same cut
resistances before it extracts.

**Traffic gate (RTL 27ac877).** On the tree-built layout of 06c, with the bench's activity at the typical corner
(``make power-breakdown``), standard-cell power is as follows, in mW (estimates).

==========  ==============  ==============  =====
Load        Run 04 tree     06c tree        Limit
==========  ==============  ==============  =====
full_load   45.22           44.04
idle        12.18 (26.9%)   2.89 (6.6%)     15%
partial     35.02 (77.4%)   33.51 (76.1%)   35%
==========  ==============  ==============  =====

Idle now meets its limit: the free-running tree fell from 8.23 to 1.82 mW. Partial load is almost unchanged, because
the bench's partial load offers 2.17 times the full load's requests, and the traffic and subchannel gates stay open
nearly all the time, as the review of the change foresaw (design review G1, G2).

3 Not done or not checked
=========================

- The layouts of this run were not put through a whole sign-off run; the closing run is run 07.
- The partial-load ratio misses after this first attempt. The breakdown of run 05 points to the response queue's
  second 512-bit load and the skid slots of pass-through beats; neither change is made yet.
- The port registers' late clock, the cause of the largest class of hold cells, is not mended.
