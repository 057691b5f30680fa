// ============================================================================
// vls_tb.sv : top-level testbench of the lockstep unit
// ============================================================================

module vls_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import vls_tb_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [vls_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [vls_pkg::SCAN_CHAINS-1:0] scan_out;

  logic         fe_req_valid;
  logic         fe_req_ready;
  logic [29:0]  fe_req_addr;
  logic         fe_req_write;
  logic [5:0]   fe_req_tag;
  logic [511:0] fe_req_data;
  logic         fe_rsp_valid;
  logic         fe_rsp_ready;
  logic [5:0]   fe_rsp_tag;
  logic         fe_rsp_write;
  logic [1:0]   fe_rsp_status;
  logic [511:0] fe_rsp_data;

  logic         sch_a_cmd_valid;
  logic         sch_a_cmd_write;
  logic         sch_a_cmd_raw;
  logic [28:0]  sch_a_cmd_addr;
  logic [6:0]   sch_a_cmd_tag;
  logic         sch_a_credit;
  logic         sch_a_wdone_valid;
  logic [6:0]   sch_a_wdone_tag;
  logic         sch_b_cmd_valid;
  logic         sch_b_cmd_write;
  logic         sch_b_cmd_raw;
  logic [28:0]  sch_b_cmd_addr;
  logic [6:0]   sch_b_cmd_tag;
  logic         sch_b_credit;
  logic         sch_b_wdone_valid;
  logic [6:0]   sch_b_wdone_tag;

  logic         dpa_rd_valid;
  logic         dpa_rd_ready;
  logic [319:0] dpa_rd_data;
  logic [6:0]   dpa_rd_tag;
  logic         dpa_rd_last;
  logic         dpa_rd_err;
  logic         dpa_wr_valid;
  logic         dpa_wr_ready;
  logic [319:0] dpa_wr_data;
  logic [6:0]   dpa_wr_tag;
  logic         dpa_wr_last;
  logic         dpb_rd_valid;
  logic         dpb_rd_ready;
  logic [319:0] dpb_rd_data;
  logic [6:0]   dpb_rd_tag;
  logic         dpb_rd_last;
  logic         dpb_rd_err;
  logic         dpb_wr_valid;
  logic         dpb_wr_ready;
  logic [319:0] dpb_wr_data;
  logic [6:0]   dpb_wr_tag;
  logic         dpb_wr_last;

  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  // One slave on the bus, so its own ready closes the loop. With the
  // default slave beside it, hready is the ready of the slave that owns the
  // data phase, and the default slave answers every data phase at once.
  logic block_data_phase = 1'b0;

  assign hready = (ahb_default_slave && !block_data_phase) ? 1'b1 : hreadyout;

  always @(posedge hclk) begin
    if (!hresetn)    block_data_phase <= 1'b0;
    else if (hready) block_data_phase <= hsel;
  end

  // ==========================================================================
  // Block and its environment
  // ==========================================================================

  vls dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_req_valid      (fe_req_valid),
    .fe_req_ready      (fe_req_ready),
    .fe_req_addr       (fe_req_addr),
    .fe_req_write      (fe_req_write),
    .fe_req_tag        (fe_req_tag),
    .fe_req_data       (fe_req_data),
    .fe_rsp_valid      (fe_rsp_valid),
    .fe_rsp_ready      (fe_rsp_ready),
    .fe_rsp_tag        (fe_rsp_tag),
    .fe_rsp_write      (fe_rsp_write),
    .fe_rsp_status     (fe_rsp_status),
    .fe_rsp_data       (fe_rsp_data),
    .sch_a_cmd_valid   (sch_a_cmd_valid),
    .sch_a_cmd_write   (sch_a_cmd_write),
    .sch_a_cmd_raw     (sch_a_cmd_raw),
    .sch_a_cmd_addr    (sch_a_cmd_addr),
    .sch_a_cmd_tag     (sch_a_cmd_tag),
    .sch_a_credit      (sch_a_credit),
    .sch_a_wdone_valid (sch_a_wdone_valid),
    .sch_a_wdone_tag   (sch_a_wdone_tag),
    .sch_b_cmd_valid   (sch_b_cmd_valid),
    .sch_b_cmd_write   (sch_b_cmd_write),
    .sch_b_cmd_raw     (sch_b_cmd_raw),
    .sch_b_cmd_addr    (sch_b_cmd_addr),
    .sch_b_cmd_tag     (sch_b_cmd_tag),
    .sch_b_credit      (sch_b_credit),
    .sch_b_wdone_valid (sch_b_wdone_valid),
    .sch_b_wdone_tag   (sch_b_wdone_tag),
    .dpa_rd_valid      (dpa_rd_valid),
    .dpa_rd_ready      (dpa_rd_ready),
    .dpa_rd_data       (dpa_rd_data),
    .dpa_rd_tag        (dpa_rd_tag),
    .dpa_rd_last       (dpa_rd_last),
    .dpa_rd_err        (dpa_rd_err),
    .dpa_wr_valid      (dpa_wr_valid),
    .dpa_wr_ready      (dpa_wr_ready),
    .dpa_wr_data       (dpa_wr_data),
    .dpa_wr_tag        (dpa_wr_tag),
    .dpa_wr_last       (dpa_wr_last),
    .dpb_rd_valid      (dpb_rd_valid),
    .dpb_rd_ready      (dpb_rd_ready),
    .dpb_rd_data       (dpb_rd_data),
    .dpb_rd_tag        (dpb_rd_tag),
    .dpb_rd_last       (dpb_rd_last),
    .dpb_rd_err        (dpb_rd_err),
    .dpb_wr_valid      (dpb_wr_valid),
    .dpb_wr_ready      (dpb_wr_ready),
    .dpb_wr_data       (dpb_wr_data),
    .dpb_wr_tag        (dpb_wr_tag),
    .dpb_wr_last       (dpb_wr_last),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp)
  );

  vls_fe_agent u_fe (
    .fe_req_valid  (fe_req_valid),
    .fe_req_ready  (fe_req_ready),
    .fe_req_addr   (fe_req_addr),
    .fe_req_write  (fe_req_write),
    .fe_req_tag    (fe_req_tag),
    .fe_req_data   (fe_req_data),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_ready  (fe_rsp_ready),
    .fe_rsp_tag    (fe_rsp_tag),
    .fe_rsp_write  (fe_rsp_write),
    .fe_rsp_status (fe_rsp_status),
    .fe_rsp_data   (fe_rsp_data)
  );

  vls_sched_model #(.SUB(0)) u_sched_a (
    .cmd_valid   (sch_a_cmd_valid),
    .cmd_write   (sch_a_cmd_write),
    .cmd_raw     (sch_a_cmd_raw),
    .cmd_addr    (sch_a_cmd_addr),
    .cmd_tag     (sch_a_cmd_tag),
    .credit      (sch_a_credit),
    .wdone_valid (sch_a_wdone_valid),
    .wdone_tag   (sch_a_wdone_tag)
  );

  vls_sched_model #(.SUB(1)) u_sched_b (
    .cmd_valid   (sch_b_cmd_valid),
    .cmd_write   (sch_b_cmd_write),
    .cmd_raw     (sch_b_cmd_raw),
    .cmd_addr    (sch_b_cmd_addr),
    .cmd_tag     (sch_b_cmd_tag),
    .credit      (sch_b_credit),
    .wdone_valid (sch_b_wdone_valid),
    .wdone_tag   (sch_b_wdone_tag)
  );

  vls_dp_model #(.SUB(0)) u_dp_a (
    .rd_valid (dpa_rd_valid),
    .rd_ready (dpa_rd_ready),
    .rd_data  (dpa_rd_data),
    .rd_tag   (dpa_rd_tag),
    .rd_last  (dpa_rd_last),
    .rd_err   (dpa_rd_err),
    .wr_valid (dpa_wr_valid),
    .wr_ready (dpa_wr_ready),
    .wr_data  (dpa_wr_data),
    .wr_tag   (dpa_wr_tag),
    .wr_last  (dpa_wr_last)
  );

  vls_dp_model #(.SUB(1)) u_dp_b (
    .rd_valid (dpb_rd_valid),
    .rd_ready (dpb_rd_ready),
    .rd_data  (dpb_rd_data),
    .rd_tag   (dpb_rd_tag),
    .rd_last  (dpb_rd_last),
    .rd_err   (dpb_rd_err),
    .wr_valid (dpb_wr_valid),
    .wr_ready (dpb_wr_ready),
    .wr_data  (dpb_wr_data),
    .wr_tag   (dpb_wr_tag),
    .wr_last  (dpb_wr_last)
  );

  vls_ahb_master u_ahb (
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // ==========================================================================
  // Run and watchdog
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 400000;

  initial begin
    vls_test_pkg::vls_test test;
    test = new();
    test.run();
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL: %0d checks failed", failures);
      $finish;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.909;
  int  high_ps   = 454;
  int  low_ps    = 455;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The fabric clock is offset by half a picosecond, so that no edge of it
  // meets an edge of clk and both simulators order the crossings alike.
  // A test may move the fabric clock against clk by stretching one low phase
  // by whole picoseconds, which keeps the half-picosecond offset.
  initial begin
    #(370.5ps);
    forever begin
      hclk = 1'b1;
      #(1250ps);
      hclk = 1'b0;
      #(1250ps);
      if (hclk_shift_ps > 0) begin
        #(hclk_shift_ps * 1ps);
        hclk_shift_ps = 0;
      end
    end
  end

  // ==========================================================================
  // Core cycle: drive and sample at the falling edge, away from the block's edge
  // ==========================================================================

  int core_reset_cycles   = 0;
  int fabric_reset_cycles = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge hclk) begin
    hcycle++;
  end

  // A reset acts through the block's synchronizers, so ports are judged idle
  // only some cycles after its assertion.
  localparam int RESET_SETTLE        = 6;
  localparam int RESET_SETTLE_FABRIC = 4;

  int fabric_released = -1;

  // A core reset may also be asserted just before a rising edge of clk
  always @(negedge clk) begin
    if (core_reset_req && rst_n && core_reset_lead_ps > 0) begin
      #((low_ps - core_reset_lead_ps) * 1ps);
      rst_n = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (!(core_reset_req && rst_n && core_reset_lead_ps > 0)) rst_n = !core_reset_req;
    rst_n_drive = rst_n;
    if (!rst_n) begin
      core_reset_cycles++;
      core_live = 1'b0;
      fe_ready_rose = -1;
    end else begin
      if (core_reset_cycles >= 4) core_live = 1'b1;
      if (core_reset_cycles > 0) core_released = cycle;
      core_reset_cycles = 0;
    end
    fe_ready_now = (fe_req_ready === 1'b1);
    if (rst_n && fe_ready_now && fe_ready_rose < 0) fe_ready_rose = cycle;

    u_sched_a.tick();
    u_sched_b.tick();
    u_dp_a.tick();
    u_dp_b.tick();
    u_fe.tick();
    core_monitor();
  end

  always @(negedge hclk) begin
    hresetn       = !fabric_reset_req;
    hresetn_drive = hresetn;
    if (!hresetn) begin
      fabric_reset_cycles++;
      fabric_live = 1'b0;
      fabric_released = -1;
    end else begin
      if (fabric_reset_cycles >= 4) begin
        fabric_live     = 1'b1;
        fabric_released = 0;
      end else if (fabric_released >= 0) begin
        fabric_released++;
      end
      fabric_reset_cycles = 0;
    end
    u_ahb.tick();
    fabric_monitor();
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  function automatic void core_monitor();
    if (core_live) begin
      if ($isunknown({fe_req_ready, fe_rsp_valid, sch_a_cmd_valid, sch_b_cmd_valid,
                      dpa_rd_ready, dpb_rd_ready, dpa_wr_valid, dpb_wr_valid})) begin
        fail("a control output of the core is unknown");
      end
    end
    if (!rst_n && core_reset_cycles >= RESET_SETTLE) begin
      if (fe_req_ready !== 1'b0 || fe_rsp_valid !== 1'b0 || sch_a_cmd_valid !== 1'b0 ||
          sch_b_cmd_valid !== 1'b0 || dpa_rd_ready !== 1'b0 || dpb_rd_ready !== 1'b0 ||
          dpa_wr_valid !== 1'b0 || dpb_wr_valid !== 1'b0) begin
        fail("a core port offers a transfer while rst_n is asserted");
      end
    end
  endfunction

  // hreadyout stays low over the synchronized fabric reset, which ends two
  // cycles after hresetn rises, and one cycle more, so that a transfer
  // started then waits. The flag shown at this falling edge is the one that
  // the next rising edge samples.
  function automatic void fabric_monitor();
    if (fabric_live && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp is unknown");
    if (!hresetn && fabric_reset_cycles >= RESET_SETTLE_FABRIC && hreadyout !== 1'b0) begin
      fail("hreadyout not low while hresetn is asserted");
    end
    if (fabric_released >= 0 && fabric_released <= 2) begin
      if (hreadyout !== 1'b0) begin
        fail($sformatf("hreadyout high in hclk cycle %0d after hresetn rose", fabric_released + 1));
      end
    end
  endfunction

endmodule
