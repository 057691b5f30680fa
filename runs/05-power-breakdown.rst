==============================================
Run 05: standard-cell power by unit and kind
==============================================

This run splits the standard-cell power of run 04's routed layout (commit 911b870) at the bench's three loads by unit
and by kind of cell, and counts how often each unit's registers load for each line that the block handles. It changes
no design file. Every figure below comes from the run 04 layout with ``make power-breakdown`` (``final.def``,
``final.spef`` and ``final.v``, typical corner, the bench's ``full_load``, ``partial_load`` and ``idle`` windows). The
SRAM macros are left out, so no figure here rests on the assumed SRAM power. The load totals equal those of ``make
power`` on the same layout: 46.853, 36.293 and 12.067 mW.

1 Method
========

OpenROAD reports the power of every cell instance, and the script groups the instances. Flops and the RTL's own clock
gates carry their hierarchy in their names and go to that unit. A clock-tree cell or an unnamed clock gate goes to the
unit of the flops that it clocks, or to "clock tree, shared" when these belong to more than one unit. Any other cell
goes to the unit that most of its fanout leads to, or to "logic and repair, shared" when no unit takes half of it, and
port buffers go to the unit that drives them. The tracker's own registers outside its sub-blocks, among them the
lane input registers, are listed as "u_tracker, rest", and the reset synchronizers and the few cells that no unit
drives or loads as "top level". The kinds are the clock-tree buffers and inverters, the clock gates, the
sequential cells and the combinational cells, each with its internal and switching power, and the leakage of all
cells. A net's switching power belongs to its driver, so the load of each clock net is in the figure of the tree cell
or gate that drives it, and the flops' own clock-pin power is in the sequential figures. The 605,298 fill and tap cells have no power view and add nothing.

A register load is a rising edge at a flop's clock pin in the window, taken from the simulator's activity, so a gated
flop counts only when its gate opens. The lines handled are the responses in the window, counted from the bench's
trace (``+trace``). A request is pass-through when a command with ``raw = 0`` carries its own tag. The windows held
the following lines.

================  ===========  ======  ============  ======
Load              Window (ns)  Cycles  Pass-through  Paired
================  ===========  ======  ============  ======
``full_load``     1988-4989     3,301             0     933
``partial_load``  970-3971      3,301         1,875     200
``idle``          1030-3302     2,499             0       0
================  ===========  ======  ============  ======

2 Power by unit and kind
========================

The full load divides as follows, in mW.

==========================  ======  ======  ======  ======  ======  ======  =====
Unit                          Tree   Gates    Seq.   Comb.   Leak.   Total  Share
==========================  ======  ======  ======  ======  ======  ======  =====
``u_map``                     0.01    0.00    0.02    0.03    0.00    0.07   0.1%
``u_tracker.u_intake``        0.44    0.19    0.65    0.42    0.01    1.70   3.6%
``u_tracker.g_sub[0]``        1.38    0.71    2.05    2.09    0.03    6.26  13.4%
``u_tracker.g_sub[1]``        1.66    0.69    2.11    2.63    0.03    7.12  15.2%
``u_tracker.u_rsp``           1.57    0.69    1.41    4.55    0.03    8.25  17.6%
``u_tracker.u_encode``        0.35    0.19    0.40    0.18    0.00    1.12   2.4%
``u_tracker.u_conv``          0.01    0.01    0.05    0.00    0.00    0.08   0.2%
u_tracker, rest               0.30    0.26    1.39    1.66    0.02    3.63   7.7%
``u_hold_a``                  0.11    0.02    0.01    0.55    0.00    0.69   1.5%
``u_hold_b``                  0.13    0.01    0.01    0.88    0.00    1.04   2.2%
``u_dec[0]``                  0.50    0.30    1.16    0.71    0.00    2.69   5.7%
``u_dec[1]``                  0.52    0.32    1.12    0.70    0.00    2.66   5.7%
``u_dec[2]``                  0.48    0.31    1.06    0.70    0.00    2.57   5.5%
``u_dec[3]``                  0.41    0.33    1.06    0.69    0.00    2.49   5.3%
``u_enc[0]``                  0.01    0.01    0.02    0.13    0.00    0.17   0.4%
``u_enc[1]``                  0.01    0.01    0.02    0.13    0.00    0.16   0.3%
``u_enc[2]``                  0.02    0.01    0.02    0.14    0.00    0.18   0.4%
``u_enc[3]``                  0.01    0.01    0.02    0.15    0.00    0.19   0.4%
``u_csr``                     0.10    0.01    0.34    0.00    0.00    0.45   1.0%
``u_ahb``                     0.04    0.00    0.04    0.00    0.00    0.08   0.2%
``u_mbist``                   0.01    0.00    0.07    0.00    0.00    0.08   0.2%
top level                     0.00    0.00    0.00    0.00    0.00    0.00   0.0%
logic and repair, shared      0.00    0.00    0.00    0.60    0.01    0.60   1.3%
clock tree, shared            4.57    0.00    0.00    0.00    0.00    4.57   9.8%
Total                        12.65    4.09   13.04   16.93    0.15   46.85  100%
==========================  ======  ======  ======  ======  ======  ======  =====

The partial load (one line in ten paired) divides as follows, in mW.

==========================  ======  ======  ======  ======  ======  ======  =====
Unit                          Tree   Gates    Seq.   Comb.   Leak.   Total  Share
==========================  ======  ======  ======  ======  ======  ======  =====
``u_map``                     0.02    0.00    0.02    0.06    0.00    0.10   0.3%
``u_tracker.u_intake``        0.44    0.24    0.89    0.80    0.01    2.38   6.6%
``u_tracker.g_sub[0]``        1.28    0.66    1.84    2.33    0.03    6.13  16.9%
``u_tracker.g_sub[1]``        1.56    0.65    1.91    2.59    0.03    6.73  18.5%
``u_tracker.u_rsp``           1.66    0.86    1.73    4.57    0.03    8.84  24.4%
``u_tracker.u_encode``        0.33    0.12    0.12    0.04    0.00    0.61   1.7%
``u_tracker.u_conv``          0.01    0.01    0.05    0.00    0.00    0.08   0.2%
u_tracker, rest               0.13    0.13    0.39    1.45    0.02    2.11   5.8%
``u_hold_a``                  0.04    0.01    0.01    0.16    0.00    0.22   0.6%
``u_hold_b``                  0.06    0.01    0.01    0.24    0.00    0.32   0.9%
``u_dec[0]``                  0.19    0.09    0.26    0.15    0.00    0.70   1.9%
``u_dec[1]``                  0.20    0.10    0.25    0.15    0.00    0.71   1.9%
``u_dec[2]``                  0.19    0.09    0.24    0.15    0.00    0.68   1.9%
``u_dec[3]``                  0.16    0.10    0.24    0.15    0.00    0.65   1.8%
``u_enc[0]``                  0.00    0.00    0.01    0.03    0.00    0.04   0.1%
``u_enc[1]``                  0.00    0.00    0.01    0.03    0.00    0.04   0.1%
``u_enc[2]``                  0.01    0.00    0.01    0.03    0.00    0.05   0.1%
``u_enc[3]``                  0.00    0.00    0.01    0.03    0.00    0.04   0.1%
``u_csr``                     0.10    0.01    0.34    0.00    0.00    0.45   1.3%
``u_ahb``                     0.04    0.00    0.04    0.00    0.00    0.08   0.2%
``u_mbist``                   0.01    0.00    0.07    0.00    0.00    0.08   0.2%
top level                     0.00    0.00    0.00    0.00    0.00    0.00   0.0%
logic and repair, shared      0.00    0.00    0.00    0.71    0.01    0.72   2.0%
clock tree, shared            4.52    0.00    0.00    0.00    0.00    4.52  12.4%
Total                        10.94    3.08    8.44   13.69    0.15   36.29  100%
==========================  ======  ======  ======  ======  ======  ======  =====

At idle the power divides as follows, in mW. The lanes, ``u_encode`` and the holding buffers draw only leakage.

==========================  ======  ======  ======  ======  ======  ======  =====
Unit                          Tree   Gates    Seq.   Comb.   Leak.   Total  Share
==========================  ======  ======  ======  ======  ======  ======  =====
``u_map``                     0.00    0.00    0.02    0.00    0.00    0.03   0.2%
``u_tracker.u_intake``        0.44    0.14    0.44    0.00    0.01    1.02   8.5%
``u_tracker.g_sub[0]``        1.07    0.37    0.59    0.02    0.03    2.08  17.2%
``u_tracker.g_sub[1]``        1.29    0.36    0.59    0.03    0.04    2.31  19.2%
``u_tracker.u_rsp``           1.49    0.51    0.12    0.01    0.04    2.18  18.0%
``u_tracker.u_encode``        0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_tracker.u_conv``          0.01    0.01    0.05    0.00    0.00    0.08   0.6%
u_tracker, rest               0.00    0.01    0.02    0.00    0.02    0.05   0.4%
``u_hold_a``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_hold_b``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_dec[0]``                  0.00    0.00    0.00    0.00    0.01    0.01   0.0%
``u_dec[1]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_dec[2]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_dec[3]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_enc[0]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_enc[1]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_enc[2]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_enc[3]``                  0.00    0.00    0.00    0.00    0.00    0.00   0.0%
``u_csr``                     0.10    0.01    0.34    0.00    0.00    0.45   3.8%
``u_ahb``                     0.04    0.00    0.04    0.00    0.00    0.08   0.7%
``u_mbist``                   0.01    0.00    0.07    0.00    0.00    0.08   0.6%
top level                     0.00    0.00    0.00    0.00    0.00    0.00   0.0%
logic and repair, shared      0.00    0.00    0.00    0.00    0.01    0.01   0.1%
clock tree, shared            3.66    0.00    0.00    0.00    0.00    3.66  30.3%
Total                         8.12    1.41    2.30    0.05    0.18   12.07  100%
==========================  ======  ======  ======  ======  ======  ======  =====

The tree and the gates together equal the report's clock group less its leakage in every load. Their dynamic power
splits as follows between the cells on the free-running clock and those behind a gate, in mW.

========================  =====  =========  ============  =====
Part                      Cells  Full load  Partial load  Idle
========================  =====  =========  ============  =====
Tree on the free clock      865       8.12          8.12   8.12
Tree behind a gate        1,854       4.52          2.82   0.00
Gates on the free clock   2,335       2.13          2.35   1.41
Gates behind a gate       1,030       1.95          0.73   0.00
========================  =====  =========  ============  =====

3 Register loads per line
=========================

The register loads of each unit are listed below: per cycle at idle, per line handled in the two loaded windows, and,
above the idle rate, per pass-through line and per paired line. The paired figure is the full load's, and the
pass-through figure is what the partial load leaves once its 200 paired lines are taken at that rate. The AHB side
(``u_ahb`` and one reset synchronizer) runs on ``hclk`` and is counted per ``clk`` cycle.

==============================  ======  =========  =========  =========  ============  ======
Unit                            Flops   Idle       Partial    Full       Pass-through  Paired
                                        per cycle  per line   per line   line          line
==============================  ======  =========  =========  =========  ============  ======
``u_map``                           20         16         25         57             0       0
``u_tracker.u_intake``           1,487        305        659      1,256           173     177
``u_tracker.g_sub[0]``           4,244        438      1,266      3,228           451   1,678
``u_tracker.g_sub[1]``           4,244        438      1,268      3,222           454   1,673
``u_tracker.u_rsp``              4,985         84      1,055      1,221           921     923
``u_tracker.u_encode``           1,084          0         71        423            33     423
``u_tracker.u_conv``               140         37         59        131             0       0
u_tracker, rest                    816         18        187      1,591            13   1,528
``u_hold_a``                        20          0         13         35            11      35
``u_hold_b``                        20          0         14         35            12      35
``u_dec[0]``                       829          0        170      1,681             9   1,681
``u_dec[1]``                       829          0        170      1,681             9   1,681
``u_dec[2]``                       829          0        170      1,681             9   1,681
``u_dec[3]``                       829          0        170      1,681             9   1,681
``u_enc[0]``                        35          0          6         27             4      27
``u_enc[1]``                        35          0          6         27             4      27
``u_enc[2]``                        35          0          6         27             4      27
``u_enc[3]``                        35          0          6         27             4      27
``u_csr``                          331        258        410        913             0       0
``u_ahb``                           89         32         51        114             0       0
``u_mbist``                         50         50         80        177             0       0
top level                            4          3          4         10             0       0
Total                           20,990      1,679      5,869     19,243         2,120  13,302
==============================  ======  =========  =========  =========  ============  ======

The registers that load most on a pass-through line are listed below, with their loads per pass-through and per
paired line above the idle rate. Together they make 1,739 of the 2,120.

==========================================  =====  ============  ======
Register                                    Flops  Pass-through  Paired
==========================================  =====  ============  ======
``u_rsp.fe_rsp_data``                       512    512           512
``u_rsp.line_data[0..7]``                   4,096  385           387
``g_sub[*].u_sub.u_skid.slot_0..2``         1,920  481           1,297
``g_sub[*].u_sub.u_wr_beat.wr_data``        640    163           320
``g_sub[*].u_sub.u_wr_beat.buffer_data``    640    69            203
``u_intake.buffer_data[0..1]``              1,024  129           132
``u_tracker.lane_low_q``, ``lane_high_q``   640    0             1,291
==========================================  =====  ============  ======

4 Where the power goes
======================

**Idle.** Of the 12.07 mW at idle, 8.12 mW is the tree on the free clock, 1.41 mW the clock pins of the 2,335 gates
that hang on it, and 2.30 mW the flops that are clocked in every cycle. That leaves 0.23 mW of logic and leakage. The
free tree alone is above the 7.03 mW that 15% of full load allows. Of the free tree, 3.66 mW is in cells whose flops
belong to several units (the root and leaves shared between units), and 4.46 mW in cells that clock a single unit's
gates, mostly ``g_sub[0]`` and ``g_sub[1]`` (2.37 mW), ``u_rsp`` (1.49 mW) and ``u_intake`` (0.44 mW). The 1,679 loads
per cycle come from flops without a gate: the entry flags of ``u_intake``, ``u_rsp`` and each subchannel (for example
``u_intake.req_cam_key``, ``u_rsp.pending``, ``u_sub.read_out`` and ``write_out``, 64 to 68 flops each), the error
counters and read data of ``u_csr`` (258 of its 331 flops, 0.45 mW in every load), ``u_mbist`` and the conversion row
counter.

**Partial load.** The partial load draws 36.29 mW against 16.40 mW allowed. It handles 2,075 lines in its window
against 933 at full load, so it takes 52 pJ a line against 151 pJ, but 2.2 times as many lines. The tree on the free
clock and the free gates draw 10.47 mW, as much as at full load (10.25 mW), and the whole clock network 14.0 mW. A
pass-through line loads 2,120 flops above the idle rate, against 13,300 for a paired line, and 1,826 of these are in
``u_rsp`` and the two subchannels. A read line is loaded twice at 512 bits in ``u_rsp``, first into one of the eight
``line_data`` entries and then into ``fe_rsp_data``. Each of its beats is loaded into a 320-bit skid slot, although the
each read port was held in fewer than 20 cycles of the window. A write line goes through the intake buffer and then
``u_wr_beat``'s buffer and ``wr_data``.

The lanes are not the cause. Their input registers (``lane_low_q``, ``lane_high_q``) and the data stages of every
decoder load only for paired lines, and only a few valid and wake flops of each lane (9 loads per pass-through line)
follow the lane's gate. The eight lanes draw 2.9 mW at partial load, 26% of their full-load power with 21% of the
paired lines.

5 What the figures point to
===========================

The following changes follow from these figures, in order of their weight.

1. Nest the register-level gates under the unit and subchannel gates (``u_gate_unit``, ``u_gate_sub_a``,
   ``u_gate_sub_b``), and give the 1,679 free flops an enable, so that the tree stops below the root at idle. This
   takes up to 11.8 mW at idle, less the trunk that stays on, and no other change can reach the idle limit, because the
   free tree alone is above it.
2. Cut the register loads of a pass-through line. A pass-through read can go from its beats straight into
   ``fe_rsp_data`` without a ``line_data`` entry, and a skid slot needs to load only while its port is held. Together
   these are about 870 of the 2,120 loads per pass-through line. At partial load the units stay busy and their gates
   open, so nesting saves little there, and the partial budget rests on fewer loads per line and fewer gates on the
   running tree.
3. Leave the lane inputs as they are. They load only for paired lines, and the lanes draw only leakage at idle.

6 Checks and what was not checked
=================================

Each load's groups add up to the report's total within 0.001%, and 100% of the pins were annotated in each load. The
script fails when the groups miss more than 0.5% of the total or fewer than 95% of the pins are annotated. Given a
full-load activity file whose scope was renamed from ``dut`` to ``u_dut``, it stopped with exit 2 (``scope vls_tb/dut
not found``). The three loads ran side by side at four threads each in 12 minutes 13 seconds, and in 15 minutes 23 seconds
when other runs kept the machine's 15 cores busy. The simulation takes about 1.5 minutes, and most of the rest is
OpenROAD's first power report.

The same target also ran on the layout after the clock trees (``make power-breakdown DB=build/layout/3_cts.def SPEF=
NETLIST=``), with the netlist written from the layout and the wires estimated from the placement, in 13 minutes
10 seconds. Its figures compare with the routed ones as follows, in mW, and its register loads are the same. The tree
on the free clock differs by 1%, so a change of the clock structure can be judged on that layout before routing.

==========================  ======  ===============  ======
Figure                      Routed  After the trees  Change
==========================  ======  ===============  ======
Full load                    46.85            45.22   -3.5%
Partial load                 36.29            35.02   -3.5%
Idle                         12.07            12.18   +0.9%
Tree on the free clock        8.12             8.23   +1.3%
==========================  ======  ===============  ======

The unit of an unnamed cell is inferred from its connections. The 3,350 cells in "logic and repair, shared" (0.60 mW at
full load) and the 433 shared tree cells (4.57 mW) are not split further. Only the typical corner was run, and the
SRAM macros' own power is not part of any figure here.
