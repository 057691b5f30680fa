# ============================================================================
# power_breakdown.tcl : power of every cell instance for one load
# ============================================================================

set flow_dir  [file dirname [info script]]
set out_dir   $::env(VLS_BREAKDOWN_DIR)/$::env(VLS_LOAD)
set spef_file [expr {[info exists ::env(VLS_SPEF)] ? $::env(VLS_SPEF) : ""}]

source $flow_dir/settings.tcl
source $flow_dir/analysis_kit.tcl

set_thread_count $::env(VLS_THREADS)
read_def $::env(VLS_DEF)
load_timing $spef_file

file mkdir $out_dir
read_saif -scope vls_tb/dut $::env(VLS_ACTIVITY)
report_activity_annotation > $out_dir/annotation.txt
report_power -digits 6 -format json > $out_dir/power.json

# ----------------------------------------------------------------------------
# Instances with and without a power view
# ----------------------------------------------------------------------------

# Fill and tap cells have no Liberty view, so they are counted by master and
# left out of the instance report, which would otherwise list 600,000 zeros.
# The cells go to the report as objects, because a list of names loses those
# with escaped brackets.
set viewed {}
set unviewed {}
set cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $viewed $master] && ![dict exists $unviewed $master]} {
    if {[llength [get_lib_cells -quiet */$master]]} {
      dict set viewed $master 1
    } else {
      dict set unviewed $master 0
    }
  }
  if {[dict exists $viewed $master]} {
    lappend cells $cell
  } else {
    dict incr unviewed $master
  }
}
report_power -instances $cells -digits 8 -format json > $out_dir/instances.json

set stream [open $out_dir/unviewed.txt w]
dict for {master count} $unviewed {
  puts $stream "$master [[[ord::get_db] findMaster $master] getType] $count"
}
close $stream
