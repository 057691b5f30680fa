// ============================================================================
// vls_sram_map.sv : region map SRAM wrapper with BIST port
// ============================================================================

module vls_sram_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Single port, read data valid the cycle after a read and held until the next
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST, compared inside the wrapper
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_checker,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

endmodule
