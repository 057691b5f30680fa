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

endmodule
