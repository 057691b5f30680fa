// ============================================================================
// vls_hold.sv : holding buffer of one subchannel, five register files
// ============================================================================

module vls_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Functional ports, one stored beat per row
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [319:0] rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [319:0] wr_data,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_rd_en,
  input  logic         bist_wr_en,
  input  logic [6:0]   bist_addr,
  input  logic         bist_checker,
  input  logic         bist_value,
  input  logic         bist_clear,
  output logic [4:0]   bist_fail
);

  // Bank m holds stored bits [64m+63:64m], so codeword k sits in banks k and k+1

  vls_sram_hold u_bank_0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[63:0]),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[63:0]),
    .wr_mask      ({64{1'b1}}),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  vls_sram_hold u_bank_1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[127:64]),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[127:64]),
    .wr_mask      ({64{1'b1}}),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  vls_sram_hold u_bank_2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[191:128]),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[191:128]),
    .wr_mask      ({64{1'b1}}),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  vls_sram_hold u_bank_3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[255:192]),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[255:192]),
    .wr_mask      ({64{1'b1}}),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  vls_sram_hold u_bank_4 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[319:256]),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[319:256]),
    .wr_mask      ({64{1'b1}}),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_wr_en   (bist_wr_en),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

endmodule
