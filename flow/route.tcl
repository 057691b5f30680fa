# ============================================================================
# route.tcl : detailed routing of signals and clocks
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)

source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
source $flow_dir/routes.tcl

read_db $build_dir/4_groute.odb

set drc_report $build_dir/reports/route_drc.rpt
set markers [route_until_clean $drc_report]

# The database is kept with any markers, so that an ECO can start from it
write_db $build_dir/5_route.odb

if {[llength $markers] > 0} {
  error "detailed routes keep [llength $markers] markers, see $drc_report"
}
