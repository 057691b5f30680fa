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

  logic        read_access;
  logic        write_access;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] background;
  logic        read_clock;
  logic        write_clock;

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  // Background word: checkerboard bit i is value ^ i[0] ^ addr[0]
  assign background    = {32{bist_value ^ (bist_checker & ~bist_addr[0]),
                             bist_value ^ (bist_checker &  bist_addr[0])}};

  assign read_access   = bist_sel ? bist_rd_en : rd_en;
  assign write_access  = bist_sel ? bist_wr_en : wr_en;
  assign read_address  = bist_sel ? bist_addr  : rd_addr;
  assign write_address = bist_sel ? bist_addr  : wr_addr;
  assign write_data    = bist_sel ? background : wr_data;
  assign write_mask    = bist_sel ? '1         : wr_mask;

  // --------------------------------------------------------------------------
  // Macro and its clock gates
  // --------------------------------------------------------------------------

  vls_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  vls_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  // Enables are held low in scan shift, where the gates run free and the
  // flops feeding the ports hold shift data.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_access & ~scan_en),
    .wen_in    (write_access & ~scan_en),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (rd_data)
  );

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic        compare;
  logic [1:0]  expect_pair;
  logic [63:0] expect_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
    end else begin
      compare <= bist_sel & bist_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_sel && bist_rd_en) begin
      expect_pair <= background[1:0];
    end
  end

  assign expect_word = {32{expect_pair}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare && rd_data != expect_word) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
