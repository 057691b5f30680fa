// ============================================================================
// vls_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

module vls_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import vls_pkg::*;

  localparam int RESET_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    forever begin
      #455ps clk = 1'b1;
      #454ps clk = 1'b0;
    end
  end

  // Started off the core clock's edges, since the two are asynchronous
  initial begin
    #300ps;
    forever begin
      #1250ps hclk = ~hclk;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test, every input idle
  // --------------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   fe_req_ready;
  logic                   fe_rsp_valid;
  logic [FE_TAG_W-1:0]    fe_rsp_tag;
  logic                   fe_rsp_write;
  logic [1:0]             fe_rsp_status;
  logic [LINE_W-1:0]      fe_rsp_data;
  logic                   sch_a_cmd_valid;
  logic                   sch_a_cmd_write;
  logic                   sch_a_cmd_raw;
  logic [CMD_W-1:0]       sch_a_cmd_addr;
  logic [TAG_W-1:0]       sch_a_cmd_tag;
  logic                   sch_b_cmd_valid;
  logic                   sch_b_cmd_write;
  logic                   sch_b_cmd_raw;
  logic [CMD_W-1:0]       sch_b_cmd_addr;
  logic [TAG_W-1:0]       sch_b_cmd_tag;
  logic                   dpa_rd_ready;
  logic                   dpa_wr_valid;
  logic [BEAT_W-1:0]      dpa_wr_data;
  logic [TAG_W-1:0]       dpa_wr_tag;
  logic                   dpa_wr_last;
  logic                   dpb_rd_ready;
  logic                   dpb_wr_valid;
  logic [BEAT_W-1:0]      dpb_wr_data;
  logic [TAG_W-1:0]       dpb_wr_tag;
  logic                   dpb_wr_last;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;

  vls u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .fe_req_valid      (1'b0),
    .fe_req_ready      (fe_req_ready),
    .fe_req_addr       ('0),
    .fe_req_write      (1'b0),
    .fe_req_tag        ('0),
    .fe_req_data       ('0),
    .fe_rsp_valid      (fe_rsp_valid),
    .fe_rsp_ready      (1'b1),
    .fe_rsp_tag        (fe_rsp_tag),
    .fe_rsp_write      (fe_rsp_write),
    .fe_rsp_status     (fe_rsp_status),
    .fe_rsp_data       (fe_rsp_data),
    .sch_a_cmd_valid   (sch_a_cmd_valid),
    .sch_a_cmd_write   (sch_a_cmd_write),
    .sch_a_cmd_raw     (sch_a_cmd_raw),
    .sch_a_cmd_addr    (sch_a_cmd_addr),
    .sch_a_cmd_tag     (sch_a_cmd_tag),
    .sch_a_credit      (1'b0),
    .sch_a_wdone_valid (1'b0),
    .sch_a_wdone_tag   ('0),
    .sch_b_cmd_valid   (sch_b_cmd_valid),
    .sch_b_cmd_write   (sch_b_cmd_write),
    .sch_b_cmd_raw     (sch_b_cmd_raw),
    .sch_b_cmd_addr    (sch_b_cmd_addr),
    .sch_b_cmd_tag     (sch_b_cmd_tag),
    .sch_b_credit      (1'b0),
    .sch_b_wdone_valid (1'b0),
    .sch_b_wdone_tag   ('0),
    .dpa_rd_valid      (1'b0),
    .dpa_rd_ready      (dpa_rd_ready),
    .dpa_rd_data       ('0),
    .dpa_rd_tag        ('0),
    .dpa_rd_last       (1'b0),
    .dpa_rd_err        (1'b0),
    .dpa_wr_valid      (dpa_wr_valid),
    .dpa_wr_ready      (1'b1),
    .dpa_wr_data       (dpa_wr_data),
    .dpa_wr_tag        (dpa_wr_tag),
    .dpa_wr_last       (dpa_wr_last),
    .dpb_rd_valid      (1'b0),
    .dpb_rd_ready      (dpb_rd_ready),
    .dpb_rd_data       ('0),
    .dpb_rd_tag        ('0),
    .dpb_rd_last       (1'b0),
    .dpb_rd_err        (1'b0),
    .dpb_wr_valid      (dpb_wr_valid),
    .dpb_wr_ready      (1'b1),
    .dpb_wr_data       (dpb_wr_data),
    .dpb_wr_tag        (dpb_wr_tag),
    .dpb_wr_last       (dpb_wr_last),
    .hsel              (1'b0),
    .haddr             ('0),
    .htrans            (2'b00),
    .hwrite            (1'b0),
    .hsize             (3'd2),
    .hburst            (3'd0),
    .hprot             (4'd0),
    .hwdata            ('0),
    .hready            (1'b1),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp)
  );

  // --------------------------------------------------------------------------
  // Unknown values seen
  // --------------------------------------------------------------------------

  int unknown_samples[string];
  int cycle;

  function automatic void sample(input string name, input logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        $display("cycle %0d after reset: %s unknown", cycle, name);
        unknown_samples[name] = 0;
      end
      unknown_samples[name] += 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  bit core_checking   = 1'b0;
  bit fabric_checking = 1'b0;

  // Both resets together, each for at least four cycles of its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end else begin
      cycle <= 0;
    end
  end

  initial begin
    @(posedge rst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    core_checking = 1'b0;
  end

  initial begin
    @(posedge hresetn);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    fabric_checking = 1'b1;
    @(negedge core_checking);
    fabric_checking = 1'b0;
  end

  // Sampled between the edges
  always @(negedge clk) begin
    if (core_checking) begin
      sample("fe_req_ready",    fe_req_ready);
      sample("fe_rsp_valid",    fe_rsp_valid);
      sample("sch_a_cmd_valid", sch_a_cmd_valid);
      sample("sch_a_cmd_write", sch_a_cmd_write);
      sample("sch_a_cmd_raw",   sch_a_cmd_raw);
      sample("sch_b_cmd_valid", sch_b_cmd_valid);
      sample("sch_b_cmd_write", sch_b_cmd_write);
      sample("sch_b_cmd_raw",   sch_b_cmd_raw);
      sample("dpa_rd_ready",    dpa_rd_ready);
      sample("dpa_wr_valid",    dpa_wr_valid);
      sample("dpa_wr_last",     dpa_wr_last);
      sample("dpb_rd_ready",    dpb_rd_ready);
      sample("dpb_wr_valid",    dpb_wr_valid);
      sample("dpb_wr_last",     dpb_wr_last);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      sample("hreadyout", hreadyout);
      sample("hresp",     hresp);
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    @(posedge core_checking);
    @(negedge core_checking);
    foreach (unknown_samples[name]) begin
      $display("%s unknown in %0d samples", name, unknown_samples[name]);
    end
    $display("FIGURE unknown_control_outputs %0d", unknown_samples.num());
    if (unknown_samples.num() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
