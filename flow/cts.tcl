# ============================================================================
# cts.tcl : clock trees, timing and hold repair at both corners
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set sdc       $flow_dir/../constraints/vls_func.sdc

source $flow_dir/settings.tcl
set timing_corners $tree_corners
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl
source $flow_dir/clocks.tcl
source $flow_dir/scan.tcl
source $flow_dir/scan_leaf.tcl

read_db $build_dir/2_place.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Enable registers beside the unit, traffic and subchannel gates
# ----------------------------------------------------------------------------

# Each gate near the root takes its enable from a register one cycle ahead.
# The enable path has no insertion delay to spare, so a register placed
# farther than enable_reach from its gate is moved next to it, with the
# inverter that follows its QN.
set reach [expr {int(round($enable_reach * $dbu))}]
foreach gate [$block getInsts] {
  if {![regexp {^u_tracker[./]u_gate_(unit|traffic|sub_[ab])[./]u_icg$} [$gate getName]]} continue
  set gate_box [$gate getBBox]
  set x [$gate_box xMax]
  foreach cell [enable_cone $gate] {
    set box [$cell getBBox]
    set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
    if {$distance > $reach} {
      $cell setOrient [$gate getOrient]
      $cell setLocation $x [$gate_box yMin]
      puts [format "Enable: %s moved %.1f um to %s" [$cell getName] \
        [expr {double($distance) / $dbu}] [$gate getName]]
    } else {
      puts [format "Enable: %s stands %.1f um from %s" [$cell getName] \
        [expr {double($distance) / $dbu}] [$gate getName]]
    }
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock gates beside their macros
# ----------------------------------------------------------------------------

# The placer leaves an SRAM's gate up to 50 um from the macro's clock pin.
# Each gate is put just outside the keep-out, level with the pin it drives,
# so that the gate and the buffer added after the trees sit at the pin.
set halo_x [expr {int(round([lindex $macro_halo 0] * $dbu))}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set gate [net_driver [$iterm getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $halo_x - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo_x}]
    }
    $gate setLocation $x $pin_y
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins leave their gates' nets while
# the trees are built and return after, so that each macro hangs on the
# register tree behind its gate.
set macro_clocks [detach_macro_clocks]

clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr none

attach_macro_clocks $macro_clocks

# An ICGx1 gives a macro's clock pin (25 fF) a slew near 400 ps at the slow
# corner, so a buffer beside the gate drives each pin
foreach {iterm net} $macro_clocks {
  set gate [net_driver $net]
  lassign [$gate getLocation] x y
  set x [expr {double($x + [[$gate getMaster] getWidth]) / $dbu}]
  set y [expr {double($y) / $dbu}]
  regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
  insert_buffer -buffer_cell $sram_clock_cell -net [$net getName] -location [list $x $y] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by tree leaf
# ----------------------------------------------------------------------------

# Chains stitched by location before the trees cross from leaf to leaf at
# almost every flop, and the skew between leaves then needs hold buffers on
# the shift paths
set chains [scan_restitch $scan_chains $scan_hclk_chains $scan_max_length]
set channel [open $build_dir/reports/scan_chains_leaf.txt w]
puts $channel [join $chains \n]
close $channel

# Double width and spacing on every net between the root and the last
# buffers, whose nets at the registers keep the default rule
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
dict for {net kind} [clock_network] {
  if {$kind eq "trunk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock: $trunks trunk nets on the double rule"

# ----------------------------------------------------------------------------
# Repair behind the trees
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the trees in place
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

file delete $build_dir/reports/placement_faults.txt
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt
if {[file exists $build_dir/reports/placement_faults.txt] &&
    [file size $build_dir/reports/placement_faults.txt] > 0} {
  error "placement is not legal, see $build_dir/reports/placement_faults.txt"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_constraints 1
check_supplies 0

write_db  $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

estimate_parasitics -placement
report_clocks $build_dir/reports/cts_clocks.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
