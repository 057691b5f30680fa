==============================
Tickseed-VLS Integration Notes
==============================

1 Block
=======

``vls`` is a flat hard block, one for each DDR5 channel, placed between the channel's front end, its command scheduler and the data paths of subchannels A and B. Its core is a 3:2 rectangle without the north-east quarter, and the scheduler is placed in that notch. The ports and registers are specified in Tickseed-VLS Interface and Registers, and the design in Tickseed-VLS Specification. These notes list what the chip must provide and what it receives.

2 Clocks and resets
===================

The block needs the clocks and resets below.

=============  ==========================================================================================
Port           Requirement
=============  ==========================================================================================
``clk``        core clock, 909 ps (1.1 GHz) in functional use and memory BIST, 10 ns in scan shift
``hclk``       fabric clock, 2.5 ns (400 MHz) and asynchronous to ``clk``, 10 ns in scan shift
``rst_n``      core reset, active low
``hresetn``    fabric reset, active low
``scan_mode``  0 in functional use, 1 in scan test (bypasses the reset synchronizers)
``scan_en``    0 in functional use, 1 to shift the scan chains
=============  ==========================================================================================

Both resets may be asserted and released at any time, because each is synchronized to its own clock on assertion and on release. Each clock must keep toggling for at least four of its cycles while its reset is asserted. At power-up both resets must be asserted for at least four ``hclk`` cycles, and ``rst_n`` must be released no earlier than ``hresetn``. The overlap clears ``map_valid`` so that the map is walked to UNPAIRED. The scheduler and the data paths must take the same ``rst_n`` as the block, so that credits and outstanding tags restart together on both sides. ``hreadyout`` stays low during a fabric reset and for three ``hclk`` cycles after ``hresetn`` rises, so an AHB-Lite transfer started then waits, and one taken in that time from a bus whose ``hready`` comes from another slave is served once the reset ends. What a reset of one domain alone does is given in section 5 of Tickseed-VLS Interface and Registers.

3 Neighbours
============

The front end, the scheduler and the data paths must keep the rules listed below. Sections 2.2 to 2.4 of Tickseed-VLS Interface and Registers give them in full.

==========  ============================================================================================
Neighbour   Obligations
==========  ============================================================================================
Front end   Keeps valid and the payload stable until the transfer. Has at most one request outstanding
            for each tag, and reuses a tag only from the cycle after its response transfer. Accepts
            responses out of order, except that responses to one line pair come in arrival order.
Scheduler   Takes up to 16 commands for each subchannel after ``rst_n`` before it returns a credit,
            returns at most one credit in a cycle and never more than it has taken. Returns a read's
            credit no earlier than it performs the read. Reports every write command exactly once on
            ``wdone`` with its tag, once a later read of the same address returns the new data, and at
            most one write in a cycle, since ``wdone`` has no ready. May perform commands in any order.
Data path   Returns the two beats of a read burst in order, beat 0 first with ``rd_last`` on beat 1,
            each with the tag of its read command, and never interleaves two bursts on one port. Holds
            every burst that the scheduler has performed while ``rd_ready`` is low. Raises ``rd_err``
            only for ``raw = 0`` bursts that its own code cannot correct. Passes all 320 bits untouched
            for ``raw = 1`` in both directions. Matches write beats to their command by tag. The block
            sends each subchannel's write beats in command order, with or after the command itself.
==========  ============================================================================================

4 Firmware sequences
====================

4.1 Programming the map
-----------------------

1. After ``rst_n`` is released, poll ``CORE_RESET`` until it reads 0, since a core-register access ends with ERROR until then. Then wait until ``STATUS.WALK_BUSY`` is 0.
2. For each region to pair, write its index to ``MAP_INDEX`` and its entry to ``MAP_DATA`` (state PAIRED, the buddy bank, the marked device). Program both regions of a pair alike, each naming the other's bank. The block makes the parity.
3. Set ``CTRL.MAP_VALID``, so that a later reset of one domain keeps the map.

A region that already holds data, or that has traffic, must not be switched between UNPAIRED and PAIRED. It is converted as in 4.2.

4.2 Converting a region
-----------------------

1. Write both regions of the pair as CONVERTING with the buddy bank, the marked device and boundary 0. Requests are still passed through, which makes this step safe with traffic.
2. Write the last row to convert into ``CONV_LAST`` (16383 for the whole region, after which both entries become PAIRED).
3. Write ``CONV_CTRL`` with bit 0 set, the subchannel in bit 1 and either region's index in bits [9:2].
4. Poll ``CONV_STATUS`` until BUSY is 0. The start has cleared DONE and ERROR, so both report on this run. DONE reports success. ERROR reports either entries that are not a sound CONVERTING pair, at once, or a burst that the data path flagged, whose line ``ERR_LOG_ADDR`` and ``ERR_LOG_INFO`` (kind 3) name.

While a row converts, a new request of the subchannel waits at the block's intake, and so do the requests behind it of either subchannel, because the intake serves requests in arrival order. After a core reset, or a stop on a flagged burst, write ``CONV_CTRL`` again once ``CONV_STATUS.BUSY`` is 0. A core reset clears ``CONV_LAST``, so after one write ``CONV_LAST`` again before ``CONV_CTRL``, or the start ends at once with DONE. The conversion resumes at the window in the entries, also inside a row (section 7.7 of Tickseed-VLS Specification). Firmware should avoid resetting the core while ``CONV_STATUS.BUSY`` is 1.

4.3 Memory BIST
---------------

1. Set ``CTRL.OFFLINE``, which holds ``fe_req_ready`` low, and wait until ``STATUS.IDLE`` is 1 and ``STATUS.WALK_BUSY`` and ``STATUS.CONV_BUSY`` are 0.
2. Write ``BIST_CTRL`` with bit 0 set. If ``BIST_STATUS.REFUSED`` is set, the block was not offline and idle. An accepted start clears ``map_valid``.
3. Poll ``BIST_STATUS`` until DONE is 1. PASS reports that all 12 macros passed, and ``BIST_FAIL`` names each failing macro. A ``MAP_DATA`` access made during the run waits until the run ends.
4. The run ends with the map walked to UNPAIRED and ``map_valid`` cleared. Program the map again (4.1) and clear ``CTRL.OFFLINE``.

4.4 Errors
----------

``ERR_CORRECTED``, ``ERR_UNCORR``, ``ERR_STRAY`` and ``ERR_PARITY`` are 32-bit counters of events and stop at their largest value. A write clears a counter. ``ERR_LOG_ADDR`` and ``ERR_LOG_INFO`` hold the last error. For a stray beat and for an uncorrectable pass-through read, ``ERR_LOG_ADDR`` holds only the subchannel (bit 29). ``CTRL.PARITY_INVERT`` makes ``MAP_DATA`` writes carry bad parity, which tests the MAP_ERROR path.

5 Physical integration
======================

The block's LEF gives the outline, the pins and the blockages. The core is 280.908 x 187.380 um with a notch of 140.454 x 93.690 um, derived in section 15.1 of Tickseed-VLS Specification. The outline follows the netlist until RTL freeze and is frozen then. The pins lie on the edges listed below.

============================  ================================================  ========
Edge                          Ports, south to north or west to east             Layers
============================  ================================================  ========
West                          front-end response and request with the scan      M4, M6
                              ports of chains 0 to 34 among them, then clocks,
                              resets, ``scan_en``, ``scan_mode``, chain 35's
                              scan ports and AHB-Lite
Notch, vertical inner edge    ``sch_a_*``                                       M4, M6
Notch, horizontal inner edge  ``sch_b_*``                                       M5, M7
South, west half              ``dpa_*``                                         M5, M7
South, east half              ``dpb_*``                                         M5, M7
============================  ================================================  ========

Chip wiring must not cross the block below M8, because its signals use M1 to M7. M8 and M9 carry the block's power mesh, which the chip's bumps feed directly. The M9 straps run north to south and are 1.9 um wide, VSS at x = 9.285 + 12.5 i um and VDD at x = 15.535 + 12.5 i um.

The block takes its supply from one bump array at a 50 um pitch, with VDD and VSS alternating in both directions, so that adjacent bumps are 50 um apart and of opposite rails. Its offset from the block's origin is fixed as the following table gives, and the chip's bump array must keep it. Each 16 um pad lies midway between a VSS and a VDD strap, 3.125 um from each, and meets the strap of its own rail over 14.4 um. The array places 18 bumps over the L, 9 of each rail.

=========================  ====================================================================
Item                       Value
=========================  ====================================================================
Pitch                      50 um in x and y
Pad                        16 um square
First bump (VDD)           centre at (12.41, 25.00) um from the block's origin
Rail of bump (i, j)        VDD where i + j is even, VSS where it is odd (i east, j north)
Bumps over the block       rows y = 25 and 75 um at x = 12.41 + 50 i um, i = 0 to 5, and
                           rows y = 125 and 175 um at i = 0 to 2 (west leg)
Feed of a VDD bump         the VDD strap 3.125 um east of its centre
Feed of a VSS bump         the VSS strap 3.125 um west of its centre
=========================  ====================================================================

``scripts/bump_array.py`` derives the bumps from the array in ``flow/settings.tcl`` and the layout's straps, and fails where a pad does not lie over exactly one strap of its rail. It writes the sign-off configuration's feed points, and the project's IR script takes the same bumps.

The requirement allows a static drop of 3% per rail at 1.25 times full-load power, which is 2.4% at full-load power. The block's own drop ``D_block``, from the M9 feed points under the bumps to its cells, is measured by the sign-off IR run and stands in the run table in ``runs/``. The levels above (bumps, package and any chip wiring up to the feed points) may then drop at most

::

    2.4% - D_block          at full-load power
    3% - 1.25 * D_block     at 1.25 times full-load power

Both figures are estimates, because the block's power rests on assumed SRAM figures (1.5 mW enabled and 0.1 mW disabled for each macro).

6 Port timing
=============

Each interface's budget is a share of its clock's period, counted from the mean clock arrival at the block's registers, and section 15.3 of Tickseed-VLS Specification derives the split. The chip's logic outside the block may take the external delay below, and the block keeps the rest, which includes the 25 ps setup uncertainty.

=========================  ================  ==================  ================
Interface                  Clock             Outside the block   Inside the block
=========================  ================  ==================  ================
Scheduler                  ``clk``, 909 ps   318.15 ps (35%)     590.85 ps
Data path                  ``clk``, 909 ps   409.05 ps (45%)     499.95 ps
Front end                  ``clk``, 909 ps   454.50 ps (50%)     454.50 ps
``scan_en``,               ``clk``, 909 ps   454.50 ps (50%)     454.50 ps
``scan_mode``, chains 0
to 34
AHB-Lite                   ``hclk``, 2.5 ns  1,250 ps (50%)      1,250 ps
Chain 35                   ``hclk``, 2.5 ns  1,250 ps (50%)      1,250 ps
``rst_n``, ``hresetn``     asynchronous      none                909 ps, no hold
                                                                 check
Every other port, in       10 ns             5,000 ps (50%)      5,000 ps
shift
=========================  ================  ==================  ================

The reset ports take no share, because the block synchronizes them (section 2). Inside the block every path from either of them is bounded to 909 ps, ignoring clock latency, in every mode, including the scan bypass in shift. The minimum external delay is 0 at every port. The chip's clock tree must be balanced to the block's port registers, whose mean arrival after the ``clk`` pin is the insertion delay that section 9 gives and the port budgets count from. The Liberty views carry the earliest and the latest arrival at any register of the block instead (``min_clock_tree_path`` and ``max_clock_tree_path``, 402.5 and 557.9 ps for ``clk`` at SS in run 14), which bound the tree but are not the figure to balance to. Any skew between the chip's tree and the port registers' mean comes out of these budgets. The Liberty views leave out the drivers and loads that the block's constraints assume at its ports (BUFx4_ASAP7_75t_R and 5 fF), so the chip's own drivers and loads time the boundary.

7 Hand-off
==========

``make handoff`` builds the views below from the routed layout into ``build/handoff/`` (``HANDOFF_DIR`` names another folder) and reads them back with ``scripts/check_handoff.py``. The timing views come from the final DEF and the final stage's second extraction, timed in OpenROAD: the extraction and the timer that sign-off runs. Each view is made as the following table shows.

=======  ============================================  ==========================================================
View     File                                          How it is made
=======  ============================================  ==========================================================
GDS      ``vls.gds``                                   copy of the streamed layout that sign-off reads, equal to
                                                       it by SHA-256
LEF      ``vls.lef``                                   the router's abstract, with pins and layers as routed and
                                                       the obstruction of every layer redrawn as the L-shaped die
                                                       outline, so the notch stays free for the scheduler
Liberty  ``lib/vls_SS.lib``, ``lib/vls_FF.lib``,       OpenROAD's extracted timing model in mission mode on the
         ``lib/vls_TT.lib``                            final extraction, one session for each corner, with the
                                                       cell's leakage from a power report that reads the SRAM
                                                       power views
Netlist  ``vls.v``, ``vls_pg.v``                       the routed netlist without and with supply connections,
                                                       taps and fillers left out, decap cells kept only in the
                                                       one with supplies, since they hold devices
SPEF     ``vls_SS.spef``, ``vls_FF.spef``,             the final stage's second extraction (OpenROAD, from the
         ``vls_TT.spef``                               DEF), one file for each corner that sign-off times
SDC      ``sdc/vls_func.sdc``, ``sdc/vls_mbist.sdc``,  each mode's constraints run once in OpenROAD on the
         ``sdc/vls_shift.sdc``                         routed layout with SS, FF and TT loaded, and every
                                                       constraint written as it was evaluated
=======  ============================================  ==========================================================

Each timing model is written in a session that loads only its own corner, because with several corners loaded the model writer gives the fast view the slow corner's clock-to-output, which hides hold misses at the chip. The model's session reads the mission-mode SDC without its ``set_driving_cell`` line, since the model writer adds the driver's delay to every arc, the clock port's too. The models keep the block's derates (5% on cells and wires, 10% on the SRAMs), so a chip that derates every cell should leave ``vls`` out. Their ``cell_leakage_power`` counts each SRAM at the assumed 0.1 mW, and a comment at the head of each file marks it as an estimate.

The SDC files hold only constraint commands and object queries, with times in ps and loads in fF, and a chip can read them without this repository. Variables, loops and the port-budget helper are resolved. Port delays count from the register clock pin named by ``-reference_pin``, which the helper picked as the one nearest the mean clock arrival at all three corners. The drivers and loads of section 6 stay in these files.

The PDK's extraction rules hold one model, so the three SPEF files are the same extraction. It is OpenROAD's extraction of the final DEF (``flow/extract.tcl``), which the final stage's timing reads, and the read-back check holds each file equal to sign-off's extraction of the same corner, line for line but for the ``*DATE`` line. The layout tool's own extraction, on which the flow's ECO repairs, reads 8% more net capacitance in total and is not handed over.

The read-back check also times each model as a top would (``flow/handoff_agree.tcl``): the model in a wrapper with the block's ports, under ``sdc/vls_func.sdc`` with its drivers and loads, each port budget counted from the clock arrival, in the routed block, at the register that sign-off counted that clock's budgets from at that corner. It compares the worst slack at ten named ports with sign-off's, setup at SS and hold at FF. On the layout of run 14 (commit ``8dbd113``), against that run's whole sign-off run on the same DEF, the model reads as follows (difference = model minus sign-off).

=====================  ======  ============================  ============================
Port                   Clock   Setup at SS (ps)              Hold at FF (ps)
=====================  ======  ============================  ============================
``fe_req_addr[18]``    clk     131.1 against 142.0, -10.9    43.2 against 25.4, +17.8
``dpa_rd_data[0]``     clk     167.4 against 143.3, +24.2    58.9 against 39.6, +19.4
``dpb_rd_valid``       clk     91.4 against 65.4, +26.1      43.8 against 27.2, +16.6
``hwdata[0]``          hclk    1073.9 against 1065.0, +8.9   34.3 against 27.4, +6.9
``hwdata[16]``         hclk    1078.5 against 1069.9, +8.6   28.9 against 21.9, +7.0
``fe_rsp_data[0]``     clk     156.2 against 174.3, -18.2    76.7 against 88.1, -11.4
``sch_a_cmd_valid``    clk     313.9 against 333.1, -19.2    64.6 against 76.4, -11.7
``dpb_wr_data[5]``     clk     206.9 against 224.7, -17.8    89.1 against 98.4, -9.3
``hrdata[0]``          hclk    1053.4 against 1051.6, +1.8   58.8 against 59.8, -1.1
``hreadyout``          hclk    1042.9 against 1040.7, +2.2   65.2 against 65.7, -0.4
=====================  ======  ============================  ============================

The views do not agree within a few ps, and the check fails on every ``clk`` port and on the setup and hold of both ``hclk`` inputs (limit 5 ps); ``make handoff`` ends on that miss once the views are built and the fault cases have run. The differences fit a model that holds one clock arrival for each register, for launch and capture alike, and no register for the budgets to count from. Sign-off captures an input's data with the early clock arrival for setup and the late one for hold, and removes the clock-path pessimism that a port register shares with the register that the budget counts from. So the model reads ``clk`` inputs up to 26 ps better than sign-off at setup and 19 ps at hold, and ``clk`` outputs up to 19 and 12 ps worse. One ``clk`` input, ``fe_req_addr[18]``, reads 11 ps worse at setup on this layout. Setting the clock paths' derates to 1.0 in the model's session gave the same model to the hundredth of a ps, and the model writer takes no early or late choice. Until a view with early and late arcs exists, a top should take 30 ps of setup margin (SS) and 20 ps of hold margin (FF) off each path into a ``clk`` input of the block, and 10 ps and 8 ps into an ``hclk`` input. The outputs' figures lie on the safe side.

The timing, the power at the three loads (``full_load``, ``partial_load``, ``idle``), the IR results and the BIST simulation on the final netlist stand in the run table, with their sign-off reports. Power and IR figures are marked as estimates there.

8 Test
======

The 36 scan chains shift at 100 MHz with ``scan_mode`` and ``scan_en`` high, with one clock domain per chain and at most 600 flops per chain. Chains 0 to 34 hold the ``clk`` flops (599 or 600 each) and chain 35 the 91 ``hclk`` flops. The chains invert, because the scan cells have only a QN output. Each ``scan_out`` is the last flop of its chain in every mode. In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives ``rst_n`` and ``hresetn`` directly. The memory BIST is started over AHB-Lite as in 4.3.

9 Measured figures
==================

The figures below come from run 14 (commit ``8dbd113``): the sign-off run's timing facts and the project's own checks on the routed block. The clock insertion is the mean arrival after the clock pin at the registers of the port paths, with the spread among them, as ``make port-skew`` measures it.

=====================================  ===========================  ===========================
Figure                                 Slow corner (SS)             Fast corner (FF)
=====================================  ===========================  ===========================
``clk`` insertion, port registers      517.8 ps, spread 45.6 ps     249.2 ps, spread 21.5 ps
``hclk`` insertion, port registers     120.9 ps, spread 5.0 ps      54.4 ps, spread 3.0 ps
Worst setup slack, every mode          +20.1 ps (func and mbist)    \-
Worst hold slack, every mode           \-                           +9.4 ps
=====================================  ===========================  ===========================

Standard-cell power at the three loads of the bench, at the typical corner, is listed below. The SRAMs add 15.9 mW at full load at the assumed figures. All power and IR figures are estimates.

================  ===============  ==================
Load              Cells (mW)       Share of full load
================  ===============  ==================
``full_load``     45.20            100%
``partial_load``  34.14            75.5% (limit 35%)
``idle``          2.72             6.0% (limit 15%)
================  ===============  ==================

The static IR drop of each rail is listed below, with the bump array of section 5.

===========================================  ========  ========  =======
Figure                                       VDD       VSS       Limit
===========================================  ========  ========  =======
At full load (sign-off)                      2.01%     2.05%     2.4%
At 1.25 times, SRAMs at 1.5 and 0.1 mW        2.46%     2.29%     3%
===========================================  ========  ========  =======

10 Open items
=============

The items that stand open, each with its figure, are listed in the README and in ``signoff/pending``. Those that concern a chip are the following.

- The timing models read ``clk`` inputs up to 26 ps (setup, SS) and 19 ps (hold, FF) better than sign-off, ``hclk`` inputs up to 9 and 7 ps better, and ``clk`` outputs up to 19 and 12 ps worse (section 7). A chip takes 30 ps of setup and 20 ps of hold off each path into a ``clk`` input of the block, and 10 and 8 ps into an ``hclk`` input.
- Partial-load power is 75.5% of full load against 35%. The chip's power budget for a channel at full request rate with few paired lines should take the measured figure.
- The block expects the neighbour rule of section 5 of Tickseed-VLS Interface and Registers for commands sent around ``rst_n``.
- After a core reset with ``map_valid`` at 1, ``fe_req_ready`` stays low for the 256-cycle scan of the region map and, if a conversion window was pending or a paired write was held, until its write-back ends (section 5 of Tickseed-VLS Interface and Registers).
