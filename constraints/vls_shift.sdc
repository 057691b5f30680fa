# ============================================================================
# vls_shift.sdc : scan shift at 100 MHz on both clocks
# ============================================================================

set clk_period      10000
set hclk_period     10000
set share_scheduler 0.50
set share_data_path 0.50
set share_front_end 0.50
set share_fabric    0.50
set share_other     0.50

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed from the port
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# Port budgets are measured on the clock tree as the case analysis leaves it
source [file join [file dirname [info script]] vls_common.sdc]
