// ============================================================================
// vls_fabric_tb.sv : unit testbench for registers, region map and BIST
// ============================================================================

module vls_fabric_tb;
  import vls_pkg::*;

  // --------------------------------------------------------------------------
  // Register offsets and constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID            = 32'h000;
  localparam logic [31:0] CTRL          = 32'h004;
  localparam logic [31:0] STATUS        = 32'h008;
  localparam logic [31:0] CORE_RESET    = 32'h00C;
  localparam logic [31:0] MAP_INDEX     = 32'h010;
  localparam logic [31:0] MAP_DATA      = 32'h014;
  localparam logic [31:0] CONV_CTRL     = 32'h020;
  localparam logic [31:0] CONV_LAST     = 32'h024;
  localparam logic [31:0] CONV_STATUS   = 32'h028;
  localparam logic [31:0] ERR_CORRECTED = 32'h030;
  localparam logic [31:0] ERR_UNCORR    = 32'h034;
  localparam logic [31:0] ERR_STRAY     = 32'h038;
  localparam logic [31:0] ERR_PARITY    = 32'h03C;
  localparam logic [31:0] ERR_LOG_ADDR  = 32'h040;
  localparam logic [31:0] ERR_LOG_INFO  = 32'h044;
  localparam logic [31:0] BIST_CTRL     = 32'h050;
  localparam logic [31:0] BIST_STATUS   = 32'h054;
  localparam logic [31:0] BIST_FAIL     = 32'h058;

  localparam logic [31:0] ID_VALUE = 32'h564C_5301;
  localparam int          WALK     = 256;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic rst_fab;

  initial begin
    forever begin
      #455ps clk = 1'b1;
      #454ps clk = 1'b0;
    end
  end

  initial begin
    #300ps;
    forever begin
      #1250ps hclk = 1'b1;
      #1250ps hclk = 1'b0;
    end
  end

  vls_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  vls_reset_sync u_reset_fab (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (1'b0),
    .rst       (rst_fab)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        scan_en = 1'b0;

  logic        hsel    = 1'b0;
  logic [31:0] haddr   = '0;
  logic [1:0]  htrans  = '0;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = 3'd2;
  logic [31:0] hwdata  = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        xreq;
  logic [9:0]  xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        fab_map_valid;

  logic        offline;
  logic        map_valid;
  logic        parity_invert;
  logic        idle = 1'b1;

  logic        csr_valid;
  logic        csr_write;
  logic [8:0]  csr_index;
  logic [30:0] csr_wdata;
  logic        csr_grant;
  logic [31:0] csr_rdata;

  logic        lookup_valid = 1'b0;
  logic [8:0]  lookup_index = '0;
  logic        lookup_grant;
  logic [31:0] lookup_entry;
  logic        seq_valid    = 1'b0;
  logic        seq_write    = 1'b0;
  logic [8:0]  seq_index    = '0;
  logic [30:0] seq_wdata    = '0;
  logic        seq_grant;
  logic [31:0] seq_rdata;

  logic        conv_start;
  logic        conv_sub;
  logic [7:0]  conv_region;
  logic [13:0] conv_last;
  logic        conv_busy  = 1'b0;
  logic        conv_done  = 1'b0;
  logic        conv_error = 1'b0;
  logic [13:0] conv_row   = '0;

  logic [1:0]        ev_corrected     = '0;
  logic [1:0]        ev_uncorrectable = '0;
  logic [1:0]        ev_stray         = '0;
  logic              ev_parity        = 1'b0;
  logic              log_valid        = 1'b0;
  logic [1:0]        log_kind         = '0;
  logic [ADDR_W-1:0] log_addr         = '0;
  logic [TAG_W-1:0]  log_tag          = '0;

  logic        walk_start;
  logic        walk_busy;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail;
  logic        bist_sel;
  logic        bist_hold_rd_en;
  logic        bist_hold_wr_en;
  logic        bist_map_en;
  logic        bist_map_we;
  logic [7:0]  bist_addr;
  logic        bist_checker;
  logic        bist_value;
  logic        bist_clear;
  logic [11:0] sram_fail;

  vls_ahb u_ahb (
    .hclk           (hclk),
    .rst_fab        (rst_fab),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (3'd0),
    .hprot          (4'd0),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .xreq           (xreq),
    .xaddr          (xaddr),
    .xwrite         (xwrite),
    .xwdata         (xwdata),
    .xack           (xack),
    .xrdata         (xrdata),
    .core_in_reset  (rst),
    .core_map_valid (map_valid),
    .fab_map_valid  (fab_map_valid)
  );

  vls_csr u_csr (
    .clk                  (clk),
    .rst                  (rst),
    .xreq                 (xreq),
    .xaddr                (xaddr),
    .xwrite               (xwrite),
    .xwdata               (xwdata),
    .xack                 (xack),
    .xrdata               (xrdata),
    .fab_in_reset         (rst_fab),
    .fab_map_valid        (fab_map_valid),
    .offline              (offline),
    .map_valid            (map_valid),
    .parity_invert        (parity_invert),
    .idle                 (idle),
    .walk_busy            (walk_busy),
    .map_valid_req        (csr_valid),
    .map_write            (csr_write),
    .map_index            (csr_index),
    .map_wdata            (csr_wdata),
    .map_grant            (csr_grant),
    .map_rdata            (csr_rdata),
    .conv_start           (conv_start),
    .conv_sub             (conv_sub),
    .conv_region          (conv_region),
    .conv_last            (conv_last),
    .conv_busy            (conv_busy),
    .conv_done            (conv_done),
    .conv_error           (conv_error),
    .conv_row             (conv_row),
    .ev_corrected         (ev_corrected),
    .ev_uncorrectable     (ev_uncorrectable),
    .ev_stray             (ev_stray),
    .ev_parity            (ev_parity),
    .log_valid            (log_valid),
    .log_kind             (log_kind),
    .log_addr             (log_addr),
    .log_tag              (log_tag),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail            (bist_fail),
    .bist_clear_map_valid (walk_start)
  );

  vls_map u_map (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_grant  (lookup_grant),
    .lookup_entry  (lookup_entry),
    .seq_valid     (seq_valid),
    .seq_write     (seq_write),
    .seq_index     (seq_index),
    .seq_wdata     (seq_wdata),
    .seq_grant     (seq_grant),
    .seq_rdata     (seq_rdata),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_index     (csr_index),
    .csr_wdata     (csr_wdata),
    .parity_invert (parity_invert),
    .csr_grant     (csr_grant),
    .csr_rdata     (csr_rdata),
    .map_valid     (map_valid),
    .walk_start    (walk_start),
    .walk_busy     (walk_busy),
    .bist_sel      (bist_sel),
    .bist_en       (bist_map_en),
    .bist_we       (bist_map_we),
    .bist_addr     (bist_addr),
    .bist_checker  (bist_checker),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (sram_fail[11:10])
  );

  vls_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail            (bist_fail),
    .walk_start      (walk_start),
    .walk_busy       (walk_busy),
    .bist_sel        (bist_sel),
    .bist_hold_rd_en (bist_hold_rd_en),
    .bist_hold_wr_en (bist_hold_wr_en),
    .bist_map_en     (bist_map_en),
    .bist_map_we     (bist_map_we),
    .bist_addr       (bist_addr),
    .bist_checker    (bist_checker),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .sram_fail       (sram_fail)
  );

  // --------------------------------------------------------------------------
  // Holding-buffer wrappers, five for each subchannel
  // --------------------------------------------------------------------------

  logic [4:0]   hold_rd_en   = '0;
  logic [34:0]  hold_rd_addr = '0;
  logic [319:0] hold_rd_data;
  logic [4:0]   hold_wr_en   = '0;
  logic [34:0]  hold_wr_addr = '0;
  logic [319:0] hold_wr_data = '0;
  logic [319:0] hold_wr_mask = '0;
  logic [319:0] hold_b_rd_data;

  if (1) begin : u_hold_a
    vls_sram_hold u_bank [4:0] (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .rd_en        (hold_rd_en),
      .rd_addr      (hold_rd_addr),
      .rd_data      (hold_rd_data),
      .wr_en        (hold_wr_en),
      .wr_addr      (hold_wr_addr),
      .wr_data      (hold_wr_data),
      .wr_mask      (hold_wr_mask),
      .bist_sel     (bist_sel),
      .bist_rd_en   (bist_hold_rd_en),
      .bist_wr_en   (bist_hold_wr_en),
      .bist_addr    (bist_addr[6:0]),
      .bist_checker (bist_checker),
      .bist_value   (bist_value),
      .bist_clear   (bist_clear),
      .bist_fail    (sram_fail[4:0])
    );
  end

  if (1) begin : u_hold_b
    vls_sram_hold u_bank [4:0] (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .rd_en        (5'd0),
      .rd_addr      (35'd0),
      .rd_data      (hold_b_rd_data),
      .wr_en        (5'd0),
      .wr_addr      (35'd0),
      .wr_data      (320'd0),
      .wr_mask      (320'd0),
      .bist_sel     (bist_sel),
      .bist_rd_en   (bist_hold_rd_en),
      .bist_wr_en   (bist_hold_wr_en),
      .bist_addr    (bist_addr[6:0]),
      .bist_checker (bist_checker),
      .bist_value   (bist_value),
      .bist_clear   (bist_clear),
      .bist_fail    (sram_fail[9:5])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int checks   = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("FAIL %s", what);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $error("FAIL %s: read %08h, expected %08h", what, seen, wanted);
    end
  endtask

  // Every ERROR response takes two cycles, the first with hreadyout low
  int error_responses;

  initial begin
    logic hresp_last;
    logic hreadyout_last;
    error_responses = 0;
    hresp_last      = 1'b0;
    hreadyout_last  = 1'b1;
    forever begin
      @(negedge hclk);
      if (hresp && hreadyout) begin
        error_responses++;
        check(hresp_last && !hreadyout_last, "ERROR response over two cycles");
      end
      hresp_last     = hresp;
      hreadyout_last = hreadyout;
    end
  end

  // Operations on the shared BIST bus
  int bist_map_reads;
  int bist_map_writes;
  int bist_hold_reads;
  int bist_hold_writes;
  int bist_checker_ops;

  initial begin
    bist_map_reads   = 0;
    bist_map_writes  = 0;
    bist_hold_reads  = 0;
    bist_hold_writes = 0;
    bist_checker_ops = 0;
    forever begin
      @(negedge clk);
      if (bist_sel === 1'b1 && bist_map_en === 1'b1) begin
        bist_map_reads   += int'(!bist_map_we);
        bist_map_writes  += int'(bist_map_we);
        bist_hold_reads  += int'(bist_hold_rd_en);
        bist_hold_writes += int'(bist_hold_wr_en);
        bist_checker_ops += int'(bist_checker);
        if ((bist_hold_rd_en || bist_hold_wr_en) && bist_addr[7]) begin
          check(1'b0, "holding buffers see addresses 0 to 127 only");
        end
      end
    end
  end

  // Length of the walk_busy pulse after the last core reset
  int walk_cycles;

  initial begin
    walk_cycles = 0;
    forever begin
      @(negedge clk);
      if (rst) begin
        walk_cycles = 0;
      end else if (walk_busy && !bist_busy) begin
        walk_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB master, driving just after a falling hclk edge
  // --------------------------------------------------------------------------

  realtime hclk_fall_time = -1.0;

  task automatic wait_hclk_fall;
    @(negedge hclk);
    hclk_fall_time = $realtime;
  endtask

  // A call made just after a falling edge starts its address phase at once,
  // so that it overlaps the last data phase of the call before.
  task automatic ahb(input logic [31:0] address, input bit write, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] rdata, output bit error);
    if ($realtime != hclk_fall_time) begin
      wait_hclk_fall();
    end
    while (!hreadyout) begin
      wait_hclk_fall();
    end
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    wait_hclk_fall();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      wait_hclk_fall();
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb(address, 1'b1, data, 3'd2, unused, error);
    check(!error, $sformatf("write %03h answered OKAY", address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb(address, 1'b0, '0, 3'd2, data, error);
    check(!error, $sformatf("read %03h answered OKAY", address));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check_value(data, wanted, what);
  endtask

  task automatic reg_expect_error(input logic [31:0] address, input bit write, input logic [2:0] size,
                                  input string what);
    logic [31:0] data;
    bit          error;
    ahb(address, write, '0, size, data, error);
    check(error, what);
  endtask

  task automatic map_write(input logic [8:0] index, input logic [31:0] data);
    reg_write(MAP_INDEX, {23'd0, index});
    reg_write(MAP_DATA, data);
  endtask

  task automatic map_expect(input logic [8:0] index, input logic [31:0] wanted, input string what);
    reg_write(MAP_INDEX, {23'd0, index});
    reg_expect(MAP_DATA, wanted, what);
  endtask

  function automatic logic [31:0] with_parity(input logic [30:0] fields);
    return {^fields, fields};
  endfunction

  // --------------------------------------------------------------------------
  // Core-side stimulus, driven just after a falling clk edge
  // --------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      wait_hclk_fall();
    end
  endtask

  task automatic lookup_expect(input logic [8:0] index, input logic [31:0] wanted, input string what);
    int wait_cycles;
    lookup_valid = 1'b1;
    lookup_index = index;
    wait_cycles  = 0;
    while (!lookup_grant) begin
      @(negedge clk);
      wait_cycles++;
      check(wait_cycles < 1000, "lookup granted");
    end
    @(negedge clk);
    lookup_valid = 1'b0;
    check_value(lookup_entry, wanted, what);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    wait_hclk_fall();
    hresetn = 1'b0;
    hclk_cycles(cycles);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_reset_end;
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    while (rst !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Firmware waits for CORE_RESET to clear before it touches core registers
  task automatic wait_core_ready;
    logic [31:0] data;
    data = 32'h1;
    while (data[0]) begin
      reg_read(CORE_RESET, data);
    end
  endtask

  task automatic wait_walk_end;
    while (walk_busy !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Runs BIST from AHB and returns BIST_FAIL
  task automatic run_bist(output logic [31:0] status, output logic [31:0] fail);
    int polls;
    reg_write(BIST_CTRL, 32'h1);
    polls = 0;
    status = '0;
    while (!status[1]) begin
      hclk_cycles(200);
      reg_read(BIST_STATUS, status);
      polls++;
      check(polls < 100, "BIST run ends");
    end
    reg_read(BIST_FAIL, fail);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] fail;
  logic [31:0] expect_fail;
  bit          error;

  initial begin
    // A run with +sram_fault=TEXT names the BIST_FAIL value it must report
    if (!$value$plusargs("expect_bist_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end

    // Power-up, both resets together: map_valid is 0, so the walk runs
    core_cycles(8);
    rst_n = 1'b1;
    hclk_cycles(6);
    hresetn = 1'b1;
    wait_walk_end();
    core_cycles(2);
    check(walk_cycles == WALK, $sformatf("power-up walk of %0d cycles, seen %0d", WALK, walk_cycles));
    check(!$isunknown({hreadyout, hresp, xreq, xack, walk_busy, bist_sel, bist_busy,
                       map_valid, fab_map_valid, offline, conv_start, bist_start,
                       lookup_grant, seq_grant, csr_grant, sram_fail}),
          "no unknown control after reset");

    // Fabric registers, decode and sizes
    wait_hclk_fall();
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(CORE_RESET, 32'h0, "CORE_RESET out of reset");
    reg_expect(32'h0FC, 32'h0, "unmapped offset reads zero");
    reg_expect(32'h04C, 32'h0, "unmapped core offset reads zero");
    reg_write(ID, 32'hFFFF_FFFF);
    reg_expect(ID, ID_VALUE, "ID ignores writes");
    reg_expect_error(CTRL, 1'b0, 3'd1, "halfword read gets ERROR");
    reg_expect_error(CTRL, 1'b1, 3'd0, "byte write gets ERROR");

    // Control register
    reg_write(CTRL, 32'h5);
    reg_expect(CTRL, 32'h5, "CTRL offline and parity invert");
    reg_write(CTRL, 32'h2);
    reg_expect(CTRL, 32'h2, "CTRL map valid");
    reg_expect(32'hF000_1000 | CTRL, 32'h2, "address bits above 11 ignored");
    hclk_cycles(4);
    check(fab_map_valid == 1'b1, "fabric copy follows the core copy");
    reg_expect(STATUS, 32'h1, "STATUS idle");

    // Map through the crossing
    map_expect(9'h105, 32'h0, "walked entry B5");
    map_write(9'h105, 32'h0000_1234);
    map_expect(9'h105, with_parity(31'h1234), "entry B5 with parity");
    map_expect(9'h005, 32'h0, "entry A5 untouched");
    map_write(9'h005, 32'hFFFF_FFFF);
    map_expect(9'h005, with_parity(31'h7FFF_FFFF), "entry A5 stores bits 30 to 0");
    reg_write(CTRL, 32'h6);
    map_write(9'h0C3, 32'h0000_1234);
    reg_write(CTRL, 32'h2);
    map_expect(9'h0C3, 32'h0000_1234, "parity invert gives bad parity");
    @(negedge clk);
    lookup_expect(9'h105, with_parity(31'h1234), "lookup of entry B5");

    // Sequencer access, and its priority over lookups
    @(negedge clk);
    seq_valid    = 1'b1;
    seq_write    = 1'b1;
    seq_index    = 9'h1AA;
    seq_wdata    = 31'h0000_0ABC;
    lookup_valid = 1'b1;
    lookup_index = 9'h105;
    #1ps;
    check(seq_grant && !lookup_grant, "sequencer before lookup");
    @(negedge clk);
    seq_valid = 1'b0;
    #1ps;
    check(lookup_grant, "lookup granted after the sequencer");
    @(negedge clk);
    lookup_valid = 1'b0;
    check_value(lookup_entry, with_parity(31'h1234), "lookup after a sequencer write");
    seq_valid = 1'b1;
    seq_write = 1'b0;
    @(negedge clk);
    seq_valid = 1'b0;
    check_value(seq_rdata, with_parity(31'h0ABC), "sequencer read back");

    // Holding-buffer functional port, masked write and read during write
    @(negedge clk);
    hold_wr_en   = 5'b00001;
    hold_wr_addr = 35'd9;
    hold_wr_data = {5{64'hA5A5_5A5A_0F0F_F0F0}};
    hold_wr_mask = {5{64'hFFFF_FFFF_FFFF_FFFF}};
    @(negedge clk);
    hold_wr_data = {5{64'h1111_2222_3333_4444}};
    hold_wr_mask = {5{64'h0000_0000_FFFF_FFFF}};
    hold_rd_en   = 5'b00001;
    hold_rd_addr = 35'd9;
    @(negedge clk);
    hold_wr_en = '0;
    check(hold_rd_data[63:0] == 64'hA5A5_5A5A_0F0F_F0F0, "read during a write gets the old word");
    @(negedge clk);
    hold_rd_en = '0;
    check(hold_rd_data[63:0] == 64'hA5A5_5A5A_3333_4444, "masked write");
    core_cycles(3);
    check(hold_rd_data[63:0] == 64'hA5A5_5A5A_3333_4444, "read data held");

    // Conversion control and status
    wait_hclk_fall();
    reg_write(CONV_LAST, 32'hFFFF_FFFF);
    reg_expect(CONV_LAST, 32'h3FFF, "CONV_LAST width");
    check(conv_last == 14'h3FFF, "conv_last output");
    fork
      reg_write(CONV_CTRL, (32'h5A << 2) | 32'h3);
      begin
        while (!conv_start) begin
          @(negedge clk);
        end
        check(conv_sub == 1'b1 && conv_region == 8'h5A, "conversion start with subchannel and region");
        @(negedge clk);
        check(!conv_start, "conversion start is one cycle");
      end
    join
    conv_busy = 1'b1;
    conv_row  = 14'h1234;
    reg_expect(CONV_STATUS, 32'h1234_0001, "CONV_STATUS busy and row");
    conv_busy = 1'b0;
    conv_done = 1'b1;
    conv_error = 1'b1;
    reg_expect(CONV_STATUS, 32'h1234_0006, "CONV_STATUS done and error");
    reg_expect(CONV_CTRL, 32'h0, "CONV_CTRL reads zero");

    // Error counters and log
    @(negedge clk);
    ev_corrected = 2'b11;
    ev_stray     = 2'b10;
    ev_parity    = 1'b1;
    @(negedge clk);
    ev_corrected = 2'b01;
    ev_stray     = 2'b00;
    ev_parity    = 1'b0;
    log_valid    = 1'b1;
    log_kind     = 2'd2;
    log_addr     = 30'h2ABC_DEF0;
    log_tag      = 7'h55;
    @(negedge clk);
    ev_corrected = 2'b00;
    log_valid    = 1'b0;
    reg_expect(ERR_CORRECTED, 32'd3, "ERR_CORRECTED counts both subchannels");
    reg_expect(ERR_STRAY, 32'd1, "ERR_STRAY");
    reg_expect(ERR_PARITY, 32'd1, "ERR_PARITY");
    reg_expect(ERR_UNCORR, 32'd0, "ERR_UNCORR");
    reg_expect(ERR_LOG_ADDR, 32'h2ABC_DEF0, "ERR_LOG_ADDR");
    reg_expect(ERR_LOG_INFO, 32'h8000_0156, "ERR_LOG_INFO");
    reg_write(ERR_CORRECTED, 32'h0);
    reg_expect(ERR_CORRECTED, 32'd0, "a write clears ERR_CORRECTED");
    @(negedge clk);
    force u_csr.count_uncorrectable = 32'hFFFF_FFFE;
    @(negedge clk);
    release u_csr.count_uncorrectable;
    ev_uncorrectable = 2'b11;
    core_cycles(2);
    ev_uncorrectable = 2'b00;
    reg_expect(ERR_UNCORR, 32'hFFFF_FFFF, "ERR_UNCORR stops at its largest value");

    // BIST refused while online, then a full run
    reg_write(BIST_CTRL, 32'h1);
    reg_expect(BIST_STATUS, 32'h8, "BIST start refused while online");
    reg_write(CTRL, 32'h3);
    idle = 1'b0;
    reg_write(BIST_CTRL, 32'h1);
    reg_expect(BIST_STATUS, 32'h8, "BIST start refused while not idle");
    idle = 1'b1;
    run_bist(status, fail);
    check(bist_map_reads == 10 * WALK && bist_map_writes == 10 * WALK,
          $sformatf("March C- on the maps, %0d reads and %0d writes", bist_map_reads, bist_map_writes));
    check(bist_hold_reads == 5 * WALK && bist_hold_writes == 5 * WALK,
          $sformatf("March C- on the holding buffers, %0d reads and %0d writes", bist_hold_reads, bist_hold_writes));
    check(bist_checker_ops == 10 * WALK, "second pass with the checkerboard background");
    check_value(fail, expect_fail, "BIST_FAIL");
    check_value(status, (expect_fail == 0) ? 32'h6 : 32'h2, "BIST_STATUS done and pass");
    reg_expect(CTRL, 32'h1, "BIST run clears MAP_VALID");
    map_expect(9'h105, 32'h0, "map walked after BIST");
    map_expect(9'h0C3, 32'h0, "map walked after BIST, bad parity entry");
    hclk_cycles(4);
    check(fab_map_valid == 1'b0, "fabric copy cleared after BIST");
    reg_write(CTRL, 32'h0);

    // Core reset alone with map_valid set: no walk, map and map_valid kept
    reg_write(CTRL, 32'h2);
    reg_write(CONV_LAST, 32'h0123);
    map_write(9'h007, 32'h0000_0055);
    hclk_cycles(4);
    fork
      core_reset(60);
      begin
        hclk_cycles(3);
        reg_expect_error(CTRL, 1'b0, 3'd2, "core register read during core reset gets ERROR");
        reg_expect(CORE_RESET, 32'h1, "CORE_RESET during core reset");
        reg_expect(ID, ID_VALUE, "ID during core reset");
      end
      begin
        wait_core_reset_end();
        lookup_valid = 1'b1;
        lookup_index = 9'h007;
        #1ps;
        check(!lookup_grant, "no lookup in the walk_busy cycle after core reset");
        @(negedge clk);
        lookup_valid = 1'b0;
        #1ps;
        check(walk_busy == 1'b0, "walk_busy for one cycle only");
        lookup_expect(9'h007, with_parity(31'h55), "map entry kept across core reset");
      end
    join
    check(walk_cycles == 1, $sformatf("no walk after core reset, walk_busy %0d cycles", walk_cycles));
    wait_hclk_fall();
    reg_expect(CTRL, 32'h2, "MAP_VALID reloaded after core reset");
    reg_expect(CONV_LAST, 32'h0, "CONV_LAST reset by core reset");
    reg_expect(CORE_RESET, 32'h0, "CORE_RESET after core reset");

    // Core reset with map_valid clear: walk, and a map write abandoned by a
    // short core reset must not land afterwards
    reg_write(CTRL, 32'h0);
    hclk_cycles(4);
    core_reset(6);
    wait_core_reset_end();
    wait_core_ready();
    fork
      begin
        reg_write(MAP_INDEX, 32'h009);
        ahb(MAP_DATA, 1'b1, 32'h0000_0999, 3'd2, data, error);
        check(error, "map write abandoned by core reset gets ERROR");
      end
      begin
        while (!csr_valid) begin
          @(negedge clk);
        end
        core_cycles(5);
        core_reset(4);
      end
    join
    wait_walk_end();
    core_cycles(2);
    check(walk_cycles == WALK, $sformatf("walk after core reset, seen %0d", walk_cycles));
    map_expect(9'h009, 32'h0, "no phantom map write after core reset");
    map_expect(9'h000, 32'h0, "no phantom map write at the reset MAP_INDEX");
    map_write(9'h009, 32'h0000_0011);
    map_expect(9'h009, with_parity(31'h11), "map write after an abandoned one");

    // Fabric reset alone: core keeps running and its registers
    reg_write(CTRL, 32'h2);
    reg_write(CONV_LAST, 32'h0077);
    hclk_cycles(4);
    fork
      fabric_reset(6);
      begin
        while (!rst_fab) begin
          @(negedge clk);
        end
        core_cycles(4);
        lookup_expect(9'h009, with_parity(31'h11), "lookup during fabric reset");
        check(rst_fab, "lookup finished inside the fabric reset");
      end
    join
    while (rst_fab) begin
      wait_hclk_fall();
    end
    reg_expect(ID, ID_VALUE, "ID in the first cycle after fabric reset");
    reg_expect(CONV_LAST, 32'h0077, "CONV_LAST kept across fabric reset");
    reg_expect(CTRL, 32'h2, "MAP_VALID kept across fabric reset");
    check(fab_map_valid == 1'b1, "fabric copy reloaded from the core copy");
    hclk_cycles(2);
    fabric_reset(6);
    while (rst_fab) begin
      wait_hclk_fall();
    end
    reg_expect(CTRL, 32'h2, "core register in the first cycle after fabric reset");

    // Fabric reset, then later a core reset: map_valid stays 1, no walk
    hclk_cycles(20);
    core_reset(8);
    wait_core_reset_end();
    core_cycles(4);
    check(walk_cycles == 1, $sformatf("no walk after fabric then core reset, walk_busy %0d cycles", walk_cycles));
    wait_hclk_fall();
    reg_expect(CTRL, 32'h2, "MAP_VALID after fabric then core reset");
    map_expect(9'h009, with_parity(31'h11), "map kept after fabric then core reset");

    // Fabric reset drops a map write in flight
    reg_write(CTRL, 32'h0);
    hclk_cycles(4);
    core_reset(6);
    wait_core_reset_end();
    wait_core_ready();
    reg_write(MAP_INDEX, 32'h00B);
    fork
      ahb(MAP_DATA, 1'b1, 32'h0000_0BBB, 3'd2, data, error);
      begin
        while (!csr_valid) begin
          @(negedge clk);
        end
        fabric_reset(6);
      end
    join
    while (rst_fab) begin
      wait_hclk_fall();
    end
    wait_walk_end();
    wait_hclk_fall();
    map_expect(9'h00B, 32'h0, "map write dropped by fabric reset");

    // Both resets together clear map_valid
    reg_write(CTRL, 32'h2);
    hclk_cycles(4);
    fork
      core_reset(20);
      fabric_reset(6);
    join
    wait_walk_end();
    core_cycles(2);
    check(walk_cycles == WALK, $sformatf("walk after both resets, seen %0d", walk_cycles));
    while (rst_fab) begin
      wait_hclk_fall();
    end
    wait_hclk_fall();
    reg_expect(CTRL, 32'h0, "MAP_VALID cleared by both resets");

    hclk_cycles(4);
    check(error_responses == 4, $sformatf("four ERROR responses, seen %0d", error_responses));
    if (failures == 0) begin
      $display("vls_fabric_tb: PASS, %0d checks", checks);
    end else begin
      $display("vls_fabric_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "vls_fabric_tb: timeout");
  end

endmodule
