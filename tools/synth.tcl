# ============================================================================
# synth.tcl : gatesyn script for the vls block at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in three flavours, macros last, since the first sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib]

# Flip-flops without a scan twin (Q output, set and reset), latches, the scan
# cells themselves, clock gates but the one that is inferred, and the thin
# cells that the platform bars against congestion
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top vls -include rtl {*}$rtl_files

# Registers pair with the RTL by name and store its value, so that the
# equivalence check and the RTL register check both find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc

# Aim 5% inside the period, which the placed design must keep for the tree
# and the router
set_layout_estimate -figures {aim 0.95}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

report_results      > $out_dir/results.txt
report_cell_usage   > $out_dir/cells.txt
report_estimate     > $out_dir/estimate.txt
report_self_check   > $out_dir/self_check.txt

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# SLVT is held to 28% of the cells
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
set channel [open $out_dir/flavours.txt w]
dict for {flavour count} $counts {
  puts $channel [format "%-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $channel
if {[dict get $counts SL] > 0.28 * $total} {
  error "SLVT cells are [dict get $counts SL] of $total, over 28%"
}
