# ============================================================================
# vls_func.sdc : mission mode, 1.1 GHz core and 400 MHz fabric
# ============================================================================

set clk_period      909
set hclk_period     2500
set share_scheduler 0.35
set share_data_path 0.45
set share_front_end 0.50
set share_fabric    0.50
set share_other     0.50

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in mission mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# Port budgets are measured on the clock tree as the case analysis leaves it
source [file join [file dirname [info script]] vls_common.sdc]
