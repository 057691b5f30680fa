# ============================================================================
# vls_common.sdc : clocks, ports and crossings shared by every mode
# ============================================================================

# Periods (ps) and port budgets (shares of the port's clock period) come from
# the mode's file, which sources this one
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Front end
set front_end_in  [get_ports -filter "direction == input"  fe_*]
set front_end_out [get_ports -filter "direction == output" fe_*]
set_input_delay  {*}$outside -max [expr {$share_front_end * $clk_period}] $front_end_in
set_input_delay  {*}$outside -min 0                                      $front_end_in
set_output_delay {*}$outside -max [expr {$share_front_end * $clk_period}] $front_end_out
set_output_delay {*}$outside -min 0                                      $front_end_out

# Scheduler, subchannels A and B
set scheduler_in  [get_ports -filter "direction == input"  sch_*]
set scheduler_out [get_ports -filter "direction == output" sch_*]
set_input_delay  {*}$outside -max [expr {$share_scheduler * $clk_period}] $scheduler_in
set_input_delay  {*}$outside -min 0                                      $scheduler_in
set_output_delay {*}$outside -max [expr {$share_scheduler * $clk_period}] $scheduler_out
set_output_delay {*}$outside -min 0                                      $scheduler_out

# Data paths A and B
set data_path_in  [get_ports -filter "direction == input"  dp*]
set data_path_out [get_ports -filter "direction == output" dp*]
set_input_delay  {*}$outside -max [expr {$share_data_path * $clk_period}] $data_path_in
set_input_delay  {*}$outside -min 0                                      $data_path_in
set_output_delay {*}$outside -max [expr {$share_data_path * $clk_period}] $data_path_out
set_output_delay {*}$outside -min 0                                      $data_path_out

# ----------------------------------------------------------------------------
# Ports on hclk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite
set ahb_in  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set_input_delay  {*}$fabric -max [expr {$share_fabric * $hclk_period}] $ahb_in
set_input_delay  {*}$fabric -min 0                                    $ahb_in
set_output_delay {*}$fabric -max [expr {$share_fabric * $hclk_period}] $ahb_out
set_output_delay {*}$fabric -min 0                                    $ahb_out

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The last scan chain holds the hclk registers, the others the clk registers
set fabric_chain  [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_in  [get_ports [concat scan_en scan_mode $core_scan_in]]
set test_out [get_ports $core_scan_out]
set_input_delay  {*}$outside -max [expr {$share_other * $clk_period}] $test_in
set_input_delay  {*}$outside -min 0                                  $test_in
set_output_delay {*}$outside -max [expr {$share_other * $clk_period}] $test_out
set_output_delay {*}$outside -min 0                                  $test_out

set fabric_in  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_out [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay  {*}$fabric -max [expr {$share_other * $hclk_period}] $fabric_in
set_input_delay  {*}$fabric -min 0                                   $fabric_in
set_output_delay {*}$fabric -max [expr {$share_other * $hclk_period}] $fabric_out
set_output_delay {*}$fabric -min 0                                   $fabric_out

# ----------------------------------------------------------------------------
# Asynchronous reset ports
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and enter through synchronizers.
# In func and mbist they reach only the first synchronizer stage; in shift
# the scan bypass takes them to every register. A zero delay from the ideal
# edge of their own clocks keeps them timed without counting the tree's
# insertion delay, and each path is bounded to one core period.
set_input_delay -clock clk  -max 0 [get_ports rst_n]
set_input_delay -clock clk  -min 0 [get_ports rst_n]
set_input_delay -clock hclk -max 0 [get_ports hresetn]
set_input_delay -clock hclk -min 0 [get_ports hresetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The register crossing is a four-phase handshake whose request and acknowledge
# pass two-stage synchronizers, and whose data is held while the request is up.
# Each path from the fabric is bounded to one core period, so that held data
# has settled before the synchronized request can be seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same bound holds the acknowledge, read data and reset state going back.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise from the core to the fabric.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
