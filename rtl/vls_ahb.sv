// ============================================================================
// vls_ahb.sv : AHB-Lite slave and fabric half of the register crossing
// ============================================================================

module vls_ahb (
  input  logic        hclk,
  input  logic        rst_fab,

  // AHB-Lite
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Register crossing, four-phase, data held while the request is high
  output logic        xreq,
  output logic [9:0]  xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,

  // Core state seen from the fabric
  input  logic        core_in_reset,
  input  logic        core_map_valid,
  output logic        fab_map_valid
);

endmodule
