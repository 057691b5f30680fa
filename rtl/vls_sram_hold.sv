// ============================================================================
// vls_sram_hold.sv : holding-buffer register file wrapper with BIST port
// ============================================================================

module vls_sram_hold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Read port, data valid the cycle after rd_en and held until the next read
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  // Write port
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,

  // BIST, compared inside the wrapper
  input  logic        bist_sel,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_addr,
  input  logic        bist_checker,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

endmodule
