// ============================================================================
// vls_reset_sync.sv : reset synchronizer, synchronous assert and release
// ============================================================================

module vls_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;
  logic reset_in;
  logic functional;

  // Assertion is synchronized as well as release, so that a reset arriving
  // near an edge cannot hit some bits of a map write and miss others.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // Scan bypass built from kit cells, so that the mode's case analysis on
  // scan_mode cuts the port's path in the functional modes
  INVx1_ASAP7_75t_R u_reset_in (
    .A (rst_n_in),
    .Y (reset_in)
  );

  INVx1_ASAP7_75t_R u_functional (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in),
    .B1 (functional),
    .B2 (held),
    .Y  (rst)
  );

endmodule
