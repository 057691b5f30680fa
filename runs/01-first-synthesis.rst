=====================================
Run 01: first synthesis at LANES = 4
=====================================

The first synthesis of the complete RTL (commit c1bbf21) sets the block's size and the lane count. It ran at the
slow corner with the functional constraints, in RVT, LVT and SLVT.

1 Result
========

The main figures are listed below.

===========================  =================  ==========================
Figure                       Value              Plan
===========================  =================  ==========================
Cells                        79,250             about 50,000
Registers                    20,640             not stated
Standard-cell area           13,185 um2         6,900 um2 after scan,
                                                tree and repair
Macro area                   3,511 um2          3,511 um2
SLVT share                   4.5%               at most 28%
Estimated worst setup slack  -112 ps            0
===========================  =================  ==========================

By the synthesis estimate's own count, the four decoder lanes hold 24% of the gates, their syndrome networks 11%, the
response line queue (4,096 register bits) 11% and the four encoder lanes 9%. The worst path ran from the intake
queue's head pointer through a fan-out of 26 into the entry-table update of subchannel A.

2 Decisions
===========

``LANES`` stays 4. The lane feed gives lane k codeword k of each beat, so 3, 5 or 6 lanes need codewords packed
across pairs, which is not built. Three lanes would save roughly a quarter of the lane cells (about 8,000) and put the
line out in cycle 12 with no margin, and 5 or 6 lanes add cells and change neither bench figure. No lane count comes
near 50,000 cells, so the plan's figure misstates this design's size, and the outline follows the netlist instead.

The scan plan moves from 24 to 36 chains, since 20,640 flops exceed 24 chains of 600.

The intake path was pipelined in commit b6ce3b6, which brought the estimate to +25 ps on the tracker's own paths.
