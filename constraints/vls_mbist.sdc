# ============================================================================
# vls_mbist.sdc : memory BIST at speed through the SRAM wrappers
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

# Scan is off during a BIST run
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# The BIST select register holds 1 for the whole run. Its flip-flop has only an
# inverted output, so QN is held at 0, which steers every wrapper mux to the
# March engine's address, data and enables.
set_case_analysis 0 [get_pins {u_mbist.bist_sel$*/QN}]

# ----------------------------------------------------------------------------
# Clocks, ports and crossings
# ----------------------------------------------------------------------------

# Port budgets are measured on the clock tree as the case analysis leaves it
source [file join [file dirname [info script]] vls_common.sdc]
