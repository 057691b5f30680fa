# ============================================================================
# stage_timing.tcl : timing of one mode after the tree or routes
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set stage     $::env(VLS_STAGE)
set mode      $::env(VLS_MODE)
set report    $build_dir/reports/${stage}_$mode.txt

source $flow_dir/settings.tcl
set timing_corners $tree_corners

# With VLS_CORNER, one corner alone, as sign-off loads them: with both
# loaded, the register that the port budgets count from is the one nearest
# the mean at both corners, and an input path's slack moved by 2.5 ps
set only_corner [expr {[info exists ::env(VLS_CORNER)] ? $::env(VLS_CORNER) : ""}]
if {$only_corner ne ""} {
  set timing_corners [dict create $only_corner [dict get $tree_corners $only_corner]]
  set report $build_dir/reports/${stage}_${mode}_$only_corner.txt
}
# The final database is timed on OpenROAD's extraction (extract.tcl), as
# sign-off extracts it: the router's own reads 8% more capacitance. With
# VLS_FROM_DEF the session is OpenROAD itself, reading the DEF, since the
# router's timer also picks another register for the port budgets to count
# from (tools/README.rst). OpenSTA passes no edge through a clock gate whose
# test enable is held at 1, so in shift it would leave the gated registers
# untimed (27,340 endpoints): shift stays with the router's timer.
set final_stage [string match 6_* $stage]
set from_def [expr {[info exists ::env(VLS_FROM_DEF)] && $::env(VLS_FROM_DEF) eq "1"}]
if {$from_def} {
  set timing_only 1
}
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl

if {$from_def} {
  read_def $build_dir/final.def
} else {
  read_db $build_dir/$stage.odb
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Extracted wires on the final database, read once for each corner, else
# wires by the global routes once they exist, else by placement
if {$final_stage} {
  set spef_file $build_dir/final_openroad.spef
  if {![file exists $spef_file]} {
    error "no extraction $spef_file"
  }
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $spef_file
  }
} elseif {[string match 4_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints pick from the wires known when they are read, as
# sign-off does after its extraction. Read before the wires, they picked a
# register from estimated clock wires, and on the final database the slack
# of an input path moved by up to 7.6 ps against a read after them.
read_constraints $flow_dir/../constraints/vls_$mode.sdc

check_constraints 1

# Setup at the slow corner, hold at the fast one
set checks {}
if {[dict exists $timing_corners slow]} {
  with_output_to_variable setup {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
  lappend checks max $setup slow
}
if {[dict exists $timing_corners fast]} {
  with_output_to_variable hold {
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
  }
  lappend checks min $hold fast
}
with_output_to_variable total { report_tns -digits 1 }

# The worst of all path groups, as report_worst_slack has no corner
set worst {}
foreach {check paths corner} $checks {
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} $paths]
  set values [lmap {line value} $slacks { set value }]
  set least [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
  lappend worst "worst slack $check $least ($corner)"
}

set channel [open $report w]
puts $channel [join $worst \n]
puts $channel $total
foreach {check paths corner} $checks {
  puts $channel $paths
}
close $channel
puts [join $worst \n]
