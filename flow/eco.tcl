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
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs on wires extracted from the routes, which the estimates
# of global routing read about 20 ps too kind on the paths into the SRAMs,
# and routes again what it changed. The new routes move some slacks by a few
# ps, so a round that ends with a miss is followed by another, up to
# eco_rounds; the first round's repairs are the same with or without them.
set eco_rounds 3
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc extract_and_report {build_dir} {
  global platform_dir tree_corners sdc
  set_via_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_route.spef
  foreach corner [dict keys $tree_corners] {
    read_spef -corner $corner $build_dir/5_route.spef
  }

  # The port budgets count from the register nearest the tree's mean
  # arrival, which the constraints pick from the wires known when they are
  # read: read after the extraction, as sign-off reads them
  read_constraints $sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc eco_round {build_dir round} {
  global block sdc scan_slew_margin eco_setup_margin capture_skew_cell hold_cells hold_margin dbu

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
  set skewed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {![[get_property $path_end startpoint] is_top_level_port]} continue
    set register [[get_property $path_end endpoint] instance]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] != 1} continue
    set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
    lassign [[sta::sta_to_db_inst $register] getLocation] x y
    set suffix r${round}_$skewed
    if {$round == 1} {
      set suffix $skewed
    }
    insert_buffer -buffer_cell $capture_skew_cell -net $clock_net -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name capture_skew_$suffix -net_name capture_skew_net_$suffix
    incr skewed
  }
  puts "ECO: round $round, $skewed input captures clocked later"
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
  puts "ECO: round $round, $changed new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental

  file delete $build_dir/reports/placement_faults.txt
  check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt
  if {[file exists $build_dir/reports/placement_faults.txt] &&
      [file size $build_dir/reports/placement_faults.txt] > 0} {
    error "placement is not legal, see $build_dir/reports/placement_faults.txt"
  }

  set drc_report $build_dir/reports/eco_drc.rpt
  set markers [route_until_clean $drc_report]
  if {[llength $markers] > 0} {
    write_db $build_dir/5_eco.odb
    error "ECO routes keep [llength $markers] markers, see $drc_report"
  }
}

set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [extract_and_report $build_dir] setup hold
  if {$round > 1} {
    puts [format "ECO: after round %d, worst setup %.1f ps, hold %.1f ps" [expr {$round - 1}] $setup $hold]
    if {$setup >= 0 && $hold >= 0} break
  }
  eco_round $build_dir $round
}
if {$round > $eco_rounds} {
  lassign [extract_and_report $build_dir] setup hold
  puts [format "ECO: after round %d, worst setup %.1f ps, hold %.1f ps" $eco_rounds $setup $hold]
}
write_db $build_dir/5_eco.odb
