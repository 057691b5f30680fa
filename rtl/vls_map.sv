// ============================================================================
// vls_map.sv : region map, two SRAMs, access arbiter and initialization walk
// ============================================================================

module vls_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request lookup
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index,
  output logic        lookup_grant,
  output logic [31:0] lookup_entry,

  // Conversion sequencer access
  input  logic        seq_valid,
  input  logic        seq_write,
  input  logic [8:0]  seq_index,
  input  logic [30:0] seq_wdata,
  output logic        seq_grant,
  output logic [31:0] seq_rdata,

  // Register access
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [8:0]  csr_index,
  input  logic [30:0] csr_wdata,
  input  logic        parity_invert,
  output logic        csr_grant,
  output logic [31:0] csr_rdata,

  // Initialization walk
  input  logic        map_valid,
  input  logic        walk_start,
  output logic        walk_busy,

  // BIST
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_checker,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

endmodule
