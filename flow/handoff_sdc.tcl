# ============================================================================
# handoff_sdc.tcl : one mode's constraints, resolved for a top
# ============================================================================

set flow_dir    [file dirname [info script]]
set build_dir   $::env(VLS_BUILD)
set mode        $::env(VLS_MODE)
set handoff_dir $::env(VLS_HANDOFF)
set sdc_file    [file normalize $flow_dir/../constraints/vls_$mode.sdc]

source $flow_dir/settings.tcl
set timing_corners {SS SS FF FF TT TT}
set timing_only 1
source $flow_dir/kit.tcl

# The routed layout from its DEF and the final stage's second extraction,
# in the timer that sign-off runs, so that the reference pins of the port
# budgets are those that sign-off picks
read_def $build_dir/final.def
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/final_openroad.spef
}

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# Every constraint that a line of the project's SDC files runs is kept with
# its arguments as evaluated, so variables, expressions, loops and the
# port-budget helper are resolved. A query made by such a line is written
# back as the query itself, and an object from elsewhere (the reference pin
# that at_mean_arrival picks) by its name.
set sdc_files   [lmap file [glob $flow_dir/../constraints/*.sdc] { file normalize $file }]
set constraints {}
set queries     [dict create]

set commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_clock_sense
  set_sense set_timing_derate set_driving_cell set_drive set_input_transition
  set_load set_fanout_load set_input_delay set_output_delay set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_max_delay set_min_delay
  set_false_path set_multicycle_path group_path set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_data_check
  set_clock_gating_check set_min_pulse_width set_max_time_borrow
  set_ideal_network set_ideal_latency set_ideal_transition set_resistance
  set_wire_load_model set_wire_load_mode set_operating_conditions
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

proc from_sdc_file {frame} {
  expr {[dict exists $frame file] && [file normalize [dict get $frame file]] in $::sdc_files}
}

# The wrappers hold no {*}: the timer reads the command text of each frame
# as a list when it looks for the SDC line behind an exception.
foreach command $commands {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[from_sdc_file [info frame [expr {[info frame] - 1}]]]} {
      lappend ::constraints [linsert $args 0 COMMAND]
    }
    uplevel 1 [linsert $args 0 ::sdc_COMMAND]
  }]
}

foreach command $query_commands {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set objects [uplevel 1 [linsert $args 0 ::sdc_COMMAND]]
    if {$objects ne "" && [from_sdc_file [info frame [expr {[info frame] - 1}]]]} {
      dict set ::queries $objects "\[[linsert $args 0 COMMAND]\]"
    }
    return $objects
  }]
}

set ::clock_tree_built 1
source $sdc_file

# ----------------------------------------------------------------------------
# Resolved file
# ----------------------------------------------------------------------------

proc object_query {objects} {
  set type [regsub {^_[0-9a-f]+_p_} [lindex $objects 0] {}]
  switch $type {
    Pin     { set query get_pins }
    Port    { set query get_ports }
    Clock   { set query get_clocks }
    default { error "no query names a $type object" }
  }
  set names [lmap object $objects { expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
  if {[regexp {[\s{}\\]} [join $names ""]]} {
    error "names that need quoting: $names"
  }
  return "\[$query \{[join $names]\}\]"
}

proc constraint_line {constraint} {
  set words [list [lindex $constraint 0]]
  foreach word [lrange $constraint 1 end] {
    if {[dict exists $::queries $word]} {
      lappend words [dict get $::queries $word]
    } elseif {[regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
      lappend words [object_query $word]
    } else {
      lappend words [list $word]
    }
  }
  join $words " "
}

set channel [open $sdc_file]
regexp -line {^# (vls_\S+ : .*)$} [read $channel] -> title
close $channel

file mkdir $handoff_dir/sdc
set channel [open $handoff_dir/sdc/vls_$mode.sdc w]
puts $channel "# $title"
puts $channel "# Routed vls block, times in ps and loads in fF. Port delays count from"
puts $channel "# the register clock pin nearest the mean clock arrival at SS, FF and TT."
puts $channel ""
foreach constraint $constraints {
  puts $channel [constraint_line $constraint]
}
close $channel
puts "Constraints: [llength $constraints] written to $handoff_dir/sdc/vls_$mode.sdc"
