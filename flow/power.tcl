# ============================================================================
# power.tcl : cell and macro power of each load from its activity
# ============================================================================

set flow_dir  [file dirname [info script]]
set out_dir   $::env(VLS_POWER_DIR)
set spef_file [expr {[info exists ::env(VLS_SPEF)] ? $::env(VLS_SPEF) : ""}]

source $flow_dir/settings.tcl
source $flow_dir/analysis_kit.tcl

read_def $::env(VLS_DEF)

# ----------------------------------------------------------------------------
# Netlist for the bench
# ----------------------------------------------------------------------------

# The bench runs on the netlist of the layout itself, so that every net of
# the tree and the repair has its own activity
if {[info exists ::env(VLS_NETLIST_OUT)]} {
  write_verilog $::env(VLS_NETLIST_OUT)
  exit
}

load_timing $spef_file
set macros [macro_instances]

# ----------------------------------------------------------------------------
# Power of one load
# ----------------------------------------------------------------------------

# One load a session: the first report takes minutes on this block, and the
# loads' sessions run side by side
set load $::env(VLS_LOAD)
file mkdir $out_dir/$load
read_saif -scope vls_tb/dut $::env(VLS_ACTIVITY)
report_activity_annotation > $out_dir/$load/annotation.txt
report_power -digits 6 -format json > $out_dir/$load/power.json
report_power -instances $macros -digits 6 -format json > $out_dir/$load/macros.json
report_power -digits 4 > $out_dir/$load/power.txt
