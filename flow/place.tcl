# ============================================================================
# place.tcl : global placement, scan stitching and detailed placement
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
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

read_db $build_dir/1_floorplan.odb
read_constraints $sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A holding buffer's read data leave the lowest part of its pin edge and turn
# down past the keep-out's corner to the lanes, where global routing ran out
# of tracks. Cells in front of that corner are thinned out, so that their own
# wires leave those tracks to the read data. The legalizer takes such a
# blockage for a full one, so it stands during global placement alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y
lassign $corner_blockage corner_width corner_depth corner_height corner_density
set corners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_hold_* [$inst getName]]} continue
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set right [expr {double([$box xMin]) / $dbu - $halo_x}]
    set left [expr {$right - $corner_width}]
  } else {
    set left [expr {double([$box xMax]) / $dbu + $halo_x}]
    set right [expr {$left + $corner_width}]
  }
  lappend corners [create_blockage -max_density $corner_density \
    -region [list $left [expr {$bottom - $halo_y - $corner_depth}] $right [expr {$bottom + $corner_height}]]]
}

global_placement -timing_driven -density $place_density -random_seed $seed

foreach blockage $corners {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [scan_stitch $scan_chains $scan_hclk_chains $scan_max_length]
set channel [open $build_dir/reports/scan_chains.txt w]
puts $channel [join $chains \n]
close $channel
write_db $build_dir/2_1_global.odb

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# Inputs whose only loads are register data pins carry no logic, and their
# hold check against the registers' mean clock arrival took one or two hold
# cells a bit (1,309 chains in the run before this step). Their port buffer
# becomes the kit's delay cell of the same area, which costs such a path
# about 35 ps of the slow corner's 500.
set delayed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match {BUF*} [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  set registers 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match {SDF*} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      set registers 0
    }
  }
  if {$registers} {
    replace_cell [$buffer getName] $port_delay_cell
    incr delayed
  }
}
puts "Ports: $delayed input buffers with register loads alone are delay cells"

# buffer_ports passes over the inputs under case analysis, though they switch
# in shift
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

repair_design -max_wire_length $max_wire_length
build_scan_trees $sdc $scan_slew_margin
detailed_placement
improve_placement

file delete $build_dir/reports/placement_faults.txt
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt
if {[file exists $build_dir/reports/placement_faults.txt] &&
    [file size $build_dir/reports/placement_faults.txt] > 0} {
  error "placement is not legal, see $build_dir/reports/placement_faults.txt"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_constraints
check_supplies 0

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def

# The netlist with its chains stitched, for the equivalence check
write_verilog $build_dir/2_place.v

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
