// ============================================================================
// vls_csr.sv : core-domain registers and core half of the crossing
// ============================================================================

module vls_csr
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Register crossing from the fabric domain
  input  logic               xreq,
  input  logic [9:0]         xaddr,
  input  logic               xwrite,
  input  logic [31:0]        xwdata,
  output logic               xack,
  output logic [31:0]        xrdata,
  input  logic               fab_in_reset,
  input  logic               fab_map_valid,

  // Control
  output logic               offline,
  output logic               map_valid,
  output logic               parity_invert,

  // Status
  input  logic               idle,
  input  logic               walk_busy,

  // Map access
  output logic               map_valid_req,
  output logic               map_write,
  output logic [8:0]         map_index,
  output logic [30:0]        map_wdata,
  input  logic               map_grant,
  input  logic [31:0]        map_rdata,

  // Conversion
  output logic               conv_start,
  output logic               conv_sub,
  output logic [7:0]         conv_region,
  output logic [13:0]        conv_last,
  input  logic               conv_busy,
  input  logic               conv_done,
  input  logic               conv_error,
  input  logic [13:0]        conv_row,

  // Error events, one bit for each subchannel, and the log record
  input  logic [1:0]         ev_corrected,
  input  logic [1:0]         ev_uncorrectable,
  input  logic [1:0]         ev_stray,
  input  logic               ev_parity,
  input  logic               log_valid,
  input  logic [1:0]         log_kind,
  input  logic [ADDR_W-1:0]  log_addr,
  input  logic [TAG_W-1:0]   log_tag,

  // Memory BIST
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [11:0]        bist_fail,
  input  logic               bist_clear_map_valid
);

endmodule
