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

  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] background;
  logic        macro_clock;

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  // Background word: checkerboard bit i is value ^ i[0] ^ addr[0]
  assign background = {16{bist_value ^ (bist_checker & ~bist_addr[0]),
                          bist_value ^ (bist_checker &  bist_addr[0])}};

  assign access     = bist_sel ? bist_en    : en;
  assign write      = bist_sel ? bist_we    : we;
  assign address    = bist_sel ? bist_addr  : addr;
  assign write_data = bist_sel ? background : wdata;

  // --------------------------------------------------------------------------
  // Macro and its clock gate
  // --------------------------------------------------------------------------

  vls_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (macro_clock)
  );

  // The enable is held low in scan shift, where the gate runs free and the
  // flops feeding the port hold shift data.
  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (access & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rdata)
  );

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic        compare;
  logic [1:0]  expect_pair;
  logic [31:0] expect_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
    end else begin
      compare <= bist_sel & bist_en & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_sel && bist_en && !bist_we) begin
      expect_pair <= background[1:0];
    end
  end

  assign expect_word = {16{expect_pair}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare && rdata != expect_word) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
