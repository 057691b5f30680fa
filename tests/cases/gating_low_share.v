// ============================================================================
// gating_low_share.v : netlist with seven of ten flops gated
// ============================================================================

module gated_bank (clock, d, q);
  input clock;
  input [2:0] d;
  output [2:0] q;
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(clock), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1]  (.CLK(clock), .D(d[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \q_reg[2]  (.CLK(clock), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
endmodule

module gating_low_share (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire gclk_raw;
  wire gclk_buf;
  wire gclk_n;
  wire gclk_alias;
  wire gclk_on;

  // Gated branch through a buffer, an inverter and an alias
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk_raw));
  BUFx2_ASAP7_75t_R u_buffer (.A(gclk_raw), .Y(gclk_buf));
  INVx1_ASAP7_75t_SL u_inverter (.A(gclk_buf), .Y(gclk_n));
  assign gclk_alias = gclk_buf;
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gclk_buf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(gclk_buf), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg[2]  (.CLK(gclk_alias), .D(d[2]), .QN(q[2]));
  DFFLQNx1_ASAP7_75t_R \q_reg[3]  (.CLK(gclk_n), .D(d[3]), .QN(q[3]));
  gated_bank u_bank (.clock(gclk_buf), .d(d[6:4]), .q(q[6:4]));

  // Gate with its enable tied high, which gates nothing
  ICGx1_ASAP7_75t_R \u_always.u_icg  (.CLK(clk), .ENA(1'b1), .SE(scan_en), .GCLK(gclk_on));
  DFFHQNx1_ASAP7_75t_R \q_reg[7]  (.CLK(gclk_on), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R \q_reg[8]  (.CLK(gclk_on), .D(d[8]), .QN(q[8]));

  // Free-running clock
  DFFHQNx1_ASAP7_75t_R \q_reg[9]  (.CLK(clk), .D(d[9]), .QN(q[9]));
endmodule
