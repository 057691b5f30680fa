# ============================================================================
# timing.tcl : placed timing of one mode at the slow corner
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
set mode      $::env(VLS_MODE)
set report    $build_dir/reports/timing_$mode.txt

source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl

read_db $build_dir/2_place.odb
read_constraints $flow_dir/../constraints/vls_$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

check_constraints

report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew fanout} > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
