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

  // Assertion is synchronized as well as release, so that a reset arriving
  // near an edge cannot hit some bits of a map write and miss others.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // Scan test drives the reset straight from the port
  assign rst = scan_mode ? ~rst_n_in : held;

endmodule
