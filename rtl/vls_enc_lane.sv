// ============================================================================
// vls_enc_lane.sv : RS(20,16) encoder lane
// ============================================================================

module vls_enc_lane
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               wake,
  input  logic               in_valid,
  input  logic [DATA_W-1:0]  in_data,
  output logic               out_valid,
  output logic [CHECK_W-1:0] out_check
);

  import vls_gf_pkg::*;

  // --------------------------------------------------------------------------
  // Valid and lane clock gate
  // --------------------------------------------------------------------------

  logic wake_q;
  logic gate_enable_q;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      wake_q    <= wake;
      out_valid <= in_valid;
    end
  end

  // The enable also holds one cycle past wake, so that a wake pulse two
  // cycles ahead of in_valid still opens the gate for the check register.
  always_ff @(posedge clk) begin
    gate_enable_q <= rst | wake | wake_q | in_valid | out_valid;
  end

  vls_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Check symbols
  // --------------------------------------------------------------------------

  logic [CHECK_W-1:0] check;

  always_comb begin
    for (int i = 0; i < CHECK_W; i++) begin
      check[i] = ^(in_data & ENCODER_MATRIX[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      out_check <= check;
    end
  end

endmodule
