// ============================================================================
// vls.sv : buddy-bank virtual lockstep unit, top level
// ============================================================================

module vls
  import vls_pkg::*;
(
  // Clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Front end
  input  logic                    fe_req_valid,
  output logic                    fe_req_ready,
  input  logic [ADDR_W-1:0]       fe_req_addr,
  input  logic                    fe_req_write,
  input  logic [FE_TAG_W-1:0]     fe_req_tag,
  input  logic [LINE_W-1:0]       fe_req_data,
  output logic                    fe_rsp_valid,
  input  logic                    fe_rsp_ready,
  output logic [FE_TAG_W-1:0]     fe_rsp_tag,
  output logic                    fe_rsp_write,
  output logic [1:0]              fe_rsp_status,
  output logic [LINE_W-1:0]       fe_rsp_data,

  // Scheduler, subchannel A
  output logic                    sch_a_cmd_valid,
  output logic                    sch_a_cmd_write,
  output logic                    sch_a_cmd_raw,
  output logic [CMD_W-1:0]        sch_a_cmd_addr,
  output logic [TAG_W-1:0]        sch_a_cmd_tag,
  input  logic                    sch_a_credit,
  input  logic                    sch_a_wdone_valid,
  input  logic [TAG_W-1:0]        sch_a_wdone_tag,

  // Scheduler, subchannel B
  output logic                    sch_b_cmd_valid,
  output logic                    sch_b_cmd_write,
  output logic                    sch_b_cmd_raw,
  output logic [CMD_W-1:0]        sch_b_cmd_addr,
  output logic [TAG_W-1:0]        sch_b_cmd_tag,
  input  logic                    sch_b_credit,
  input  logic                    sch_b_wdone_valid,
  input  logic [TAG_W-1:0]        sch_b_wdone_tag,

  // Data path A
  input  logic                    dpa_rd_valid,
  output logic                    dpa_rd_ready,
  input  logic [BEAT_W-1:0]       dpa_rd_data,
  input  logic [TAG_W-1:0]        dpa_rd_tag,
  input  logic                    dpa_rd_last,
  input  logic                    dpa_rd_err,
  output logic                    dpa_wr_valid,
  input  logic                    dpa_wr_ready,
  output logic [BEAT_W-1:0]       dpa_wr_data,
  output logic [TAG_W-1:0]        dpa_wr_tag,
  output logic                    dpa_wr_last,

  // Data path B
  input  logic                    dpb_rd_valid,
  output logic                    dpb_rd_ready,
  input  logic [BEAT_W-1:0]       dpb_rd_data,
  input  logic [TAG_W-1:0]        dpb_rd_tag,
  input  logic                    dpb_rd_last,
  input  logic                    dpb_rd_err,
  output logic                    dpb_wr_valid,
  input  logic                    dpb_wr_ready,
  output logic [BEAT_W-1:0]       dpb_wr_data,
  output logic [TAG_W-1:0]        dpb_wr_tag,
  output logic                    dpb_wr_last,

  // AHB-Lite
  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic rst_fab;

  vls_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  vls_reset_sync u_rst_fab (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst       (rst_fab)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Fabric interface and core registers
  // --------------------------------------------------------------------------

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
  logic        idle;
  logic        walk_busy;
  logic        map_valid_req;
  logic        map_write;
  logic [8:0]  map_index;
  logic [30:0] map_wdata;
  logic        map_grant;
  logic        map_dropped;
  logic [31:0] map_rdata;
  logic        conv_start;
  logic        conv_sub;
  logic [7:0]  conv_region;
  logic [13:0] conv_last;
  logic        conv_busy;
  logic        conv_done;
  logic        conv_error;
  logic [13:0] conv_row;
  logic [2:0]  conv_window;
  logic [1:0]  ev_corrected;
  logic [1:0]  ev_uncorrectable;
  logic [1:0]  ev_stray;
  logic        ev_parity;
  logic        log_valid;
  logic [1:0]  log_kind;
  logic [ADDR_W-1:0] log_addr;
  logic [TAG_W-1:0]  log_tag;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail;
  logic        walk_start;

  // The reset and map_valid crossings are synchronized inside both units
  vls_ahb u_ahb (
    .hclk           (hclk),
    .rst_fab        (rst_fab),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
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
    .map_valid_req        (map_valid_req),
    .map_write            (map_write),
    .map_index            (map_index),
    .map_wdata            (map_wdata),
    .map_grant            (map_grant),
    .map_dropped          (map_dropped),
    .map_rdata            (map_rdata),
    .conv_start           (conv_start),
    .conv_sub             (conv_sub),
    .conv_region          (conv_region),
    .conv_last            (conv_last),
    .conv_busy            (conv_busy),
    .conv_done            (conv_done),
    .conv_error           (conv_error),
    .conv_row             (conv_row),
    .conv_window          (conv_window),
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

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic        bist_sel;
  logic        bist_hold_rd_en;
  logic        bist_hold_wr_en;
  logic        bist_map_en;
  logic        bist_map_we;
  logic [7:0]  bist_addr;
  logic        bist_checker;
  logic        bist_value;
  logic        bist_clear;
  logic [4:0]  bist_fail_a;
  logic [4:0]  bist_fail_b;
  logic [1:0]  bist_fail_map;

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
    .sram_fail       ({bist_fail_map, bist_fail_b, bist_fail_a})
  );

  // --------------------------------------------------------------------------
  // Region map
  // --------------------------------------------------------------------------

  logic        lookup_valid;
  logic [8:0]  lookup_index;
  logic        lookup_grant;
  logic [31:0] lookup_entry;
  logic        seq_valid;
  logic        seq_write;
  logic [8:0]  seq_index;
  logic [30:0] seq_wdata;
  logic        seq_grant;
  logic [31:0] seq_rdata;
  logic        guard_valid;
  logic [8:0]  guard_own;
  logic [8:0]  guard_buddy;
  logic        scan_busy;
  logic        scan_again;
  logic        scan_valid;
  logic [7:0]  scan_index;
  logic [31:0] scan_entry_a;
  logic [31:0] scan_entry_b;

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
    .csr_valid     (map_valid_req),
    .csr_write     (map_write),
    .csr_index     (map_index),
    .csr_wdata     (map_wdata),
    .parity_invert (parity_invert),
    .csr_grant     (map_grant),
    .csr_dropped   (map_dropped),
    .csr_rdata     (map_rdata),
    .guard_valid   (guard_valid),
    .guard_own     (guard_own),
    .guard_buddy   (guard_buddy),
    .map_valid     (map_valid),
    .walk_start    (walk_start),
    .walk_busy     (walk_busy),
    .scan_busy     (scan_busy),
    .scan_again    (scan_again),
    .scan_valid    (scan_valid),
    .scan_index    (scan_index),
    .scan_entry_a  (scan_entry_a),
    .scan_entry_b  (scan_entry_b),
    .bist_sel      (bist_sel),
    .bist_en       (bist_map_en),
    .bist_we       (bist_map_we),
    .bist_addr     (bist_addr),
    .bist_checker  (bist_checker),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail_map)
  );

  // --------------------------------------------------------------------------
  // Pair tracker
  // --------------------------------------------------------------------------

  logic                           gclk_unit;
  logic [1:0]                     gclk_sub;
  logic [1:0]                     hold_rd_en;
  logic [1:0][6:0]                hold_rd_addr;
  logic [1:0][BEAT_W-1:0]         hold_rd_data;
  logic [1:0]                     hold_wr_en;
  logic [1:0][6:0]                hold_wr_addr;
  logic [1:0][BEAT_W-1:0]         hold_wr_data;
  logic                           dec_wake;
  logic                           dec_valid;
  logic [LANES-1:0][WORD_W-1:0]   dec_word;
  logic [3:0]                     dec_device;
  logic [LANES-1:0][DATA_W-1:0]   dec_data;
  logic [LANES-1:0][1:0]          dec_status;
  logic                           enc_wake;
  logic                           enc_valid;
  logic [LANES-1:0][DATA_W-1:0]   enc_data;
  logic [LANES-1:0][CHECK_W-1:0]  enc_check;

  vls_tracker u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bist_active      (bist_busy | bist_start),
    .gclk_unit        (gclk_unit),
    .gclk_sub         (gclk_sub),
    .fe_req_valid     (fe_req_valid),
    .fe_req_ready     (fe_req_ready),
    .fe_req_addr      (fe_req_addr),
    .fe_req_write     (fe_req_write),
    .fe_req_tag       (fe_req_tag),
    .fe_req_data      (fe_req_data),
    .fe_rsp_valid     (fe_rsp_valid),
    .fe_rsp_ready     (fe_rsp_ready),
    .fe_rsp_tag       (fe_rsp_tag),
    .fe_rsp_write     (fe_rsp_write),
    .fe_rsp_status    (fe_rsp_status),
    .fe_rsp_data      (fe_rsp_data),
    .sch_cmd_valid    ({sch_b_cmd_valid, sch_a_cmd_valid}),
    .sch_cmd_write    ({sch_b_cmd_write, sch_a_cmd_write}),
    .sch_cmd_raw      ({sch_b_cmd_raw, sch_a_cmd_raw}),
    .sch_cmd_addr     ({sch_b_cmd_addr, sch_a_cmd_addr}),
    .sch_cmd_tag      ({sch_b_cmd_tag, sch_a_cmd_tag}),
    .sch_credit       ({sch_b_credit, sch_a_credit}),
    .sch_wdone_valid  ({sch_b_wdone_valid, sch_a_wdone_valid}),
    .sch_wdone_tag    ({sch_b_wdone_tag, sch_a_wdone_tag}),
    .dp_rd_valid      ({dpb_rd_valid, dpa_rd_valid}),
    .dp_rd_ready      ({dpb_rd_ready, dpa_rd_ready}),
    .dp_rd_data       ({dpb_rd_data, dpa_rd_data}),
    .dp_rd_tag        ({dpb_rd_tag, dpa_rd_tag}),
    .dp_rd_last       ({dpb_rd_last, dpa_rd_last}),
    .dp_rd_err        ({dpb_rd_err, dpa_rd_err}),
    .dp_wr_valid      ({dpb_wr_valid, dpa_wr_valid}),
    .dp_wr_ready      ({dpb_wr_ready, dpa_wr_ready}),
    .dp_wr_data       ({dpb_wr_data, dpa_wr_data}),
    .dp_wr_tag        ({dpb_wr_tag, dpa_wr_tag}),
    .dp_wr_last       ({dpb_wr_last, dpa_wr_last}),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_grant     (lookup_grant),
    .lookup_entry     (lookup_entry),
    .seq_valid        (seq_valid),
    .seq_write        (seq_write),
    .seq_index        (seq_index),
    .seq_wdata        (seq_wdata),
    .seq_grant        (seq_grant),
    .seq_rdata        (seq_rdata),
    .walk_busy        (walk_busy),
    .offline          (offline),
    .guard_valid      (guard_valid),
    .guard_own        (guard_own),
    .guard_buddy      (guard_buddy),
    .scan_busy        (scan_busy),
    .scan_again       (scan_again),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .scan_entry_a     (scan_entry_a),
    .scan_entry_b     (scan_entry_b),
    .conv_start       (conv_start),
    .conv_sub         (conv_sub),
    .conv_region      (conv_region),
    .conv_last        (conv_last),
    .conv_busy        (conv_busy),
    .conv_done        (conv_done),
    .conv_error       (conv_error),
    .conv_row         (conv_row),
    .conv_window      (conv_window),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_stray         (ev_stray),
    .ev_parity        (ev_parity),
    .log_valid        (log_valid),
    .log_kind         (log_kind),
    .log_addr         (log_addr),
    .log_tag          (log_tag),
    .idle             (idle),
    .hold_rd_en       (hold_rd_en),
    .hold_rd_addr     (hold_rd_addr),
    .hold_rd_data     (hold_rd_data),
    .hold_wr_en       (hold_wr_en),
    .hold_wr_addr     (hold_wr_addr),
    .hold_wr_data     (hold_wr_data),
    .dec_wake         (dec_wake),
    .dec_valid        (dec_valid),
    .dec_word         (dec_word),
    .dec_device       (dec_device),
    .dec_data         (dec_data),
    .dec_status       (dec_status),
    .enc_wake         (enc_wake),
    .enc_valid        (enc_valid),
    .enc_data         (enc_data),
    .enc_check        (enc_check)
  );

  // --------------------------------------------------------------------------
  // Holding buffers
  // --------------------------------------------------------------------------

  vls_hold u_hold_a (
    .clk          (gclk_sub[0]),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (hold_rd_en[0]),
    .rd_addr      (hold_rd_addr[0]),
    .rd_data      (hold_rd_data[0]),
    .wr_en        (hold_wr_en[0]),
    .wr_addr      (hold_wr_addr[0]),
    .wr_data      (hold_wr_data[0]),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_hold_rd_en),
    .bist_wr_en   (bist_hold_wr_en),
    .bist_addr    (bist_addr[6:0]),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_a)
  );

  vls_hold u_hold_b (
    .clk          (gclk_sub[1]),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_en        (hold_rd_en[1]),
    .rd_addr      (hold_rd_addr[1]),
    .rd_data      (hold_rd_data[1]),
    .wr_en        (hold_wr_en[1]),
    .wr_addr      (hold_wr_addr[1]),
    .wr_data      (hold_wr_data[1]),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_hold_rd_en),
    .bist_wr_en   (bist_hold_wr_en),
    .bist_addr    (bist_addr[6:0]),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_b)
  );

  // --------------------------------------------------------------------------
  // Decoder and encoder lanes
  // --------------------------------------------------------------------------

  // Lane k takes codeword k of a beat, so the feed is built for four lanes
  for (genvar k = 0; k < LANES; k++) begin : u_dec
    vls_dec_lane u_lane (
      .clk        (gclk_unit),
      .rst        (rst),
      .scan_en    (scan_en),
      .wake       (dec_wake),
      .in_valid   (dec_valid),
      .in_word    (dec_word[k]),
      .in_device  (dec_device),
      .out_valid  (),
      .out_data   (dec_data[k]),
      .out_status (dec_status[k])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : u_enc
    vls_enc_lane u_lane (
      .clk       (gclk_unit),
      .rst       (rst),
      .scan_en   (scan_en),
      .wake      (enc_wake),
      .in_valid  (enc_valid),
      .in_data   (enc_data[k]),
      .out_valid (),
      .out_check (enc_check[k])
    );
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Slots of a marked window or write-out
  // --------------------------------------------------------------------------

  // No slot of a window may be written from the window's first mark write
  // until its second commit write, through any core reset, since the slots
  // hold the only copy of its lines as they were before the write-back. A
  // copy of each map entry's pending bit and window half follows every
  // functional map write and is never reset, and each subchannel counts its
  // pending entries by half. The slots of a paired write from its encode
  // pass to its last wdone, which a core reset holds for a rewrite, are
  // checked in the same way. The check starts with the first reset.
  logic             pending_copy [2][256];
  logic             half_copy    [2][256];
  int               marked_count [2][2];
  logic             check_on;
  logic [1:0]       map_write_now;
  logic [1:0]       slot_write_now;
  logic [1:0][4:0]  slot_write_entry;
  logic [1:0]       marked_slot_write;
  logic [1:0][31:0] pair_written;
  int               count_low;
  int               count_high;

  initial begin
    check_on = 1'b0;
    for (int m = 0; m < 2; m++) begin
      marked_count[m][0] = 0;
      marked_count[m][1] = 0;
      for (int i = 0; i < 256; i++) begin
        pending_copy[m][i] = 1'b0;
        half_copy[m][i]    = 1'b0;
      end
    end
  end

  assign map_write_now[0]    = u_map.enable_a & u_map.macro_write & ~bist_sel;
  assign map_write_now[1]    = u_map.enable_b & u_map.macro_write & ~bist_sel;
  assign slot_write_now[0]   = u_hold_a.u_bank_0.write_access & ~scan_en;
  assign slot_write_now[1]   = u_hold_b.u_bank_0.write_access & ~scan_en;
  assign slot_write_entry[0] = u_hold_a.u_bank_0.write_address[6:2];
  assign slot_write_entry[1] = u_hold_b.u_bank_0.write_address[6:2];

  assign pair_written[0] = u_tracker.g_sub[0].u_sub.pair_written;
  assign pair_written[1] = u_tracker.g_sub[1].u_sub.pair_written;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      marked_slot_write[s] = check_on & slot_write_now[s]
                           & ((marked_count[s][slot_write_entry[s][4]] != 0)
                              | (pair_written[s][slot_write_entry[s]] === 1'b1));
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      check_on <= 1'b1;
    end
    for (int m = 0; m < 2; m++) begin
      if (map_write_now[m]) begin
        count_low  = marked_count[m][0];
        count_high = marked_count[m][1];
        if (pending_copy[m][u_map.macro_address]) begin
          if (half_copy[m][u_map.macro_address]) count_high--;
          else count_low--;
        end
        if (u_map.macro_data[MAP_PENDING]) begin
          if (u_map.macro_data[MAP_WINDOW_LO]) count_high++;
          else count_low++;
        end
        marked_count[m][0]                   <= count_low;
        marked_count[m][1]                   <= count_high;
        pending_copy[m][u_map.macro_address] <= u_map.macro_data[MAP_PENDING];
        half_copy[m][u_map.macro_address]    <= u_map.macro_data[MAP_WINDOW_LO];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_marked_check
    assert property (@(posedge clk) !marked_slot_write[s])
      else $error("subchannel %0d wrote slot entry %0d of a window marked pending or of a write-out",
                  s, slot_write_entry[s]);
  end
`endif

endmodule
