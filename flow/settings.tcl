# ============================================================================
# settings.tcl : layout settings of the vls block, by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design           vls
set site             asap7sc7p5t
set flavours         {R L SL}
set macro_cells      {fakeram7_256x32 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is a 3:2 rectangle, W = 1.5 H, without its north-east quarter, so
# the L covers 0.75 W H = 1.125 H^2, and at 53% utilization
#   H = sqrt((cells + macros) / 0.53 / 1.125)
# The plan's 6,900 um2 of cells after scan, tree and repair and 3,511 um2 of
# macros (2 x 351.1 + 10 x 280.9) give 19,640 um2, H = 132.1 um and
# W = 198.2 um, which is the first outline of 198 x 132 um with a 99 x 66 um
# notch. The floorplan takes the cells from the netlist that it reads: the
# synthesized area, 0.073 um2 more for each flop swapped to SDFHx1, and 15%
# for port buffers, repair and the tree. It rounds H to whole rows and W to
# whole sites.
set utilization      0.53
set swap_area        0.0729
set later_growth     0.15
set aspect           1.5
set notch_share      0.5
set core_margin      2.16
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# The outline, in rows and sites of the full height and width, frozen with
# the RTL at the figures that the netlist gave (280.908 x 187.380 um)
set core_rows        694
set core_sites       5202

# Cells, taps and macros over the L-shaped core once placed, before the tree
# and hold repair add about 9% of cell area (3 points)
set placed_band      {0.47 0.53}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Keep-out beside and above the macros, and the channel that faces their pins.
# The 2.5 um beside a macro leave the router room to take the 212 pins of a
# regfile off its edge. A channel of 20 um leaves 15 um of rows between the
# two halos, above the 14 um below which rows beside a macro get no tap. The
# eight rows above and below keep cells out of the corners where the pin
# edge's routes turn, which global routing left a track over.
set macro_halo       {2.5 2.16}
set macro_channel    20.0
set macro_back_gap   0.54
set row_min_beside   14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Layers of the west and notch-vertical edges, and of the south and
# notch-horizontal edges
set pin_layers_west  {M4 M6}
set pin_layers_south {M5 M7}
set pin_corner_gap   2.0
set pin_depth        0.2

# Pins on the notch edges, at the layers' second legal width (width tables)
set notch_pin_widths {M4 0.12 M5 0.12 M6 0.16 M7 0.16}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_pin        VDD
set ground_pin       VSS
set rail_width       0.018
set mesh_low         {M5 0.12 5.4 M6 0.288 5.4}

# Outside the holding-buffer rows each rail meets every second M5 strap of
# its net through a via stack, so one every 10.8 um
set rail_tap_step    2

# M8 and M9 just under the deck's widest strap of 2 um, two of each rail in
# each 25 um. With one 1.6 um strap a rail every 25 um, the bump array, with
# half as many bumps a rail as before, left VSS 3.5% and VDD 2.5% down at
# full load against 2.4%, most of it along the thin straps out from a bump.
set mesh_high        {M8 1.9 12.5 M9 1.9 12.5}

# M6 and M8 both run across, so M7 straps join them. Without these the
# two meshes met only where an M6 strap lay under an M8 strap, and the
# drop reached 20% of the supply.
set mesh_join        {M7 0.544 10.8}
set macro_strap      {M5 0.12 2.0}

set cut_pitch_m6_m8  {0.34 0.08}
set cut_pitch_m6_m7  {0.34 0.08}
set cut_pitch_m8_m9  0.114

# One bump array over the block at a 50 um pitch, VDD and VSS alternating in
# both directions, given as pitch, pad and the first (VDD) bump's centre.
# Each 16 um pad lies midway between an M9 strap of each rail, a quarter of
# the strap pitch from both, so every bump lands on its own rail.
set bump_array       {50.0 16.0 12.41 25.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The last chain takes the hclk registers, the others the clk registers
set scan_chains      36
set scan_hclk_chains {35}
set scan_max_length  600

# Share of the slew limit, in percent, that the scan_en and scan_mode trees
# keep in hand. They are built under no case analysis, after the functional
# repair, and a routed tree read 0.2% over the limit without it.
set scan_slew_margin 3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
# Target density of global placement. At 0.62 the dense centre of the south
# leg left global routes one track over on M2 and M4 in six gcells, and at
# 0.57 none on the frozen RTL. The conversion-restart RTL left three at 0.57,
# at the macros' pin corners and in the south leg, and one at 0.53 with the
# wider halo.
set place_density    0.53

# Cells thinned out in front of each holding buffer's pin corner during
# global placement: width beyond the keep-out, depth below it and height up
# the pin edge in um, and the highest density in percent. An inner bank's
# read data took 14 of the 18 routes on the gcell edge below its corner.
set corner_blockage  {5.0 5.0 10.0 30}

set port_buffer      BUFx4_ASAP7_75t_R
set port_delay_cell  HB4xp67_ASAP7_75t_R

# Longest unbuffered net, in um. A holding buffer's read data reached the
# encode logic beside the other buffer 175 um away on one net, 60 fF, which
# detailed routing made 64 ps late at the slow corner and the ECO left alone.
set max_wire_length  100
set seed             1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Slow corner for setup and fast corner for hold, each by its process
set tree_corners     {slow SS fast FF}
set clock_wire_layer M5

# Skew bound of the tree builder and hold slack kept at repair, in ps; the
# reach in um of a root gate's enable register. The constraints already hold
# 8 ps of hold uncertainty, and the flow's hold figure at the fast corner came
# within 1 ps of sign-off's (run 04), so repair keeps 4 ps on top; at 10 ps it
# padded some 2,000 ends that met hold.
set clock_max_skew   40
set hold_margin      4
set enable_reach     5.0
set sram_clock_cell  BUFx6f_ASAP7_75t_R

# The kit's delay cells, which the platform's pattern for weak cells bars,
# are freed for hold repair alone: one stands for two or three buffers
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Clock wires above the pins' layers, as the tree's estimate on M5 assumes
set clock_layers     M4-M7
# Capacity held back on each layer for the detailed router's pin access.
# M2 keeps 15%: at 20% the router left one to three gcell edges on M2 one
# track over the held-back share, in pin-dense rows with real tracks free,
# while M2 as a whole ran at 30% of its capacity. At 10% global routing put
# more on M2 beside the westmost macro, where the detailed router kept 30
# markers after four calls.
set layer_adjustment {M2 0.15 M3 0.2 M4 0.05 M5 0.2 M6 0.0 M7 0.1}
set route_iterations 100

# Overflow in tracks that the step accepts. The last single tracks sat on an
# inner bank's pin column and beside the M5 straps' via stacks (run 10); with
# the pin corners thinned and the stacks kept to the holding-buffer rows the
# closing layout has none, and the step now accepts none.
set route_overflow   0

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

# Each call of the router ends once its count of markers no longer falls
set route_end_iterations 64
set route_time_limit 1800
set route_calls      4

# Resistance of one cut of each via layer in ohms, for extraction
set via_resistance   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Setup slack that the ECO on the routed design aims for, in ps
set eco_setup_margin 5
# Clock buffer that the ECO puts before an input capture clocked early
set capture_skew_cell BUFx2_ASAP7_75t_R
# Fill of each Vt, since the filler takes the implant of its neighbours. The
# decap cells come first, widest first: with the two fillers alone the block
# had 600,065 of them, which the sign-off timing reads as instances too.
set fill_cells       [concat {*}[lmap flavour $flavours {
                       lmap width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                         string cat $width _ASAP7_75t_ $flavour } }]]
