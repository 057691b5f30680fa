// ============================================================================
// vls_tracker.sv : pair tracker, lane feed and response path
// ============================================================================

module vls_tracker
  import vls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           bist_active,
  output logic                           gclk_unit,
  output logic [1:0]                     gclk_sub,

  // Front end
  input  logic                           fe_req_valid,
  output logic                           fe_req_ready,
  input  logic [ADDR_W-1:0]              fe_req_addr,
  input  logic                           fe_req_write,
  input  logic [FE_TAG_W-1:0]            fe_req_tag,
  input  logic [LINE_W-1:0]              fe_req_data,
  output logic                           fe_rsp_valid,
  input  logic                           fe_rsp_ready,
  output logic [FE_TAG_W-1:0]            fe_rsp_tag,
  output logic                           fe_rsp_write,
  output logic [1:0]                     fe_rsp_status,
  output logic [LINE_W-1:0]              fe_rsp_data,

  // Scheduler, index 0 for subchannel A and 1 for B
  output logic [1:0]                     sch_cmd_valid,
  output logic [1:0]                     sch_cmd_write,
  output logic [1:0]                     sch_cmd_raw,
  output logic [1:0][CMD_W-1:0]          sch_cmd_addr,
  output logic [1:0][TAG_W-1:0]          sch_cmd_tag,
  input  logic [1:0]                     sch_credit,
  input  logic [1:0]                     sch_wdone_valid,
  input  logic [1:0][TAG_W-1:0]          sch_wdone_tag,

  // Data paths
  input  logic [1:0]                     dp_rd_valid,
  output logic [1:0]                     dp_rd_ready,
  input  logic [1:0][BEAT_W-1:0]         dp_rd_data,
  input  logic [1:0][TAG_W-1:0]          dp_rd_tag,
  input  logic [1:0]                     dp_rd_last,
  input  logic [1:0]                     dp_rd_err,
  output logic [1:0]                     dp_wr_valid,
  input  logic [1:0]                     dp_wr_ready,
  output logic [1:0][BEAT_W-1:0]         dp_wr_data,
  output logic [1:0][TAG_W-1:0]          dp_wr_tag,
  output logic [1:0]                     dp_wr_last,

  // Region map
  output logic                           lookup_valid,
  output logic [8:0]                     lookup_index,
  input  logic                           lookup_grant,
  input  logic [31:0]                    lookup_entry,
  output logic                           seq_valid,
  output logic                           seq_write,
  output logic [8:0]                     seq_index,
  output logic [30:0]                    seq_wdata,
  input  logic                           seq_grant,
  input  logic [31:0]                    seq_rdata,
  input  logic                           walk_busy,
  input  logic                           offline,
  output logic                           guard_valid,
  output logic [8:0]                     guard_own,
  output logic [8:0]                     guard_buddy,

  // Scan of the map after a core reset
  input  logic                           scan_busy,
  output logic                           scan_again,
  input  logic                           scan_valid,
  input  logic [7:0]                     scan_index,
  input  logic [31:0]                    scan_entry_a,
  input  logic [31:0]                    scan_entry_b,

  // Conversion control
  input  logic                           conv_start,
  input  logic                           conv_sub,
  input  logic [7:0]                     conv_region,
  input  logic [13:0]                    conv_last,
  output logic                           conv_busy,
  output logic                           conv_done,
  output logic                           conv_error,
  output logic [13:0]                    conv_row,
  output logic [2:0]                     conv_window,

  // Events, log and status
  output logic [1:0]                     ev_corrected,
  output logic [1:0]                     ev_uncorrectable,
  output logic [1:0]                     ev_stray,
  output logic                           ev_parity,
  output logic                           log_valid,
  output logic [1:0]                     log_kind,
  output logic [ADDR_W-1:0]              log_addr,
  output logic [TAG_W-1:0]               log_tag,
  output logic                           idle,

  // Holding buffers, stored layout
  output logic [1:0]                     hold_rd_en,
  output logic [1:0][6:0]                hold_rd_addr,
  input  logic [1:0][BEAT_W-1:0]         hold_rd_data,
  output logic [1:0]                     hold_wr_en,
  output logic [1:0][6:0]                hold_wr_addr,
  output logic [1:0][BEAT_W-1:0]         hold_wr_data,

  // Decoder and encoder lanes
  output logic                           dec_wake,
  output logic                           dec_valid,
  output logic [LANES-1:0][WORD_W-1:0]   dec_word,
  output logic [3:0]                     dec_device,
  input  logic [LANES-1:0][DATA_W-1:0]   dec_data,
  input  logic [LANES-1:0][1:0]          dec_status,
  output logic                           enc_wake,
  output logic                           enc_valid,
  output logic [LANES-1:0][DATA_W-1:0]   enc_data,
  input  logic [LANES-1:0][CHECK_W-1:0]  enc_check
);

  localparam logic [2:0] KIND_PAIR_DATA = 3'd4;
  localparam logic [2:0] KIND_CONV      = 3'd5;
  localparam logic [2:0] KIND_PT_DATA   = 3'd6;
  localparam logic [2:0] KIND_RECOVER   = 3'd7;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The tracker resets from a copy of the core reset, one cycle behind it,
  // so that the synchronizer's net stays small and the copy's tree can be
  // built in synthesis. The gate enables still take the core reset, so the
  // gates are open in every cycle of the copy.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic       unit_enable_q;
  logic [1:0] sub_enable_q;
  logic       traffic_enable_q;
  logic       unit_next;
  logic [1:0] sub_next;
  logic       traffic_next;
  logic       gclk_traffic;

  // The enables are registered beside their gates and computed one cycle
  // ahead, from entries, paired lookups, the intake and the engines that use
  // the clock
  always_ff @(posedge clk) begin
    unit_enable_q    <= unit_next;
    sub_enable_q     <= sub_next;
    traffic_enable_q <= traffic_next;
  end

  vls_clock_gate u_gate_traffic (
    .clk         (clk),
    .enable      (traffic_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_traffic)
  );

  vls_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_unit)
  );

  vls_clock_gate u_gate_sub_a (
    .clk         (clk),
    .enable      (sub_enable_q[0]),
    .test_enable (scan_en),
    .gclk        (gclk_sub[0])
  );

  vls_clock_gate u_gate_sub_b (
    .clk         (clk),
    .enable      (sub_enable_q[1]),
    .test_enable (scan_en),
    .gclk        (gclk_sub[1])
  );

  // --------------------------------------------------------------------------
  // Intake and dispatch
  // --------------------------------------------------------------------------

  logic                intake_valid;
  logic [2:0]          intake_kind;
  logic                intake_sub;
  logic [CMD_W-1:0]    intake_addr;
  logic [FE_TAG_W-1:0] intake_tag;
  logic [16:0]         intake_row;
  logic [6:0]          intake_column;
  logic [4:0]          intake_low;
  logic [4:0]          intake_high;
  logic                intake_half;
  logic [1:0][33:0]    intake_cam_key;
  logic [1:0][9:0]     intake_cam_banks;
  logic                intake_second_row;
  logic [3:0]          intake_device;
  logic [LINE_W-1:0]   intake_data;
  logic                intake_accept;
  logic                map_error;
  logic [FE_TAG_W-1:0] map_error_tag;
  logic                map_error_write;
  logic [ADDR_W-1:0]   map_error_addr;
  logic [1:0]          paired_pending;
  logic                intake_empty;
  logic [1:0]          pass_whole;

  logic                flush;
  logic                hold;
  logic                hold_sub;
  logic [7:0]          hold_region;
  logic [7:0]          hold_buddy_region;
  logic                conv_active;
  logic                conv_recovering;
  logic                conv_req_valid;
  logic                conv_req_recover;
  logic [16:0]         conv_req_row;
  logic [6:0]          conv_req_column;
  logic [4:0]          conv_req_low;
  logic [4:0]          conv_req_high;
  logic                conv_accept;
  logic                rewrite_clear;
  logic [1:0]          rewriting;

  // Write-out marks are cleared by the walk, and while the reset holds with
  // the walk chosen
  assign rewrite_clear = walk_busy & ~scan_busy;

  vls_intake u_intake (
    .clk             (clk),
    .traffic_clk     (gclk_traffic),
    .rst             (rst_local),
    .walk_busy       (walk_busy | conv_recovering | (|rewriting)),
    .offline         (offline),
    .fe_req_valid    (fe_req_valid),
    .fe_req_ready    (fe_req_ready),
    .fe_req_addr     (fe_req_addr),
    .fe_req_write    (fe_req_write),
    .fe_req_tag      (fe_req_tag),
    .fe_req_data     (fe_req_data),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_grant    (lookup_grant),
    .lookup_entry    (lookup_entry),
    .flush           (flush),
    .hold            (hold),
    .hold_sub        (hold_sub),
    .req_valid       (intake_valid),
    .req_kind        (intake_kind),
    .req_sub         (intake_sub),
    .req_addr        (intake_addr),
    .req_tag         (intake_tag),
    .req_row         (intake_row),
    .req_column      (intake_column),
    .req_bank_low    (intake_low),
    .req_bank_high   (intake_high),
    .req_half        (intake_half),
    .req_cam_key     (intake_cam_key),
    .req_cam_banks   (intake_cam_banks),
    .req_second_row  (intake_second_row),
    .req_device      (intake_device),
    .req_data        (intake_data),
    .req_accept      (intake_accept),
    .req_whole       (pass_whole[intake_sub]),
    .map_error       (map_error),
    .map_error_tag   (map_error_tag),
    .map_error_write (map_error_write),
    .map_error_addr  (map_error_addr),
    .paired_pending  (paired_pending),
    .empty           (intake_empty)
  );

  logic       use_conv;
  logic       dispatch_any;
  logic       dispatch_sub;
  logic [2:0] dispatch_kind;
  logic [16:0] dispatch_row;
  logic [6:0] dispatch_column;
  logic [4:0] dispatch_low;
  logic [4:0] dispatch_high;
  logic [1:0] dispatch_ready;
  logic       dispatch_taken;

  // A column of the sequencer goes ahead of the intake, except between the
  // two cycles of a write, whose first cycle has already been taken
  assign use_conv    = conv_req_valid & ~(intake_valid & ((intake_kind == KIND_PAIR_DATA)
                                                       | (intake_kind == KIND_PT_DATA)));
  assign dispatch_any    = use_conv | intake_valid;
  assign dispatch_sub    = use_conv ? hold_sub        : intake_sub;
  assign dispatch_kind   = use_conv ? (conv_req_recover ? KIND_RECOVER : KIND_CONV) : intake_kind;
  assign dispatch_row    = use_conv ? conv_req_row    : intake_row;
  assign dispatch_column = use_conv ? conv_req_column : intake_column;
  assign dispatch_low    = use_conv ? conv_req_low    : intake_low;
  assign dispatch_high   = use_conv ? conv_req_high   : intake_high;

  assign dispatch_taken    = dispatch_any & dispatch_ready[dispatch_sub];
  assign intake_accept = dispatch_taken & ~use_conv;
  assign conv_accept   = dispatch_taken & use_conv;

  // --------------------------------------------------------------------------
  // Subchannels
  // --------------------------------------------------------------------------

  localparam int STAGES = DEC_LATENCY + 1;

  // Lane pipeline bookkeeping, one stage for each lane register
  logic [STAGES-1:0]          meta_valid;
  logic [STAGES-1:0]          meta_sub;
  logic [STAGES-1:0]          meta_beat;
  logic [STAGES-1:0]          meta_write;
  logic [STAGES-1:0]          meta_select;
  logic [STAGES-1:0][4:0]     meta_entry;
  logic [STAGES-1:0][2:0]     meta_index;

  logic [1:0]                 decode_soon;
  logic [1:0]                 dec_req;
  logic [1:0]                 dec_need_line;
  logic [1:0][4:0]            dec_entry;
  logic [1:0]                 dec_half;
  logic [1:0]                 dec_select;
  logic [1:0]                 dec_write;
  logic [1:0][3:0]            dec_entry_device;
  logic [1:0][FE_TAG_W-1:0]   dec_tag;
  logic [1:0]                 dec_grant;
  logic [1:0][BEAT_W-1:0]     head_stored;

  logic [1:0]                 wb_valid;
  logic [4:0]                 wb_entry;
  logic                       wb_half;
  logic                       wb_beat;
  logic [BEAT_W-1:0]          wb_data;
  logic [1:0]                 done_valid;
  logic [4:0]                 done_entry;
  logic [1:0]                 done_status;
  logic [1:0][ADDR_W-1:0]     log_entry_addr;

  logic [2:0]                 alloc_req;
  logic [2:0][FE_TAG_W-1:0]   alloc_tag;
  logic [2:0]                 alloc_short;
  logic [2:0][1:0]            alloc_status;
  logic [2:0]                 alloc_grant;
  logic [2:0][2:0]            alloc_index;
  logic [3:0]                 free_places;
  logic [2:0]                 beat_valid;
  logic [2:0][2:0]            beat_index;
  logic [2:0]                 beat_number;
  logic [2:0][LINE_W/2-1:0]   beat_data;
  logic [2:0][1:0]            beat_status;
  logic [2:0]                 short_valid;
  logic [2:0][FE_TAG_W-1:0]   short_tag;
  logic [2:0][1:0]            short_status;
  logic [2:0]                 short_write;

  logic [1:0][ENTRIES-1:0]    enc_ready;
  logic [1:0]                 encode_start;
  logic [4:0]                 encode_start_entry;
  logic [1:0]                 encode_finish;
  logic [1:0][4:0]            encode_finish_entry;
  logic [1:0]                 encode_busy;
  logic [1:0]                 slow_rd_req;
  logic [1:0][6:0]            slow_rd_addr;
  logic [1:0]                 slow_rd_grant;
  logic [1:0]                 encode_cmd_push;
  logic [1:0][4:0]            encode_cmd_entry;
  logic [1:0]                 encode_beat_push;
  logic [1:0][BEAT_W-1:0]     encode_beat_data;
  logic [1:0][TAG_W-1:0]      encode_beat_tag;
  logic [1:0]                 encode_beat_last;
  logic [1:0]                 write_lock;
  logic [1:0][2:0]            cmd_count;
  logic [1:0][1:0]            beat_count;
  logic [1:0]                 pass_phase;

  logic [1:0]                 conv_owned;
  logic [1:0]                 conv_release;
  logic [1:0]                 conv_free;
  logic                       conv_half;
  logic [1:0]                 conv_stored;
  logic [1:0]                 conv_retire;
  logic [1:0]                 conv_fail;
  logic                       seq_log_valid;
  logic [ADDR_W-1:0]          seq_log_addr;
  logic [1:0]                 conv_log_valid;
  logic [1:0][ADDR_W-1:0]     conv_log_addr;
  logic [1:0][TAG_W-1:0]      conv_log_tag;
  logic [1:0]                 sub_stray;
  logic [1:0][TAG_W-1:0]      stray_tag;
  logic [1:0]                 pass_uncorrectable;
  logic [1:0][TAG_W-1:0]      pass_uncorrectable_tag;
  logic [1:0]                 pass_busy;
  logic [1:0]                 sub_active;
  logic [1:0]                 stage_next;
  logic [1:0]                 sub_idle;

  for (genvar s = 0; s < 2; s++) begin : g_sub
    vls_sub #(
      .SUB (1'(s))
    ) u_sub (
      .clk                    (clk),
      .traffic_clk            (gclk_traffic),
      .sub_clk                (gclk_sub[s]),
      .rst                    (rst),
      .cmd_valid              (sch_cmd_valid[s]),
      .cmd_write              (sch_cmd_write[s]),
      .cmd_raw                (sch_cmd_raw[s]),
      .cmd_addr               (sch_cmd_addr[s]),
      .cmd_tag                (sch_cmd_tag[s]),
      .credit                 (sch_credit[s]),
      .wdone_valid            (sch_wdone_valid[s]),
      .wdone_tag              (sch_wdone_tag[s]),
      .rd_valid               (dp_rd_valid[s]),
      .rd_ready               (dp_rd_ready[s]),
      .rd_data                (dp_rd_data[s]),
      .rd_tag                 (dp_rd_tag[s]),
      .rd_last                (dp_rd_last[s]),
      .rd_err                 (dp_rd_err[s]),
      .wr_valid               (dp_wr_valid[s]),
      .wr_ready               (dp_wr_ready[s]),
      .wr_data                (dp_wr_data[s]),
      .wr_tag                 (dp_wr_tag[s]),
      .wr_last                (dp_wr_last[s]),
      .dispatch_valid         (dispatch_any & (dispatch_sub == 1'(s))),
      .dispatch_kind          (dispatch_kind),
      .dispatch_addr          (intake_addr),
      .dispatch_tag           (intake_tag),
      .dispatch_row           (dispatch_row),
      .dispatch_column        (dispatch_column),
      .dispatch_bank_low      (dispatch_low),
      .dispatch_bank_high     (dispatch_high),
      .dispatch_half          (intake_half),
      .dispatch_device        (intake_device),
      .dispatch_data          (intake_data),
      .dispatch_second_row    (intake_second_row),
      .cam_key                (intake_cam_key[s]),
      .cam_banks              (intake_cam_banks[s]),
      .dispatch_ready         (dispatch_ready[s]),
      .hold_rd_en             (hold_rd_en[s]),
      .hold_rd_addr           (hold_rd_addr[s]),
      .hold_wr_en             (hold_wr_en[s]),
      .hold_wr_addr           (hold_wr_addr[s]),
      .hold_wr_data           (hold_wr_data[s]),
      .decode_soon            (decode_soon[s]),
      .dec_req                (dec_req[s]),
      .dec_need_line          (dec_need_line[s]),
      .dec_entry              (dec_entry[s]),
      .dec_half               (dec_half[s]),
      .dec_select             (dec_select[s]),
      .dec_write              (dec_write[s]),
      .dec_device             (dec_entry_device[s]),
      .dec_tag                (dec_tag[s]),
      .dec_grant              (dec_grant[s]),
      .head_stored            (head_stored[s]),
      .wb_valid               (wb_valid[s]),
      .wb_entry               (wb_entry),
      .wb_half                (wb_half),
      .wb_beat                (wb_beat),
      .wb_data                (wb_data),
      .done_valid             (done_valid[s]),
      .done_entry             (done_entry),
      .done_status            (done_status),
      .log_entry              (meta_entry[STAGES-2]),
      .log_entry_addr         (log_entry_addr[s]),
      .alloc_req              (alloc_req[s+1]),
      .alloc_short            (alloc_short[s+1]),
      .alloc_tag              (alloc_tag[s+1]),
      .alloc_status           (alloc_status[s+1]),
      .alloc_grant            (alloc_grant[s+1]),
      .alloc_index            (alloc_index[s+1]),
      .beat_valid             (beat_valid[s+1]),
      .beat_index             (beat_index[s+1]),
      .beat_number            (beat_number[s+1]),
      .beat_data              (beat_data[s+1]),
      .beat_status            (beat_status[s+1]),
      .short_valid            (short_valid[s+1]),
      .short_tag              (short_tag[s+1]),
      .short_status           (short_status[s+1]),
      .short_write            (short_write[s+1]),
      .enc_ready              (enc_ready[s]),
      .encode_start           (encode_start[s]),
      .encode_start_entry     (encode_start_entry),
      .encode_finish          (encode_finish[s]),
      .encode_finish_entry    (encode_finish_entry[s]),
      .slow_rd_req            (slow_rd_req[s]),
      .slow_rd_addr           (slow_rd_addr[s]),
      .slow_rd_grant          (slow_rd_grant[s]),
      .encode_cmd_push        (encode_cmd_push[s]),
      .encode_cmd_entry       (encode_cmd_entry[s]),
      .encode_beat_push       (encode_beat_push[s]),
      .encode_beat_data       (encode_beat_data[s]),
      .encode_beat_tag        (encode_beat_tag[s]),
      .encode_beat_last       (encode_beat_last[s]),
      .write_lock             (write_lock[s]),
      .cmd_count              (cmd_count[s]),
      .beat_count             (beat_count[s]),
      .pass_phase             (pass_phase[s]),
      .pass_whole             (pass_whole[s]),
      .conv_owned             (conv_owned[s]),
      .conv_recover           (conv_req_recover),
      .conv_entry             (conv_req_column[4:0]),
      .conv_release           (conv_release[s]),
      .conv_free              (conv_free[s]),
      .conv_half              (conv_half),
      .conv_stored            (conv_stored[s]),
      .conv_retire            (conv_retire[s]),
      .conv_fail              (conv_fail[s]),
      .conv_log_valid         (conv_log_valid[s]),
      .conv_log_addr          (conv_log_addr[s]),
      .conv_log_tag           (conv_log_tag[s]),
      .rewrite_clear          (rewrite_clear),
      .rewrite_go             (~walk_busy),
      .rewriting              (rewriting[s]),
      .ev_stray               (sub_stray[s]),
      .stray_tag              (stray_tag[s]),
      .ev_pass_uncorrectable  (pass_uncorrectable[s]),
      .pass_uncorrectable_tag (pass_uncorrectable_tag[s]),
      .pass_busy              (pass_busy[s]),
      .active                 (sub_active[s]),
      .stage_next             (stage_next[s]),
      .idle                   (sub_idle[s])
    );
  end

  // --------------------------------------------------------------------------
  // Lane feed
  // --------------------------------------------------------------------------

  logic                         feed_busy_q;
  logic                         feed_sub_q;
  logic                         feed_half_q;
  logic                         turn_q;
  logic [1:0]                   candidate;
  logic                         feed_any;
  logic                         feed_sub;
  logic                         load_sub;
  logic                         lane_load;
  logic [1:0]                   fresh_half;
  logic [1:0][BEAT_W-1:0]       half_low;
  logic [1:0][BEAT_W-1:0]       half_high;
  logic [BEAT_W-1:0]            lane_low_q;
  logic [BEAT_W-1:0]            lane_high_q;
  logic                         lane_valid_q;
  logic [3:0]                   lane_device_q;

  // A read's second half needs a reserved response place. Beat 1 follows in
  // the next cycle, so no commit is taken while it passes.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      candidate[s] = dec_req[s] & ~feed_busy_q & (~dec_need_line[s] | (free_places != 4'd0));
    end
  end

  assign dec_grant[1] = candidate[1] & (turn_q | ~candidate[0]);
  assign dec_grant[0] = candidate[0] & ~dec_grant[1];
  assign feed_any     = |dec_grant;
  assign feed_sub     = dec_grant[1];

  assign load_sub   = feed_busy_q ? feed_sub_q  : feed_sub;
  assign lane_load  = feed_any | feed_busy_q;

  // Both subchannels' beats are put in codeword order before the grant is
  // known, so that the late grant only picks the subchannel
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fresh_half[s] = feed_busy_q ? feed_half_q : dec_half[s];
      half_low[s]   = fresh_half[s] ? hold_rd_data[s] : head_stored[s];
      half_high[s]  = fresh_half[s] ? head_stored[s]  : hold_rd_data[s];
    end
  end

  always_ff @(posedge gclk_unit) begin
    if (rst_local) begin
      feed_busy_q  <= 1'b0;
      feed_sub_q   <= 1'b0;
      feed_half_q  <= 1'b0;
      turn_q       <= 1'b0;
      lane_valid_q <= 1'b0;
    end else begin
      feed_busy_q  <= feed_any;
      lane_valid_q <= lane_load;
      if (feed_any) begin
        feed_sub_q  <= feed_sub;
        feed_half_q <= dec_half[feed_sub];
        turn_q      <= ~feed_sub;
      end
    end
  end

  // The registered buffer read and the fresh beat meet here. Half 0 of the
  // pair fills codeword positions 0 to 9, half 1 positions 10 to 19.
  always_ff @(posedge gclk_unit) begin
    if (lane_load) begin
      lane_low_q  <= half_low[load_sub];
      lane_high_q <= half_high[load_sub];
    end
    if (feed_any) begin
      lane_device_q <= dec_entry_device[feed_sub];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      dec_word[k] = {lane_high_q[80*k +: 80], lane_low_q[80*k +: 80]};
    end
  end

  assign dec_valid  = lane_valid_q;
  assign dec_device = lane_device_q;

  // Lanes wake from the tag check of a second half, two cycles ahead of the
  // first lane register
  always_ff @(posedge clk) begin
    if (rst_local) begin
      dec_wake <= 1'b0;
    end else begin
      dec_wake <= (|decode_soon) | feed_any | feed_busy_q;
    end
  end

  // Response place for a read, taken at the commit
  assign alloc_req[0]    = feed_any & dec_need_line[feed_sub];
  assign alloc_tag[0]    = dec_tag[feed_sub];
  assign alloc_short[0]  = 1'b0;
  assign alloc_status[0] = ST_OK;

  // --------------------------------------------------------------------------
  // Lane pipeline bookkeeping
  // --------------------------------------------------------------------------

  logic [ADDR_W-1:0]          out_addr_q;

  always_ff @(posedge gclk_unit) begin
    if (rst_local) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[STAGES-2:0], lane_load};
    end
  end

  always_ff @(posedge gclk_unit) begin
    if (feed_any) begin
      meta_sub[0]    <= feed_sub;
      meta_beat[0]   <= 1'b0;
      meta_write[0]  <= dec_write[feed_sub];
      meta_select[0] <= dec_select[feed_sub];
      meta_entry[0]  <= dec_entry[feed_sub];
      meta_index[0]  <= alloc_index[0];
    end else if (feed_busy_q) begin
      meta_beat[0] <= 1'b1;
    end
    for (int i = 1; i < STAGES; i++) begin
      if (meta_valid[i-1]) begin
        meta_sub[i]    <= meta_sub[i-1];
        meta_beat[i]   <= meta_beat[i-1];
        meta_write[i]  <= meta_write[i-1];
        meta_select[i] <= meta_select[i-1];
        meta_entry[i]  <= meta_entry[i-1];
        meta_index[i]  <= meta_index[i-1];
      end
    end
  end

  // The requested line of a pair that leaves the lanes, looked up a stage
  // ahead, for the log
  always_ff @(posedge gclk_unit) begin
    if (meta_valid[STAGES-2]) begin
      out_addr_q <= log_entry_addr[meta_sub[STAGES-2]];
    end
  end

  // --------------------------------------------------------------------------
  // Lane results
  // --------------------------------------------------------------------------

  logic                out_valid;
  logic                out_sub;
  logic                out_beat;
  logic                out_write;
  logic                out_select;
  logic [1:0]          beat_worst;
  logic [1:0]          pair_worst;
  logic [1:0]          first_worst_q;
  logic [LINE_W/2-1:0] line_beat;
  logic                pair_done;

  assign out_valid  = meta_valid[STAGES-1];
  assign out_sub    = meta_sub[STAGES-1];
  assign out_beat   = meta_beat[STAGES-1];
  assign out_write  = meta_write[STAGES-1];
  assign out_select = meta_select[STAGES-1];

  always_comb begin
    beat_worst = ST_OK;
    for (int k = 0; k < LANES; k++) begin
      if (dec_status[k] > beat_worst) begin
        beat_worst = dec_status[k];
      end
    end
    pair_worst = (first_worst_q > beat_worst) ? first_worst_q : beat_worst;
  end

  always_ff @(posedge gclk_unit) begin
    if (out_valid && !out_beat) begin
      first_worst_q <= beat_worst;
    end
  end

  // The selected half's data symbols, as port layout for a line and as
  // stored layout for the write-back of a write's buddy line
  always_comb begin
    wb_data = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 8; j++) begin
        line_beat[32*j + 8*k +: 8] = out_select ? dec_data[k][64 + 8*j +: 8] : dec_data[k][8*j +: 8];
        wb_data[80*k + 8*j +: 8]   = out_select ? dec_data[k][64 + 8*j +: 8] : dec_data[k][8*j +: 8];
      end
    end
  end

  assign pair_done = out_valid & out_beat;

  assign beat_valid[0]  = out_valid & ~out_write;
  assign beat_index[0]  = meta_index[STAGES-1];
  assign beat_number[0] = out_beat;
  assign beat_data[0]   = line_beat;
  assign beat_status[0] = pair_worst;

  assign wb_valid   = {2{out_valid & out_write}} & {out_sub, ~out_sub};
  assign wb_entry   = meta_entry[STAGES-1];
  assign wb_half    = out_select;
  assign wb_beat    = out_beat;

  assign done_valid  = {2{pair_done}} & {out_sub, ~out_sub};
  assign done_entry  = meta_entry[STAGES-1];
  assign done_status = pair_worst;

  // --------------------------------------------------------------------------
  // Encode pass and write-out
  // --------------------------------------------------------------------------

  vls_encode u_encode (
    .clk          (gclk_unit),
    .rst          (rst_local),
    .ready        (enc_ready),
    .start        (encode_start),
    .start_entry  (encode_start_entry),
    .finish       (encode_finish),
    .finish_entry (encode_finish_entry),
    .busy         (encode_busy),
    .rd_req       (slow_rd_req),
    .rd_addr      (slow_rd_addr),
    .rd_grant     (slow_rd_grant),
    .rd_data      (hold_rd_data),
    .enc_wake     (enc_wake),
    .enc_valid    (enc_valid),
    .enc_data     (enc_data),
    .enc_check    (enc_check),
    .cmd_count    (cmd_count),
    .beat_count   (beat_count),
    .pass_phase   (pass_phase),
    .cmd_push     (encode_cmd_push),
    .cmd_entry    (encode_cmd_entry),
    .beat_push    (encode_beat_push),
    .beat_data    (encode_beat_data),
    .beat_tag     (encode_beat_tag),
    .beat_last    (encode_beat_last),
    .write_lock   (write_lock)
  );

  // --------------------------------------------------------------------------
  // Conversion sequencer
  // --------------------------------------------------------------------------

  vls_conv u_conv (
    .clk               (clk),
    .rst               (rst_local),
    .start             (conv_start),
    .start_sub         (conv_sub),
    .start_region      (conv_region),
    .last_row          (conv_last),
    .busy              (conv_busy),
    .active            (conv_active),
    .recovering        (conv_recovering),
    .done              (conv_done),
    .error             (conv_error),
    .row               (conv_row),
    .window            (conv_window),
    .scan_busy         (scan_busy),
    .scan_again        (scan_again),
    .scan_valid        (scan_valid),
    .scan_index        (scan_index),
    .scan_entry_a      (scan_entry_a),
    .scan_entry_b      (scan_entry_b),
    .seq_valid         (seq_valid),
    .seq_write         (seq_write),
    .seq_index         (seq_index),
    .seq_wdata         (seq_wdata),
    .seq_grant         (seq_grant),
    .seq_rdata         (seq_rdata),
    .flush             (flush),
    .hold              (hold),
    .hold_sub          (hold_sub),
    .hold_region       (hold_region),
    .hold_buddy_region (hold_buddy_region),
    .pass_busy         (pass_busy),
    .entries_busy      (sub_active),
    .req_valid         (conv_req_valid),
    .req_recover       (conv_req_recover),
    .req_row           (conv_req_row),
    .req_column        (conv_req_column),
    .req_bank_low      (conv_req_low),
    .req_bank_high     (conv_req_high),
    .req_accept        (conv_accept),
    .entries_owned     (conv_owned),
    .release_window    (conv_release),
    .free_window       (conv_free),
    .window_half       (conv_half),
    .stored            (conv_stored),
    .retire            (conv_retire),
    .fail              (conv_fail),
    .log_valid         (seq_log_valid),
    .log_addr          (seq_log_addr)
  );

  // Register writes to the pair's entries are dropped while the sequencer
  // or its recovery works on them
  assign guard_valid = conv_active;
  assign guard_own   = {hold_sub, hold_region};
  assign guard_buddy = {hold_sub, hold_buddy_region};

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  logic rsp_empty;

  assign short_valid[0]  = map_error;
  assign short_tag[0]    = map_error_tag;
  assign short_status[0] = ST_MAP_ERROR;
  assign short_write[0]  = map_error_write;

  vls_rsp u_rsp (
    .clk           (clk),
    .traffic_clk   (gclk_traffic),
    .rst           (rst_local),
    .alloc_req     (alloc_req),
    .alloc_tag     (alloc_tag),
    .alloc_short   (alloc_short),
    .alloc_status  (alloc_status),
    .alloc_grant   (alloc_grant),
    .alloc_index   (alloc_index),
    .free_places   (free_places),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_number   (beat_number),
    .beat_data     (beat_data),
    .beat_status   (beat_status),
    .short_valid   (short_valid),
    .short_tag     (short_tag),
    .short_status  (short_status),
    .short_write   (short_write),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_ready  (fe_rsp_ready),
    .fe_rsp_tag    (fe_rsp_tag),
    .fe_rsp_write  (fe_rsp_write),
    .fe_rsp_status (fe_rsp_status),
    .fe_rsp_data   (fe_rsp_data),
    .empty         (rsp_empty)
  );

  // --------------------------------------------------------------------------
  // Events and log
  // --------------------------------------------------------------------------

  logic [1:0]      lane_corrected;
  logic [1:0]      lane_uncorrectable;
  logic [1:0][1:0] uncorrectable_backlog;
  logic [1:0]      uncorrectable_now;

  assign lane_corrected     = {2{pair_done & (pair_worst == ST_CORRECTED)}}     & {out_sub, ~out_sub};
  assign lane_uncorrectable = {2{pair_done & (pair_worst == ST_UNCORRECTABLE)}} & {out_sub, ~out_sub};

  // A failed pair and a failed pass-through read of one subchannel can meet
  // in a cycle; the counter takes one a cycle, so the second waits here
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      uncorrectable_now[s] = lane_uncorrectable[s] | pass_uncorrectable[s]
                           | (uncorrectable_backlog[s] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      uncorrectable_backlog <= '0;
      ev_corrected          <= '0;
      ev_uncorrectable      <= '0;
      ev_stray              <= '0;
      ev_parity             <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        uncorrectable_backlog[s] <= uncorrectable_backlog[s]
                                  + 2'(lane_uncorrectable[s]) + 2'(pass_uncorrectable[s])
                                  - 2'(uncorrectable_now[s]);
      end
      ev_corrected     <= lane_corrected;
      ev_uncorrectable <= uncorrectable_now;
      ev_stray         <= sub_stray;
      ev_parity        <= map_error;
    end
  end

  // One record a cycle; the log keeps the last error, so a record that meets
  // another in the same cycle may be lost. A map error comes latest and wins,
  // so it picks last. The record is read only with log_valid and needs no
  // reset.
  logic              other_valid;
  logic [1:0]        other_kind;
  logic [ADDR_W-1:0] other_addr;
  logic [TAG_W-1:0]  other_tag;

  always_comb begin
    other_valid = 1'b1;
    other_kind  = LOG_STRAY;
    other_addr  = {1'b1, {(ADDR_W-1){1'b0}}};
    other_tag   = stray_tag[1];
    if (pair_done && pair_worst == ST_UNCORRECTABLE) begin
      other_kind = LOG_UNCORRECTABLE;
      other_addr = out_addr_q;
      other_tag  = {1'b1, meta_entry[STAGES-1], out_select};
    end else if (conv_log_valid[0]) begin
      other_kind = LOG_CONVERSION;
      other_addr = conv_log_addr[0];
      other_tag  = conv_log_tag[0];
    end else if (conv_log_valid[1]) begin
      other_kind = LOG_CONVERSION;
      other_addr = conv_log_addr[1];
      other_tag  = conv_log_tag[1];
    end else if (seq_log_valid) begin
      other_kind = LOG_CONVERSION;
      other_addr = seq_log_addr;
      other_tag  = '0;
    end else if (pass_uncorrectable[0]) begin
      other_kind = LOG_UNCORRECTABLE;
      other_addr = '0;
      other_tag  = pass_uncorrectable_tag[0];
    end else if (pass_uncorrectable[1]) begin
      other_kind = LOG_UNCORRECTABLE;
      other_addr = {1'b1, {(ADDR_W-1){1'b0}}};
      other_tag  = pass_uncorrectable_tag[1];
    end else if (sub_stray[0]) begin
      other_kind = LOG_STRAY;
      other_addr = '0;
      other_tag  = stray_tag[0];
    end else if (!sub_stray[1]) begin
      other_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= map_error | other_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (map_error) begin
      log_kind <= LOG_PARITY;
      log_addr <= map_error_addr;
      log_tag  <= {1'b0, map_error_tag};
    end else if (other_valid) begin
      log_kind <= other_kind;
      log_addr <= other_addr;
      log_tag  <= other_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Gate enables and idle
  // --------------------------------------------------------------------------

  always_comb begin
    unit_next = rst | bist_active | (|sub_active) | (|paired_pending) | conv_active | (|encode_busy)
              | feed_busy_q | lane_valid_q | (|meta_valid);
    for (int s = 0; s < 2; s++) begin
      sub_next[s] = rst | bist_active | sub_active[s] | paired_pending[s] | stage_next[s]
                  | encode_busy[s] | conv_active;
    end
  end

  // A request is first registered behind the traffic gate two cycles after
  // it is taken, so the intake's pointers open the gate in time. Later work
  // keeps it open through idle, which is a cycle older.
  assign traffic_next = rst | bist_active | ~intake_empty | ~idle;

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Loads behind the root gates
  // --------------------------------------------------------------------------

  // A register behind a closed gate keeps its value, so every load that
  // matters must find its gate's enable register high at that edge. The
  // checks start with the first reset.
  logic reset_seen;
  logic unchecked;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      reset_seen <= 1'b1;
    end
  end

  assign unchecked = rst_local | ~reset_seen;

  // Map entries of the intake
  assert property (@(posedge clk) disable iff (unchecked)
                   (u_intake.inflight_q & ~u_intake.flush) |-> traffic_enable_q)
    else $error("intake map entry loaded behind the closed traffic gate");

  // Response queue, tag table and output register data
  assert property (@(posedge clk) disable iff (unchecked)
                   ((|u_rsp.alloc_grant) | (|u_rsp.beat_valid) | (|u_rsp.short_valid)
                    | (u_rsp.short_load & u_rsp.pick_valid) | u_rsp.line_pop | u_rsp.short_pop)
                   |-> traffic_enable_q)
    else $error("response queue loaded behind the closed traffic gate");

  // Lane feed, bookkeeping and encode pass
  assert property (@(posedge clk) disable iff (unchecked)
                   (lane_load | (|meta_valid) | (|enc_ready[0]) | (|enc_ready[1]) | (|encode_busy))
                   |-> unit_enable_q)
    else $error("lane feed or encode pass loaded behind the closed unit gate");

  for (genvar s = 0; s < 2; s++) begin : g_gate_check
    logic [2:0] skid_blind;

    // A beat taken while the traffic gate is closed leaves no data. Only a
    // stray beat may do so, and its data is never read.
    always_ff @(posedge clk) begin
      if (g_sub[s].u_sub.u_skid.push) begin
        skid_blind[g_sub[s].u_sub.u_skid.tail_ptr] <= ~traffic_enable_q;
      end
    end

    assert property (@(posedge clk) disable iff (unchecked)
                     (g_sub[s].u_sub.store_now | g_sub[s].u_sub.beat1_store | dec_grant[s]
                      | g_sub[s].u_sub.beat1_decode | g_sub[s].u_sub.pass_now | g_sub[s].u_sub.beat1_pass)
                     |-> !skid_blind[g_sub[s].u_sub.u_skid.head_ptr])
      else $error("subchannel %0d read skid data that the closed traffic gate kept out", s);

    // Outstanding flags, command data and write-beat data
    assert property (@(posedge clk) disable iff (unchecked)
                     ((g_sub[s].u_sub.read_next != g_sub[s].u_sub.read_out)
                      | (g_sub[s].u_sub.write_next != g_sub[s].u_sub.write_out)
                      | g_sub[s].u_sub.u_cmd.offer | g_sub[s].u_sub.u_cmd.queue_send
                      | g_sub[s].u_sub.u_wr_beat.output_take | g_sub[s].u_sub.u_wr_beat.buffer_take)
                     |-> traffic_enable_q)
      else $error("subchannel %0d queue loaded behind the closed traffic gate", s);

    // Entry table, picks and buffer write register. A pick is loaded again
    // in the cycle after an entry changes between free and busy or turns to
    // respond.
    assert property (@(posedge clk) disable iff (unchecked)
                     ((|g_sub[s].u_sub.take_hit) | (|g_sub[s].u_sub.grant_hit) | g_sub[s].u_sub.beat1_store
                      | g_sub[s].u_sub.store_now | g_sub[s].u_sub.done_valid | g_sub[s].u_sub.encode_start
                      | g_sub[s].u_sub.encode_finish | (|g_sub[s].u_sub.pair_wdone) | g_sub[s].u_sub.respond_take
                      | (g_sub[s].u_sub.free_vector != $past(g_sub[s].u_sub.free_vector))
                      | (g_sub[s].u_sub.respond_vector != $past(g_sub[s].u_sub.respond_vector))
                      | stage_next[s] | g_sub[s].u_sub.stage_valid_q | hold_rd_en[s])
                     |-> sub_enable_q[s])
      else $error("subchannel %0d entry table or buffer loaded behind its closed gate", s);
  end
`endif

  always_ff @(posedge clk) begin
    if (rst_local) begin
      idle <= 1'b0;
    end else begin
      idle <= intake_empty & (&sub_idle) & rsp_empty & ~conv_active & ~(|encode_busy)
            & ~feed_busy_q & ~lane_valid_q & ~(|meta_valid);
    end
  end

endmodule
