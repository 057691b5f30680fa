// ============================================================================
// vls_dec_lane.sv : RS(20,16) decoder lane, erasure plus one error
// ============================================================================

module vls_dec_lane
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               wake,
  input  logic               in_valid,
  input  logic [WORD_W-1:0]  in_word,
  input  logic [3:0]         in_device,
  output logic               out_valid,
  output logic [DATA_W-1:0]  out_data,
  output logic [1:0]         out_status
);

endmodule
