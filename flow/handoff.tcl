# ============================================================================
# handoff.tcl : abstract, netlist and timing model of one corner
# ============================================================================

set flow_dir    [file dirname [info script]]
set build_dir   $::env(VLS_BUILD)
set stage       $::env(VLS_STAGE)
set corner      $::env(VLS_CORNER)
set handoff_dir $::env(VLS_HANDOFF)
file mkdir $handoff_dir

source $flow_dir/settings.tcl

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
if {![dict exists $tree_corners $corner]} {
  error "no corner $corner in tree_corners ([dict keys $tree_corners])"
}
set timing_corners [list $corner [dict get $tree_corners $corner]]
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl

read_db $build_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Run-time copies of the mission-mode SDC without set_driving_cell. The
# model writer adds the input driver to every arc, the clock port's too,
# and the top sets its own drivers.
set sdc_dir $handoff_dir/sdc
file mkdir $sdc_dir
set dropped 0
foreach name {vls_func vls_common} {
  set channel [open $flow_dir/../constraints/$name.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr dropped [expr {[llength $lines] - [llength $kept]}]
  set channel [open $sdc_dir/$name.sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
puts "Constraints: $dropped set_driving_cell lines left out"

set ::clock_tree_built 1
read_constraints $sdc_dir/vls_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed database takes the extraction of the route stage. A trial on
# an earlier stage takes the estimate of that stage.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
switch -glob $stage {
  3_*     { estimate_parasitics -placement }
  4_*     { estimate_parasitics -global_routing }
  default { read_spef $build_dir/final.spef }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Abstract and netlist are the same at every corner, so the slow session
# alone writes them
if {$corner eq [lindex $tree_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog -remove_cells [list $tap_cell {FILLER*}] $handoff_dir/$design.v
}

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
