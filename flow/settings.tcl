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
# two halos, above the 14 um below which rows beside a macro get no tap.
set macro_halo       {2.5 1.08}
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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_pin        VDD
set ground_pin       VSS
set rail_width       0.018
set mesh_low         {M5 0.12 5.4 M6 0.288 5.4}
set mesh_high        {M8 1.6 25.0 M9 1.6 25.0}

# M6 and M8 both run across, so M7 straps join them. Without these the
# two meshes met only where an M6 strap lay under an M8 strap, and the
# drop reached 20% of the supply.
set mesh_join        {M7 0.544 10.8}
set macro_strap      {M5 0.12 2.0}
set cut_pitch_m6_m8  {0.34 0.08}
set cut_pitch_m6_m7  {0.34 0.08}
set cut_pitch_m8_m9  0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The last chain takes the hclk registers, the others the clk registers
set scan_chains      36
set scan_hclk_chains {35}
set scan_max_length  600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set place_density    0.62
set port_buffer      BUFx4_ASAP7_75t_R
set seed             1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Slow corner for setup and fast corner for hold, each by its process
set tree_corners     {slow SS fast FF}
set clock_wire_layer M5

# Skew bound of the tree builder and hold slack kept at repair, in ps; the
# reach in um of a root gate's enable register
set clock_max_skew   40
set hold_margin      10
set enable_reach     5.0
set sram_clock_cell  BUFx6f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Clock wires above the pins' layers, as the tree's estimate on M5 assumes
set clock_layers     M4-M7
set layer_adjustment {M2 0.2 M3 0.2 M4 0.05 M5 0.2 M6 0.0 M7 0.1}
set route_iterations 100

# Overflow in tracks past the adjusted capacity that the step accepts. The
# router leaves one to three gcell edges on M2 in the south leg one track
# over the share that the adjustment leaves, each with free tracks, and the
# detailed router is the judge there.
set route_overflow   3

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

# Each call of the router ends once its count of markers no longer falls
set route_end_iterations 64
set route_time_limit 1800
set route_calls      4

# Setup slack that the ECO on the routed design aims for, in ps
set eco_setup_margin 5
# Fill of each Vt, since the filler takes the implant of its neighbours
set fill_cells       [concat {*}[lmap flavour $flavours {
                       list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
