// ============================================================================
// vls_scan_tb.f : files of the scan shift testbench, less the netlist
// ============================================================================

rtl/vls_pkg.sv
sim/fakeram7_256x32.sv
sim/fakeregfile_128x64.sv
tb/gate/vls_scan_tb.sv
