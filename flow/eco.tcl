# ============================================================================
# eco.tcl : timing repair on the routed design, with extracted wires
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set sdc       $flow_dir/../constraints/vls_func.sdc

source $flow_dir/settings.tcl
set timing_corners $tree_corners
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl
source $flow_dir/routes.tcl
source $flow_dir/scan.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Wires as extracted from the routes, which the estimates of global
# routing read about 20 ps too kind on the paths into the SRAMs
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner [dict keys $tree_corners] {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells keep their places, and only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design
build_scan_trees $sdc $scan_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Input budgets count from the registers' mean clock arrival, and a register
# behind the traffic gate alone is clocked up to 80 ps before it. Where such
# an input capture still misses setup, a buffer on its clock pin clocks it
# later, nearer the mean.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set skewed 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {![[get_property $path_end startpoint] is_top_level_port]} continue
  set register [[get_property $path_end endpoint] instance]
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $clock_pin] != 1} continue
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  insert_buffer -buffer_cell $capture_skew_cell -net $clock_net -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name capture_skew_$skewed -net_name capture_skew_net_$skewed
  incr skewed
}
puts "ECO: $skewed input captures clocked later"
if {$skewed > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells lose their wires and are routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental

file delete $build_dir/reports/placement_faults.txt
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt
if {[file exists $build_dir/reports/placement_faults.txt] &&
    [file size $build_dir/reports/placement_faults.txt] > 0} {
  error "placement is not legal, see $build_dir/reports/placement_faults.txt"
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set drc_report $build_dir/reports/eco_drc.rpt
set markers [route_until_clean $drc_report]
write_db $build_dir/5_eco.odb
if {[llength $markers] > 0} {
  error "ECO routes keep [llength $markers] markers, see $drc_report"
}
