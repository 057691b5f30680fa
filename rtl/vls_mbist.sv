// ============================================================================
// vls_mbist.sv : March C- engine for the twelve SRAMs
// ============================================================================

module vls_mbist (
  input  logic        clk,
  input  logic        rst,

  // Control and result
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail,
  output logic        walk_start,
  input  logic        walk_busy,

  // Shared BIST bus to every SRAM wrapper
  output logic        bist_sel,
  output logic        bist_hold_rd_en,
  output logic        bist_hold_wr_en,
  output logic        bist_map_en,
  output logic        bist_map_we,
  output logic [7:0]  bist_addr,
  output logic        bist_checker,
  output logic        bist_value,
  output logic        bist_clear,

  // Sticky fail flags: [4:0] hold A, [9:5] hold B, [11:10] map A and B
  input  logic [11:0] sram_fail
);

endmodule
