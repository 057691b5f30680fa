# ============================================================================
# groute.tcl : global routing of signals and clocks on M2 to M7
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set sdc       $flow_dir/../constraints/vls_func.sdc

source $flow_dir/settings.tcl
set timing_corners $tree_corners
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M1 holds the cells' pins and rails and carries no route. M8 and M9 carry
# only power.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity held back from each layer, most on M2, M3 and M5, where the
# cells' and the SRAMs' pins crowd the tracks
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Overflow is accepted here so that the report and the database show where
# it lies, and the step fails below
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $route_iterations \
  -congestion_report_file $build_dir/reports/groute_congestion.rpt
set log [utl::teeStringEnd]

# The router's last table of use and overflow by layer
set start [string first "Final congestion report" $log]
set end [string first \n $log [string first "\nTotal " $log $start]+1]
set table [string range $log $start $end-1]
set channel [open $build_dir/reports/groute_usage.txt w]
puts $channel $table
close $channel

set overflow [lindex [split [string trim $table] \n] end end]
puts "Routes: overflow $overflow"
if {![string is integer -strict $overflow] || $overflow > $route_overflow} {
  write_db $build_dir/4_groute_overflow.odb
  error "global routes overflow ($overflow), see $build_dir/reports/groute_usage.txt"
}

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# Wires of the routes cost setup on the long paths and move hold at the
# macros, so both are repaired again and the touched nets routed anew
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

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

write_db  $build_dir/4_groute.odb
write_def $build_dir/4_groute.def

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
