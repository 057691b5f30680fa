# ============================================================================
# ir.tcl : static drop of one supply net fed from bumps
# ============================================================================

set flow_dir  [file dirname [info script]]
set out_dir   $::env(VLS_IR_DIR)
set net_name  $::env(VLS_NET)
set spef_file [expr {[info exists ::env(VLS_SPEF)] ? $::env(VLS_SPEF) : ""}]

source $flow_dir/settings.tcl
source $flow_dir/analysis_kit.tcl

read_def $::env(VLS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps of the array over the block, written by the bump script for each
# rail from the array in the settings, and the pad that meets a strap
set bump_layer [[ord::get_db_tech] findLayer M9]
lassign $bump_array bump_pitch bump_size
set voltages   [dict create VDD 0.7 VSS 0.0]

# M9 straps of a net, each as x0 y0 x1 y1 in um
proc straps {net_name} {
  global block bump_layer dbu
  set boxes {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $bump_layer} continue
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
  if {![llength $boxes]} {
    error "$net_name has no strap on [$bump_layer getName]"
  }
  return [lsort -real -index 0 $boxes]
}

set origin  $::env(VLS_SOURCES)
set sources $out_dir/$net_name.vsrc
file copy -force $origin $sources

# Every bump on a strap of its own net, at the net's voltage, and no two
# closer than the bump pitch. The power grid analysis would take the nearest
# node for a point off the grid, so such a point is refused here. It reads
# no comments, so the copy that it gets holds the bumps alone.
set own_straps [straps $net_name]
set channel [open $sources]
set lines [split [read $channel] \n]
close $channel
set bumps {}
set kept {}
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  set fields [split $line ,]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]] ||
      ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]] ||
      ![string is double -strict [lindex $fields 3]]} {
    error "$origin: line not understood: $line"
  }
  lassign $fields x y size voltage
  if {abs($voltage - [dict get $voltages $net_name]) > 1e-6} {
    error "$origin: bump at $x,$y is at $voltage V, $net_name is at [dict get $voltages $net_name] V"
  }
  set on_strap 0
  foreach box $own_straps {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set on_strap 1
    }
  }
  if {!$on_strap} {
    error "$origin: bump at $x,$y is on no [$bump_layer getName] strap of $net_name"
  }
  foreach other $bumps {
    lassign $other other_x other_y
    if {hypot($x - $other_x, $y - $other_y) < $bump_pitch - 0.01} {
      error "$origin: bumps at $x,$y and $other_x,$other_y stand closer than $bump_pitch um"
    }
  }
  lappend bumps [list $x $y]
  lappend kept $line
}
if {![llength $bumps]} {
  error "$origin lists no bump"
}
set channel [open $sources w]
puts $channel [join $kept \n]
close $channel
puts "Bumps: [llength $bumps] on $net_name from $origin"

# ----------------------------------------------------------------------------
# Power at full load, SRAMs at their enable duty
# ----------------------------------------------------------------------------

load_timing $spef_file
read_saif -scope vls_tb/dut $::env(VLS_ACTIVITY)

# The power views charge one access on each rising edge of a macro clock,
# which with the leakage gives the specified 1.5 mW at an access every cycle.
# The first clock pin of each macro is set to one rising edge in each enabled
# cycle and any other to none, so that the view gives 0.1 mW plus 1.4 mW
# times the duty. A macro with two ports counts as enabled in the sum of
# their duties.
set channel [open $::env(VLS_MACRO_DUTIES)]
set duties [read $channel]
close $channel
set macros {}
foreach {name duty} $duties {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no macro $name in the layout"
  }
  set clock_pins [lsort [lmap iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    set pin
  }]]
  if {![llength $clock_pins]} {
    error "macro $name has no clock pin"
  }
  set activity [expr {2.0 * $duty}]
  foreach pin $clock_pins {
    set_power_activity -pins [get_pins $name/$pin] -activity $activity -duty 0.5 -clock [get_clocks clk]
    set activity 0.0
  }
  lappend macros $name
}
report_power -instances [get_cells $macros] -digits 6 -format json > $out_dir/${net_name}_macros.json

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# The grid takes each layer's resistance from these values, even where a
# SPEF gives the signal wires. Neither the kit's LEF nor setRC.tcl gives M8
# and M9 a resistance; theirs are the extraction rules' values at minimum
# width (rcx_patterns.rules, first RESOVER entry), in the units of setRC.tcl.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

set_pdnsim_net_voltage -net VDD -voltage [dict get $voltages VDD]
set_pdnsim_net_voltage -net VSS -voltage [dict get $voltages VSS]
analyze_power_grid -net $net_name -vsrc $sources -error_file $out_dir/$net_name.errors \
  -voltage_file $out_dir/$net_name.voltage.csv
