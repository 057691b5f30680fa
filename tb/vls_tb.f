// ============================================================================
// vls_tb.f : files of the top-level testbench
// ============================================================================

rtl/vls_pkg.sv
rtl/vls_gf_pkg.sv
rtl/vls_sync.sv
rtl/vls_reset_sync.sv
rtl/vls_clock_gate.sv
rtl/vls_sram_hold.sv
rtl/vls_sram_map.sv
rtl/vls_map.sv
rtl/vls_ahb.sv
rtl/vls_csr.sv
rtl/vls_mbist.sv
rtl/vls_dec_lane.sv
rtl/vls_enc_lane.sv
rtl/vls_encode.sv
rtl/vls_hold.sv
rtl/vls_beat_fifo.sv
rtl/vls_cmd_queue.sv
rtl/vls_wr_beat.sv
rtl/vls_intake.sv
rtl/vls_conv.sv
rtl/vls_rsp.sv
rtl/vls_sub.sv
rtl/vls_tracker.sv
rtl/vls.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeregfile_128x64.sv
model/vls_ref_pkg.sv
tb/vls_tb_pkg.sv
tb/vls_sb_pkg.sv
tb/vls_test_pkg.sv
tb/vls_fe_agent.sv
tb/vls_sched_model.sv
tb/vls_dp_model.sv
tb/vls_ahb_master.sv
tb/vls_tb.sv
