# ============================================================================
# floorplan.tcl : L-shaped outline, macros, taps, power, pins and scan swap
# ============================================================================

# Build folder, and copies of the settings and constraints for the flow's
# own fault tests
set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set settings  $flow_dir/settings.tcl
set sdc       $flow_dir/../constraints/vls_func.sdc
if {[info exists ::env(VLS_SETTINGS)]} {
  set settings $::env(VLS_SETTINGS)
}
if {[info exists ::env(VLS_SDC)]} {
  set sdc $::env(VLS_SDC)
}
source $settings
source $flow_dir/kit.tcl

file mkdir $build_dir/reports

set netlist $build_dir/synth/synth.v
if {[info exists ::env(VLS_NETLIST)]} {
  set netlist $::env(VLS_NETLIST)
}
read_verilog $netlist
link_design $design
source $flow_dir/checks.tcl
read_constraints $sdc

# Scan inputs of the swapped flops stay open until the stitching, so the
# constraints are checked on the netlist as read, before any layout work
check_constraints

source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the netlist, as summed in the settings
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF?QN* [$master getName]]} {
    incr flops
  }
}
set planned_cells [expr {($cell_area + $flops * $swap_area) * (1.0 + $later_growth)}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / (1.0 - $notch_share * $notch_share) / $aspect)}]

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height  [expr {double([$site_master getHeight]) / $dbu}]
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
if {$core_rows eq ""} {
  set core_rows  [expr {int(round($height / $row_height))}]
  set core_sites [expr {int(round($aspect * $height / $site_width))}]
}
set notch_rows  [expr {int(round($core_rows * $notch_share))}]
set notch_sites [expr {int(round($core_sites * $notch_share))}]

set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set south_height [expr {($core_rows - $notch_rows) * $row_height}]
set west_width   [expr {($core_sites - $notch_sites) * $site_width}]

set channel [open $build_dir/reports/outline.txt w]
foreach line [list \
  [format "cells %.0f um2 synthesized, %.0f planned (%d flops), macros %.0f um2" \
    $cell_area $planned_cells $flops $macro_area] \
  [format "core %.3f x %.3f um without %.3f x %.3f um, %d rows, %d sites" \
    $core_width $core_height [expr {$core_width - $west_width}] [expr {$core_height - $south_height}] \
    $core_rows $core_sites]] {
  puts "Floorplan: $line"
  puts $channel $line
}
close $channel

# Core corners, counted from the die's origin
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x0 + $west_width}]
set yn [expr {$y0 + $south_height}]
set die_x1 [expr {$x1 + $core_margin}]
set die_y1 [expr {$y1 + $core_margin}]
set die_xn [expr {$xn + $core_margin}]
set die_yn [expr {$yn + $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Macros, taps and power
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl

# The taps cut the rows under the macros, which the macro check needs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_beside
check_macros [list $xn $yn $x1 $y1]

source $flow_dir/pdn.tcl
check_supplies

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl

source $flow_dir/scan.tcl
scan_swap

write_db $build_dir/1_floorplan.odb
