================================================
Run 02: placement after the throughput changes
================================================

This run takes commit a951f96 through synthesis, floorplan, scan swap, global placement, stitching and detailed
placement, and times the placed design in every mode at the slow corner with ideal clocks and estimated wires. It
decides that the RTL meets its placement timing target and that the outline follows the netlist.

1 Result
========

The figures are listed below.

============================  ============================================  =================
Figure                        Value                                         Target
============================  ============================================  =================
Cells after synthesis         82,510 (20,990 registers)                     about 50,000
Standard-cell area            13,601 um2 synthesized, 17,401 um2 planned    none
Core                          280.9 x 187.4 um less a 140.5 x 93.7 um       3:2, less its
                              north-east quarter                            north-east quarter
Utilization                   50.0% of 39,477 um2 after placement           53% with the tree
                                                                            and repair
Scan                          35 chains of 597 or 598 clk flops, one of     at most 600
                              91 hclk flops
Setup, func and mbist         -25.7 ps (2.8% of 909 ps)                     within 5%
Setup, shift                  +219.0 ps                                     within 5%
Hold, every mode              +6.5 ps                                       positive
Floorplan and scan check      0 faults                                      0
============================  ============================================  =================

The picture shows the placed block (``place.png`` in this folder). The holding-buffer macros face each other in pairs
along the north side of the south leg, with subchannel A's in the west half and B's in the east half, and the two map
macros sit in the north-west block.

2 Worst paths
=============

The three worst setup paths in func all start at the intake's copy of the request's pair key, which is compared with
the 32 pair entries of each subchannel. The compare result then selects the head request's tag and the
``fe_req_ready`` register.

==========================================  ==============================================  ========
Start                                       End                                             Slack
==========================================  ==============================================  ========
``u_tracker.u_intake.req_cam_key[66]``      ``u_tracker.u_intake.head_tag_q[3]``            -25.7 ps
``u_tracker.u_intake.req_cam_key[66]``      ``u_tracker.u_intake.head_tag_q[4]``            -25.5 ps
``u_tracker.u_intake.req_cam_key[66]``      ``u_tracker.u_intake.fe_req_ready``             -22.4 ps
==========================================  ==============================================  ========

The key bit fans out to 39 loads through two buffers before the first compare gate (182 ps), and the compare, the
entry pick and the ready logic take another 610 ps.

3 Before and after
==================

An earlier placement of commit b6ce3b6 (with the reset synchronizers' kit-cell bypass of commit 4ed3a3e) missed func
by 102 ps on the path from ``dpb_rd_valid`` through the skid's occupancy adder into its ``ready`` register, and shift
by 4.3 ns. The reset ports were then timed with a 50% input delay, and in shift the scan bypass takes them to
registers of both clocks, where the crossing bound of 909 ps counted that delay. The ports are now asynchronous
inputs with a zero delay on their own clocks, bounded to 909 ps (commit cf87aee). After the skid changes of commit a951f96 the
skid's ready path is no longer among the worst paths.

=========================  ============  ============
Figure                     b6ce3b6       a951f96
=========================  ============  ============
Setup, func                -102.0 ps     -25.7 ps
Setup, shift               -4,266.8 ps   +219.0 ps
Hold                       +7.4 ps       +6.5 ps
=========================  ============  ============

4 Not checked
=============

Clock trees, routing, parasitics and the fast corner were not run. The remaining -25.7 ps lies inside the 5% that the
tree and repair are expected to cover; it is the first path to shorten if timing repair after the tree cannot.
