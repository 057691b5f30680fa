==========================================
Run 03: clock trees and global routing
==========================================

This run takes the placed design of commit a951f96 (run 02, with the flow of commit aaa99b7) through the clock trees,
timing repair and global routing, with the stages of commit 26e0717. Setup is timed at the slow corner (SS) and hold
at the fast corner (FF), with propagated clocks and estimated wires. It decides that the tree and the router keep
func and mbist inside the period, and it found the shift miss that commit 510a0c3 corrects.

1 Result
========

Worst slacks, in ps, are listed below.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Placed, ideal clocks (run 02)      -25.7 / +6.5    -25.7 / +6.5    +219.0 / +6.5
After the trees and repair         +14.0 / +10.0   +19.6 / +10.0   -418.2 / +10.0
After global routing               +10.8 / +10.0   +10.8 / +10.0   -433.3 / +10.0
After global routing, 510a0c3      +10.8 / +10.0   not re-run      +65.7 / +10.0
=================================  ==============  ==============  ==============

Each cell gives setup / hold. The other figures are listed below.

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
clk insertion delay (SS)        458 to 479 ps at the registers, 20.8 ps builder skew,
                                SRAM clock pins up to 560 ps
hclk insertion delay (SS)       94.5 to 95.6 ps, 1.1 ps skew
Tree cells                      2,296 buffers, and a gate and buffer at each SRAM clock pin
Standard cells                  95,794 placed, 106,412 after the trees (9,322 hold
                                buffers), 108,050 after routing (10,966 hold buffers)
Global routing overflow         1 track, at the corner of hold A bank 1
Run time, 4 threads             1 min 54 s (trees), 1 min 24 s (global routing)
==============================  ==========================================================

The picture ``groute.png`` in this folder shows the block after global routing.

2 Causes and fixes
==================

The integrated clock gates could not drive the SRAM clock pins (about 380 ps of slew), and hold at the macros failed
by 121 ps. Each macro's gate now sits beside its clock pin with a buffer after it.

Routing first overflowed by 85 tracks at the SRAM pin edges. Lower capacity cuts on M2, M3, M4 and M6 brought it to 1
track, which the macro corner and its keep-out clip.

Shift failed on the path from ``rst_n`` through the scan bypass into the map SRAMs' address pins. The reset ports'
zero input delay counted from the mean clock arrival, 470 to 520 ps after the edge, and no repair runs in shift. The
ports hold no port budget, since their own 909 ps bound covers every path, so commit 510a0c3 counts their delay from
the ideal edge. Shift then meets with 65.7 ps.

3 Open
======

About 3,900 of the 10,966 hold buffers end at scan inputs. Stitching the chains again by clock-tree leaf after the
tree should remove most of them. The last track of overflow is accepted by the stage's setting (1 track); detailed
routing has not been run, so whether it routes clean is not known. Signals route on M2 to M7, with M1 left to the
cell pins and rails. The netlists after the trees and after routing were not proved equal to the RTL.
