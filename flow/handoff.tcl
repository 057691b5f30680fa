# ============================================================================
# handoff.tcl : timing model of one corner, abstract and netlists
# ============================================================================

set flow_dir    [file dirname [info script]]
set build_dir   $::env(VLS_BUILD)
set corner      $::env(VLS_CORNER)
set handoff_dir $::env(VLS_HANDOFF)
set work_dir    $handoff_dir/work
file mkdir $work_dir $handoff_dir/lib

source $flow_dir/settings.tcl

# One corner a session. With several loaded, the fast model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set kit_process $corner
source $flow_dir/analysis_kit.tcl
source $flow_dir/checks.tcl

# The routed layout from its DEF and the final stage's second extraction
# (flow/extract.tcl), which is the extraction that sign-off reads: the timer
# and the wires of the model are those that sign-off judges
read_def $build_dir/final.def
read_spef $build_dir/final_openroad.spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# The same at every corner, so the SS session alone writes them
if {$corner eq "SS"} {
  # Decap cells hold devices, so the netlist with supplies keeps them for LVS
  write_verilog -remove_cells [list $tap_cell {FILLER*} {DECAP*}] $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {FILLER*}] $handoff_dir/${design}_pg.v

  # The abstract writer blocks each layer over the whole bounding box, the
  # notch too. Each layer's obstruction is redrawn as the L-shaped outline,
  # so that a top can place the scheduler in the notch.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
  # The die's polygon as the DEF gives it
  set dbu     [$block getDbUnitsPerMicron]
  set channel [open $build_dir/final.def]
  set points  ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA (.*) ;$} $line -> points]} break
  }
  close $channel
  if {$points eq ""} {
    error "no DIEAREA in $build_dir/final.def"
  }
  set outline {}
  foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
    lappend outline [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]
  }
  if {[llength $outline] < 8} {
    error "the DIEAREA of $build_dir/final.def has fewer than four points"
  }

  set channel [open $work_dir/abstract.lef]
  set lef [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obstruction]} {
    error "no OBS section in $work_dir/abstract.lef"
  }
  set layers [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $lef {*}$obstruction]]
  set text "\n  OBS\n"
  foreach {line layer} $layers {
    append text "    LAYER $layer ;\n      POLYGON $outline ;\n"
  }
  append text "  END\n"
  set channel [open $handoff_dir/$design.lef w]
  puts -nonewline $channel [string replace $lef {*}$obstruction $text]
  close $channel
  puts "Abstract: [expr {[llength $layers] / 2}] layers blocked over the outline $outline"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Mission mode as handed over, less the input drivers. The model writer
# adds the driver's delay to every arc, the clock port's too, and the top
# sets its own drivers.
set channel [open $handoff_dir/sdc/vls_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set channel [open $work_dir/model_$corner.sdc w]
puts $channel [join $kept \n]
close $channel
puts "Constraints: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

read_constraints $work_dir/model_$corner.sdc

# The model holds one clock arrival for each register, from the late
# analysis with the block's derates, and no register that port budgets
# count from, so against sign-off an input's setup and hold read better and
# an output's worse (section 7 of the integration notes gives the figures).
write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/model_$corner.lib

# The clock arrival at each register pin that a port budget counts from,
# with the ports' drivers set again as the mode sets them, for the check
# that times the model as a top would (handoff_agree.tcl)
set channel [open $work_dir/drivers_$corner.sdc w]
puts $channel [join [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
read_sdc $work_dir/drivers_$corner.sdc
# Sign-off reads each corner in a session of its own and picks the register
# nearest the mean at that corner, which the constraints it read show
# (VLS_SIGNOFF names a sign-off run's folder); the hand-off SDC names one
# register for all three corners. Both are measured.
set pattern {\-reference_pin \[get_pins \{([^\}]+)\}\]}
set references [lmap {match name} [regexp -all -inline $pattern [join $lines \n]] { set name }]
if {[info exists ::env(VLS_SIGNOFF)]} {
  set judged $::env(VLS_SIGNOFF)/timing/func/$corner/effective.sdc
  if {![file exists $judged]} {
    error "no constraints as sign-off read them: $judged"
  }
  set channel [open $judged]
  set text [read $channel]
  close $channel
  lappend references {*}[lmap {match name} [regexp -all -inline $pattern $text] { set name }]
}
set references [lsort -unique $references]
with_output_to_variable ignored { report_checks -path_delay max }
set channel [open $work_dir/reference_$corner.tsv w]
foreach name $references {
  set pin [get_pins $name]
  puts $channel [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $channel
puts "References: [llength $references] register clock pins written to $work_dir/reference_$corner.tsv"

# Leakage in the model's power unit, with the SRAMs at their power views
with_output_to_variable report { report_power -digits 6 -format json }
if {![regexp {"Total"\s*:\s*\{[^\}]*"leakage"\s*:\s*([-0-9.eE+]+)} $report -> leakage]} {
  error "no total leakage in the power report"
}
puts "Leakage: [format %.4f [expr {$leakage * 1e3}]] mW at $corner"

# ----------------------------------------------------------------------------
# Liberty with its power figure
# ----------------------------------------------------------------------------

set channel [open $work_dir/model_$corner.lib]
set liberty [read $channel]
close $channel
if {![regexp {leakage_power_unit\s*:\s*"?1([munp]?)W"?} $liberty -> prefix]} {
  error "no leakage_power_unit in $work_dir/model_$corner.lib"
}
set scale [dict get {m 1e3 u 1e6 n 1e9 p 1e12 "" 1.0} $prefix]
set cell_line "cell (\"$design\") \{"
if {[string first $cell_line $liberty] < 0} {
  set cell_line "cell ($design) \{"
}
if {[string first $cell_line $liberty] < 0} {
  error "no cell $design in $work_dir/model_$corner.lib"
}
set liberty [string map [list $cell_line \
  "$cell_line\n    cell_leakage_power : [format %.1f [expr {$leakage * $scale}]];"] $liberty]

set srams [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
set channel [open $handoff_dir/lib/${design}_$corner.lib w]
puts $channel [join [list \
  "/* $design timing model at $corner, mission mode, from the routed database and" \
  "   its extracted wires. cell_leakage_power counts each of the $srams SRAMs at" \
  "   0.1 mW, the specification's assumed SRAM figure when disabled, so the" \
  "   power in this view is an estimate. */"] \n]
puts -nonewline $channel $liberty
close $channel
