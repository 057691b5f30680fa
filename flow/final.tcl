# ============================================================================
# final.tcl : fill, supplies, final database and parasitics
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)

source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
source $flow_dir/checks.tcl

read_db $build_dir/5_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells and fillers of each Vt, as the kit's stock fill has them. The
# router keeps signal wires off M1, where the decap cells have their shapes.
filler_placement $fill_cells
global_connect

file delete $build_dir/reports/placement_faults.txt
check_placement -verbose -report_file_name $build_dir/reports/placement_faults.txt
if {[file exists $build_dir/reports/placement_faults.txt] &&
    [file size $build_dir/reports/placement_faults.txt] > 0} {
  error "placement is not legal, see $build_dir/reports/placement_faults.txt"
}
check_supplies 0

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $build_dir/6_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_cell {FILLER*} {DECAP*}] $build_dir/final.v

set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_design_area
