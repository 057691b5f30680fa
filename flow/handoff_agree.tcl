# ============================================================================
# handoff_agree.tcl : slack of named port paths through one corner's model
# ============================================================================
#
# The timing model is placed in a wrapper whose ports are the block's, under
# the hand-off mission-mode SDC, as a top would use it: the same drivers,
# loads, clocks and port budgets. A budget that counts from a register's
# clock pin inside the block counts here from the clock's edge, with the
# clock arrival in the routed block at the register that sign-off counted
# that clock's budgets from at this corner (VLS_SIGNOFF names its run;
# handoff.tcl measures the arrivals, with the clock ports' drivers). Derates
# are left out: the model's arcs hold the block's, as its late analysis gives
# them. The slacks written for the named ports are compared with sign-off's
# by scripts/check_handoff.py.

set flow_dir    [file dirname [info script]]
set corner      $::env(VLS_CORNER)
set handoff_dir $::env(VLS_HANDOFF)
set work_dir    $handoff_dir/work

source $flow_dir/settings.tcl

# Named port paths: the worst input of each clock at setup, a data input
# of each side, outputs of each clock and kind
set agree_ports {
  fe_req_addr[18] dpa_rd_data[0] dpb_rd_valid hwdata[0] hwdata[16]
  fe_rsp_data[0] sch_a_cmd_valid dpb_wr_data[5] hrdata[0] hreadyout
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $handoff_dir/$design.lef
# The drivers that the SDC names, and the model
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
}
read_liberty $handoff_dir/lib/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Wrapper with the block's ports
# ----------------------------------------------------------------------------

set channel [open $handoff_dir/$design.v]
set netlist [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $netlist]
if {[llength $declarations] == 0} {
  error "no port declarations in $handoff_dir/$design.v"
}
set names {}
set lines {}
foreach {line direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
set channel [open $work_dir/wrapper.v w]
puts $channel "module ${design}_top ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "  $design u_$design ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work_dir/wrapper.v
link_design ${design}_top
puts "Wrapper: [llength $names] ports"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The register that sign-off counted each clock's port budgets from at this
# corner, from the constraints as it read them
set judged $::env(VLS_SIGNOFF)/timing/func/$corner/effective.sdc
if {![file exists $judged]} {
  error "no constraints as sign-off read them: $judged"
}
set channel [open $judged]
set text [read $channel]
close $channel
set judged_pin [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $judged_pin $clock] && [dict get $judged_pin $clock] ne $pin} {
    error "sign-off counts $clock budgets from both [dict get $judged_pin $clock] and $pin"
  }
  dict set judged_pin $clock $pin
}
if {[dict size $judged_pin] == 0} {
  error "no reference pins in $judged"
}

# Clock arrival at each reference pin in the routed block, in ps
set arrival [dict create]
set channel [open $work_dir/reference_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] pin max min
  dict set arrival $pin max $max
  dict set arrival $pin min $min
}
close $channel

set channel [open $handoff_dir/sdc/${design}_func.sdc]
set source_lines [split [read $channel] \n]
close $channel
set kept {}
set moved 0
set dropped 0
foreach line $source_lines {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction]} {
    # Counted from sign-off's register for the line's clock. The delay is the
    # one number that stands alone on the line: an input's arrives that much
    # after the register's clock, and an output's is required that much
    # before it.
    if {![regexp {\-clock (?:\[get_clocks \{)?(\w+)} $line -> clock] || ![dict exists $judged_pin $clock]} {
      error "no clock that sign-off counts budgets of in: $line"
    }
    set pin [dict get $judged_pin $clock]
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    if {![regexp -indices {(?:^|\s)(-?[0-9]+(?:\.[0-9]*)?(?:[eE]-?[0-9]+)?)(?=\s|$)} $line -> span]} {
      error "no delay in: $line"
    }
    # The register's clock launches an input's data, late for setup and
    # early for hold, and captures an output's, early for setup and late
    # for hold
    set min [regexp {\s-min(\s|$)} $line]
    set side [expr {($direction eq "input") == !$min ? "max" : "min"}]
    if {![dict exists $arrival $pin $side]} {
      error "no clock arrival of $pin in $work_dir/reference_$corner.tsv"
    }
    set value [string range $line {*}$span]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set line [string replace $line {*}$span [expr {$value + $sign * [dict get $arrival $pin $side]}]]
    incr moved
  } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
    # A constraint inside the block is in the model's arcs already
    incr dropped
    continue
  }
  lappend kept $line
}
set channel [open $work_dir/agree_$corner.sdc w]
puts $channel [join $kept \n]
close $channel
puts "Constraints: $moved port budgets counted from the clock edge, $dropped lines left out"
read_sdc $work_dir/agree_$corner.sdc

# ----------------------------------------------------------------------------
# Slack of the named port paths
# ----------------------------------------------------------------------------

set channel [open $work_dir/agree_$corner.tsv w]
foreach port $agree_ports {
  set object [get_ports $port]
  if {$object eq ""} {
    error "no port $port"
  }
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check path $side $port"
    }
    set worst [lindex [lsort -real [lmap end $ends { get_property $end slack }]] 0]
    puts $channel [join [list $port $check [format %.2f $worst]] \t]
  }
}
close $channel
puts "Agreement: [llength $agree_ports] ports written to $work_dir/agree_$corner.tsv"
