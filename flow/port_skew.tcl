# ============================================================================
# port_skew.tcl : clock arrival at the registers behind and ahead of ports
# ============================================================================

set flow_dir  [file dirname [info script]]
set out_dir   $::env(VLS_SKEW_DIR)
set corner    $::env(VLS_CORNER)
set spef_file [expr {[info exists ::env(VLS_SPEF)] ? $::env(VLS_SPEF) : ""}]

source $flow_dir/settings.tcl
set kit_process [dict get $tree_corners $corner]
source $flow_dir/analysis_kit.tcl

read_def $::env(VLS_DEF)
load_timing $spef_file

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clocks, resets and scan ports lead to no port register of a data path
set skipped {clk hclk rst_n hresetn scan_en scan_mode scan_in* scan_out*}
proc data_ports {direction} {
  global skipped
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {[lsearch -glob $skipped $name] < 0 && [lsearch -glob $skipped $base] < 0} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "no $direction data port"
  }
  return $ports
}

set macros [lmap cell [macro_instances] { get_full_name $cell }]
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell ni $macros} {
    dict set flops $cell $pin
  }
}

# Registers whose data pin an input reaches through logic alone, and
# registers whose output reaches an output through logic alone. SRAMs at a
# port are counted but not timed here.
set sides [dict create]
set macro_pins 0
foreach {side pins} [list input [get_fanout -from [data_ports input] -endpoints_only -flat] \
                          output [get_fanin -to [data_ports output] -startpoints_only -flat]] {
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cells] || ![llength $cells]} continue
    set cell [get_full_name $cells]
    if {[dict exists $flops $cell]} {
      dict set sides $side $cell 1
    } elseif {$cell in $macros} {
      incr macro_pins
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at the slow corner, where setup is timed,
# and early arrival at the fast corner, where hold is timed; both carry the
# constraints' derates
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set channel [open $out_dir/port_registers_$corner.tsv w]
puts $channel "# side\tclock\tregister\tarrival_ps; SRAM pins at ports: $macro_pins"
foreach side {input output} {
  if {![dict exists $sides $side]} {
    error "no register at the $side ports"
  }
  foreach cell [dict keys [dict get $sides $side]] {
    set pin [dict get $flops $cell]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    set value [get_property $pin $arrival]
    if {[llength $clocks] != 1 || ![string is double -strict $value]} {
      error "$cell: clocks {$clocks}, arrival $value"
    }
    puts $channel "$side\t$clocks\t$cell\t$value"
  }
}
close $channel
puts "Port registers: [dict size [dict get $sides input]] at inputs,\
  [dict size [dict get $sides output]] at outputs, $macro_pins SRAM pins at ports ($corner)"
