// ============================================================================
// vls_sub.sv : pair entries, commands and beats of one subchannel
// ============================================================================

module vls_sub
  import vls_pkg::*;
#(
  parameter logic SUB = 1'b0
) (
  input  logic                clk,
  input  logic                traffic_clk,
  input  logic                sub_clk,
  input  logic                rst,

  // Scheduler
  output logic                cmd_valid,
  output logic                cmd_write,
  output logic                cmd_raw,
  output logic [CMD_W-1:0]    cmd_addr,
  output logic [TAG_W-1:0]    cmd_tag,
  input  logic                credit,
  input  logic                wdone_valid,
  input  logic [TAG_W-1:0]    wdone_tag,

  // Data path
  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [BEAT_W-1:0]   rd_data,
  input  logic [TAG_W-1:0]    rd_tag,
  input  logic                rd_last,
  input  logic                rd_err,
  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [BEAT_W-1:0]   wr_data,
  output logic [TAG_W-1:0]    wr_tag,
  output logic                wr_last,

  // Dispatch from the intake or the conversion sequencer
  input  logic                dispatch_valid,
  input  logic [2:0]          dispatch_kind,
  input  logic [CMD_W-1:0]    dispatch_addr,
  input  logic [FE_TAG_W-1:0] dispatch_tag,
  input  logic [16:0]         dispatch_row,
  input  logic [6:0]          dispatch_column,
  input  logic [4:0]          dispatch_bank_low,
  input  logic [4:0]          dispatch_bank_high,
  input  logic                dispatch_half,
  input  logic [3:0]          dispatch_device,
  input  logic [LINE_W-1:0]   dispatch_data,
  input  logic                dispatch_second_row,
  input  logic [33:0]         cam_key,
  input  logic [9:0]          cam_banks,
  output logic                dispatch_ready,

  // Holding buffer, stored layout
  output logic                hold_rd_en,
  output logic [6:0]          hold_rd_addr,
  output logic                hold_wr_en,
  output logic [6:0]          hold_wr_addr,
  output logic [BEAT_W-1:0]   hold_wr_data,

  // Second halves for the lanes
  output logic                decode_soon,
  output logic                dec_req,
  output logic                dec_need_line,
  output logic [4:0]          dec_entry,
  output logic                dec_half,
  output logic                dec_select,
  output logic                dec_write,
  output logic [3:0]          dec_device,
  output logic [FE_TAG_W-1:0] dec_tag,
  input  logic                dec_grant,
  output logic [BEAT_W-1:0]   head_stored,

  // Lane results for this subchannel
  input  logic                wb_valid,
  input  logic [4:0]          wb_entry,
  input  logic                wb_half,
  input  logic                wb_beat,
  input  logic [BEAT_W-1:0]   wb_data,
  input  logic                done_valid,
  input  logic [4:0]          done_entry,
  input  logic [1:0]          done_status,
  input  logic [4:0]          log_entry,
  output logic [ADDR_W-1:0]   log_entry_addr,

  // Response places and responses without data
  output logic                alloc_req,
  output logic                alloc_short,
  output logic [FE_TAG_W-1:0] alloc_tag,
  output logic [1:0]          alloc_status,
  input  logic                alloc_grant,
  input  logic [2:0]          alloc_index,
  output logic                beat_valid,
  output logic [2:0]          beat_index,
  output logic                beat_number,
  output logic [LINE_W/2-1:0] beat_data,
  output logic [1:0]          beat_status,
  output logic                short_valid,
  output logic [FE_TAG_W-1:0] short_tag,
  output logic [1:0]          short_status,
  output logic                short_write,

  // Encode pass and write-out
  output logic [ENTRIES-1:0]  enc_ready,
  input  logic                encode_start,
  input  logic [4:0]          encode_start_entry,
  input  logic                encode_finish,
  input  logic [4:0]          encode_finish_entry,
  input  logic                slow_rd_req,
  input  logic [6:0]          slow_rd_addr,
  output logic                slow_rd_grant,
  input  logic                encode_cmd_push,
  input  logic [4:0]          encode_cmd_entry,
  input  logic                encode_beat_push,
  input  logic [BEAT_W-1:0]   encode_beat_data,
  input  logic [TAG_W-1:0]    encode_beat_tag,
  input  logic                encode_beat_last,
  input  logic                write_lock,
  output logic [2:0]          cmd_count,
  output logic [1:0]          beat_count,
  output logic                pass_phase,
  output logic                pass_whole,

  // Conversion
  input  logic                conv_owned,
  input  logic                conv_recover,
  input  logic [4:0]          conv_entry,
  input  logic                conv_release,
  input  logic                conv_free,
  input  logic                conv_half,
  output logic                conv_stored,
  output logic                conv_retire,
  output logic                conv_fail,
  output logic                conv_log_valid,
  output logic [ADDR_W-1:0]   conv_log_addr,
  output logic [TAG_W-1:0]    conv_log_tag,

  // Paired writes written again after a core reset
  input  logic                rewrite_clear,
  input  logic                rewrite_go,
  output logic                rewriting,

  // Events and status
  output logic                ev_stray,
  output logic [TAG_W-1:0]    stray_tag,
  output logic                ev_pass_uncorrectable,
  output logic [TAG_W-1:0]    pass_uncorrectable_tag,
  output logic                pass_busy,
  output logic                active,
  output logic                stage_next,
  output logic                idle
);

  // Request kinds, as the intake sends them
  localparam logic [2:0] KIND_PT_READ    = 3'd0;
  localparam logic [2:0] KIND_PT_WRITE   = 3'd1;
  localparam logic [2:0] KIND_PAIR_READ  = 3'd2;
  localparam logic [2:0] KIND_PAIR_WRITE = 3'd3;
  localparam logic [2:0] KIND_PAIR_DATA  = 3'd4;
  localparam logic [2:0] KIND_CONV       = 3'd5;
  localparam logic [2:0] KIND_PT_DATA    = 3'd6;
  localparam logic [2:0] KIND_RECOVER    = 3'd7;

  // Entry states
  localparam logic [2:0] E_FREE      = 3'd0;
  localparam logic [2:0] E_WAIT      = 3'd1;
  localparam logic [2:0] E_DECODE    = 3'd2;
  localparam logic [2:0] E_ENC_READY = 3'd3;
  localparam logic [2:0] E_ENCODING  = 3'd4;
  localparam logic [2:0] E_WDONE     = 3'd5;
  localparam logic [2:0] E_RESPOND   = 3'd6;
  localparam logic [2:0] E_HELD      = 3'd7;

  // Entry kinds
  localparam logic [1:0] K_READ    = 2'd0;
  localparam logic [1:0] K_WRITE   = 2'd1;
  localparam logic [1:0] K_CONV    = 2'd2;
  localparam logic [1:0] K_REWRITE = 2'd3;

  // Actions on beat 1 of an accepted burst
  localparam logic [1:0] A_STORE  = 2'd0;
  localparam logic [1:0] A_DECODE = 2'd1;
  localparam logic [1:0] A_PT     = 2'd2;
  localparam logic [1:0] A_DROP   = 2'd3;

  // Port beat to stored beat: codeword k holds symbol k of every device
  function automatic logic [BEAT_W-1:0] beat_to_stored(input logic [BEAT_W-1:0] beat);
    logic [BEAT_W-1:0] stored;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 10; j++) begin
        stored[80*k + 8*j +: 8] = beat[32*j + 8*k +: 8];
      end
    end
    return stored;
  endfunction

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The subchannel resets from a copy of the core reset, one cycle behind
  // it, so that the synchronizer's net stays small and the copy's tree can
  // be built in synthesis. The subchannel gate opens from the core reset a
  // cycle ahead, as before.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  logic [2:0]          entry_state    [ENTRIES];
  logic [1:0]          entry_kind     [ENTRIES];
  logic                entry_half     [ENTRIES];
  logic [1:0]          entry_got      [ENTRIES];
  logic                entry_stored   [ENTRIES];
  logic [1:0]          entry_status   [ENTRIES];
  logic [1:0]          entry_wdone    [ENTRIES];
  logic [FE_TAG_W-1:0] entry_tag      [ENTRIES];
  logic [3:0]          entry_device   [ENTRIES];
  logic [16:0]         entry_row      [ENTRIES];
  logic [6:0]          entry_column   [ENTRIES];
  logic [4:0]          entry_low      [ENTRIES];
  logic [4:0]          entry_high     [ENTRIES];
  logic [ENTRIES-1:0]  pair_written;
  logic [ENTRIES-1:0]  rewrite_take;

  logic [ENTRIES-1:0]  free_vector;
  logic [ENTRIES-1:0]  respond_vector;
  logic [ENTRIES-1:0]  match_vector;
  logic                cam_hit;
  logic [16:0]         cam_row;
  logic [6:0]          cam_column;
  logic [4:0]          cam_bank_own;
  logic [4:0]          cam_bank_buddy;
  logic [4:0]          cam_bank_own_copy;
  logic [4:0]          cam_bank_buddy_copy;

  assign {cam_row, cam_column, cam_bank_own, cam_bank_buddy} = cam_key;
  assign {cam_bank_own_copy, cam_bank_buddy_copy}          = cam_banks;

  // The request's bank pair is matched in either order, which saves the
  // sort in front of the compare. An active entry always has low below high.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_vector[e]    = entry_state[e] == E_FREE;
      respond_vector[e] = entry_state[e] == E_RESPOND;
      enc_ready[e]      = entry_state[e] == E_ENC_READY;
      match_vector[e]   = (entry_state[e] != E_FREE)
                        & (entry_row[e] == cam_row)
                        & (entry_column[e] == cam_column)
                        & (((entry_low[e] == cam_bank_own) & (entry_high[e] == cam_bank_buddy_copy))
                           | ((entry_low[e] == cam_bank_buddy) & (entry_high[e] == cam_bank_own_copy)));
    end
  end

  assign cam_hit = |match_vector;
  assign active  = ~&free_vector;

  // Free entry, picked a cycle ahead. The last pick is left out, so that a
  // pick used in this cycle is never offered again. While the sequencer owns
  // the entries, the pick is the entry of its next column (column mod 32).
  logic       pick_valid_q;
  logic [4:0] pick_q;

  always_ff @(posedge sub_clk) begin
    if (rst_local) begin
      pick_valid_q <= 1'b0;
      pick_q       <= '0;
    end else if (conv_owned) begin
      pick_valid_q <= free_vector[conv_entry] & ~(pick_valid_q & (pick_q == conv_entry));
      pick_q       <= conv_entry;
    end else begin
      pick_valid_q <= 1'b0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (free_vector[e] && !(pick_valid_q && pick_q == 5'(e))) begin
          pick_valid_q <= 1'b1;
          pick_q       <= 5'(e);
        end
      end
    end
  end

  // Both write commands of the entry in the write-out, half 0 first
  logic [CMD_W+8:0] write_first;
  logic [CMD_W+8:0] write_second;

  assign write_first  = {1'b1, 1'b1, entry_low[encode_cmd_entry], entry_row[encode_cmd_entry],
                         entry_column[encode_cmd_entry], 1'b1, encode_cmd_entry, 1'b0};
  assign write_second = {1'b1, 1'b1, entry_high[encode_cmd_entry], entry_row[encode_cmd_entry],
                         entry_column[encode_cmd_entry], 1'b1, encode_cmd_entry, 1'b1};

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  logic               pair_kind;
  logic               cmd_push_first;
  logic               cmd_push_second;
  logic [CMD_W+8:0]   first_command;
  logic [CMD_W+8:0]   second_command;
  logic [CMD_W+8:0]   dispatch_command;
  logic               dispatch_write;
  logic               write_sent;
  logic               stage_from_intake;
  logic               head_store;

  assign pair_kind = (dispatch_kind == KIND_PAIR_READ) | (dispatch_kind == KIND_PAIR_WRITE)
                   | (dispatch_kind == KIND_CONV);

  // Readiness and acceptance by kind. Each user takes the acceptance of
  // the kinds that concern it, so that the entry compare, which only paired
  // requests wait for, stays off the paths of the others.
  logic ready_pt_read;
  logic ready_pt_write;
  logic ready_conv;
  logic ready_pair_read;
  logic ready_pair_write;
  logic ready_pair_data;
  logic ready_pt_data;
  logic accept_pt_read;
  logic accept_pt_write;
  logic accept_pt_data;
  logic accept_pair_read;
  logic accept_pair_write;
  logic accept_pair_data;
  logic accept_conv;
  logic accept_recover;
  logic accept_new_pair;

  // A pass-through write sends its command and beat 0 in its first cycle
  // and beat 1 in its second. Each needs a free place in the write-beat
  // queue whatever the port does in this cycle. A write that finds the
  // queue empty sends both beats at once and leaves the intake in one cycle.
  assign pass_whole       = beat_count == 2'd0;
  assign ready_pt_read    = (cmd_count <= 3'd3) & ~encode_cmd_push;
  assign ready_pt_write   = ready_pt_read & (beat_count <= 2'd1) & ~write_lock;
  assign ready_pt_data    = beat_count <= 2'd1;
  assign ready_conv       = pick_valid_q & (cmd_count <= 3'd2) & ~encode_cmd_push;
  assign ready_pair_read  = ready_conv & ~cam_hit;
  assign ready_pair_write = ready_conv & ~cam_hit & ~wb_valid & ~head_store;
  assign ready_pair_data  = ~wb_valid;

  always_comb begin
    case (dispatch_kind)
      KIND_PT_READ:    dispatch_ready = ready_pt_read;
      KIND_PT_WRITE:   dispatch_ready = ready_pt_write;
      KIND_PAIR_READ:  dispatch_ready = ready_pair_read;
      KIND_PAIR_WRITE: dispatch_ready = ready_pair_write;
      KIND_PAIR_DATA:  dispatch_ready = ready_pair_data;
      KIND_PT_DATA:    dispatch_ready = ready_pt_data;
      KIND_CONV:       dispatch_ready = ready_conv;
      KIND_RECOVER:    dispatch_ready = pick_valid_q;
      default:         dispatch_ready = 1'b0;
    endcase
  end

  assign accept_pt_read    = dispatch_valid & (dispatch_kind == KIND_PT_READ)    & ready_pt_read;
  assign accept_pt_write   = dispatch_valid & (dispatch_kind == KIND_PT_WRITE)   & ready_pt_write;
  assign accept_pair_read  = dispatch_valid & (dispatch_kind == KIND_PAIR_READ)  & ready_pair_read;
  assign accept_pair_write = dispatch_valid & (dispatch_kind == KIND_PAIR_WRITE) & ready_pair_write;
  assign accept_pair_data  = dispatch_valid & (dispatch_kind == KIND_PAIR_DATA)  & ready_pair_data;
  assign accept_pt_data    = dispatch_valid & (dispatch_kind == KIND_PT_DATA)    & ready_pt_data;
  assign accept_conv       = dispatch_valid & (dispatch_kind == KIND_CONV)       & ready_conv;
  assign accept_recover    = dispatch_valid & (dispatch_kind == KIND_RECOVER)    & pick_valid_q;
  assign accept_new_pair   = accept_pair_read | accept_pair_write | accept_conv;

  assign dispatch_write = dispatch_kind == KIND_PT_WRITE;

  // A pass-through write between its two cycles holds off the write-out
  always_ff @(posedge clk) begin
    if (rst_local) begin
      pass_phase <= 1'b0;
    end else if (accept_pt_write) begin
      pass_phase <= ~pass_whole;
    end else if (accept_pt_data) begin
      pass_phase <= 1'b0;
    end
  end

  always_comb begin
    if (pair_kind) begin
      dispatch_command = {1'b0, dispatch_kind != KIND_CONV, dispatch_bank_low, dispatch_row,
                          dispatch_column, 1'b1, pick_q, 1'b0};
    end else begin
      dispatch_command = {dispatch_write, 1'b0, dispatch_addr, 1'b0, dispatch_tag};
    end
  end

  assign second_command  = encode_cmd_push ? write_second
                         : {1'b0, dispatch_kind != KIND_CONV, dispatch_bank_high, dispatch_row,
                            dispatch_column, 1'b1, pick_q, 1'b1};
  assign first_command   = encode_cmd_push ? write_first : dispatch_command;
  assign cmd_push_first  = encode_cmd_push | accept_pt_read | accept_pt_write | accept_new_pair;
  assign cmd_push_second = encode_cmd_push | accept_new_pair;

  vls_cmd_queue u_cmd (
    .clk            (clk),
    .data_clk       (traffic_clk),
    .rst            (rst_local),
    .offer          (dispatch_valid | encode_cmd_push),
    .push_direct    (accept_pt_read | accept_pt_write),
    .push_first     (cmd_push_first),
    .push_second    (cmd_push_second),
    .first_command  (first_command),
    .second_command (second_command),
    .count          (cmd_count),
    .write_sent     (write_sent),
    .credit         (credit),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_raw        (cmd_raw),
    .cmd_addr       (cmd_addr),
    .cmd_tag        (cmd_tag)
  );

  // --------------------------------------------------------------------------
  // Write beats
  // --------------------------------------------------------------------------

  logic              pass_offer;
  logic [BEAT_W-1:0] pass_beat;

  // The second cycle of a pass-through write sends the upper half of the
  // line, chosen by the intake's phase flag
  assign pass_offer = dispatch_valid
                    & ((dispatch_kind == KIND_PT_WRITE) | (dispatch_kind == KIND_PT_DATA));
  assign pass_beat  = {64'b0, dispatch_second_row ? dispatch_data[511:256] : dispatch_data[255:0]};

  vls_wr_beat u_wr_beat (
    .clk          (clk),
    .data_clk     (traffic_clk),
    .rst          (rst_local),
    .offer        (pass_offer | encode_beat_push),
    .push         (accept_pt_write | accept_pt_data | encode_beat_push),
    .push_both    (accept_pt_write & pass_whole),
    .push_data    (encode_beat_push ? encode_beat_data : pass_beat),
    .second_data  ({64'b0, dispatch_data[511:256]}),
    .push_tag     (encode_beat_push ? encode_beat_tag : {1'b0, dispatch_tag}),
    .push_last    (encode_beat_push ? encode_beat_last : dispatch_second_row),
    .count        (beat_count),
    .write_sent   (write_sent),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_tag       (wr_tag),
    .wr_last      (wr_last)
  );

  // --------------------------------------------------------------------------
  // Pass-through requests outstanding
  // --------------------------------------------------------------------------

  logic [63:0] read_out;
  logic [63:0] write_out;
  logic        wdone_q;
  logic [TAG_W-1:0] wdone_tag_q;
  logic        pass_read_done;
  logic [5:0]  pass_read_done_tag;
  logic        pass_wdone;

  assign pass_busy  = (|read_out) | (|write_out);
  assign pass_wdone = wdone_q & ~wdone_tag_q[6] & write_out[wdone_tag_q[5:0]];

  // The flags are loaded in groups of 16 tags. A group's enable takes only
  // registered terms (the head's tag, the read that ends, the completion),
  // so that the acceptance stays in the data and off the gate's enable.
  logic [63:0] read_next;
  logic [63:0] write_next;
  logic [3:0]  read_group;
  logic [3:0]  write_group;

  always_comb begin
    read_next  = read_out;
    write_next = write_out;
    if (pass_read_done) begin
      read_next[pass_read_done_tag] = 1'b0;
    end
    if (pass_wdone) begin
      write_next[wdone_tag_q[5:0]] = 1'b0;
    end
    if (accept_pt_read) begin
      read_next[dispatch_tag] = 1'b1;
    end
    if (accept_pt_write) begin
      write_next[dispatch_tag] = 1'b1;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_group[g]  = (dispatch_tag[5:4] == 2'(g))
                     | (pass_read_done & (pass_read_done_tag[5:4] == 2'(g)));
      write_group[g] = (dispatch_tag[5:4] == 2'(g))
                     | (wdone_q & ~wdone_tag_q[6] & (wdone_tag_q[5:4] == 2'(g)));
    end
  end

  always_ff @(posedge traffic_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (rst_local) begin
        read_out[16*g +: 16]  <= '0;
        write_out[16*g +: 16] <= '0;
      end else begin
        if (read_group[g]) begin
          read_out[16*g +: 16] <= read_next[16*g +: 16];
        end
        if (write_group[g]) begin
          write_out[16*g +: 16] <= write_next[16*g +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      wdone_q <= 1'b0;
    end else begin
      wdone_q <= wdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      wdone_tag_q <= '0;
    end else if (wdone_valid) begin
      wdone_tag_q <= wdone_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Read beats: skid and classification
  // --------------------------------------------------------------------------

  logic [1:0]              skid_count;
  logic                    pop;
  logic [BEAT_W-1:0]       head_data;
  logic [TAG_W-1:0]        head_tag;
  logic                    head_last;
  logic                    head_err;
  logic [TAG_W-1:0]        next_tag;
  logic                    next_last;
  logic                    next_err;
  logic [4:0]              head_entry_copy;
  logic [4:0]              next_entry_copy;

  // The entry field of the tag is kept twice: one copy selects the entry's
  // state for the beat's classification, the other its key and updates
  vls_beat_fifo #(
    .DATA_W (BEAT_W),
    .META_W (TAG_W + 7),
    .NEXT_W (TAG_W + 7)
  ) u_skid (
    .clk        (clk),
    .data_clk   (traffic_clk),
    .rst        (rst_local),
    .push_valid (rd_valid),
    .push_data  (rd_data),
    .push_meta  ({rd_tag[5:1], rd_err, rd_last, rd_tag}),
    .ready      (rd_ready),
    .pop        (pop),
    .count      (skid_count),
    .head_data  (head_data),
    .head_meta  ({head_entry_copy, head_err, head_last, head_tag}),
    .next_meta  ({next_entry_copy, next_err, next_last, next_tag})
  );

  assign head_stored = beat_to_stored(head_data);

  logic       beat1_q;
  logic [1:0] action_q;
  logic [4:0] action_entry_q;
  logic       action_half_q;
  logic       action_slot_q;
  logic [2:0] action_index_q;
  logic       action_err_q;
  logic [5:0] action_tag_q;
  logic       action_conv_q;
  logic       action_other_got_q;
  logic       bad_q;
  logic       early_valid_q;

  logic [4:0] head_entry;
  logic [4:0] class_entry;
  logic       head_half;
  logic [2:0] head_state;
  logic [1:0] head_kind;
  logic [1:0] head_got;
  logic       expected;
  logic       second;
  logic       store;
  logic       pass;
  logic       burst_ok;
  logic       start;
  logic       drop_single;
  logic       drop_start;
  logic       good;
  logic       store_free;
  logic       store_now;
  logic       pass_want;
  logic       pass_now;
  logic       stray_now;
  logic       beat1_store;
  logic       beat1_decode;
  logic       beat1_pass;
  logic       beat1_drop;
  logic       early_read;
  logic       slot_bit;
  logic       respond_valid_q;
  logic       head_pass_q;
  logic [4:0] respond_q;
  logic       respond_take;

  assign head_entry  = head_entry_copy;
  assign class_entry = head_tag[5:1];
  assign head_half   = head_tag[0];
  assign head_state  = entry_state[class_entry];
  assign head_kind   = entry_kind[class_entry];
  assign head_got    = entry_got[class_entry];

  // A pair beat is expected while its entry waits for that half
  assign expected = head_tag[6] & (head_state == E_WAIT) & ~head_got[head_half];
  assign second   = expected & (head_kind != K_CONV) & head_got[~head_half];
  assign store    = expected & ~second;
  assign pass     = head_pass_q;
  assign burst_ok = (skid_count >= 2'd2) & ~head_last & next_last & (next_tag == head_tag);
  assign start    = ~beat1_q & (skid_count != 2'd0);

  // A burst is taken only when both of its beats have arrived, so that a
  // malformed one is dropped whole. Inside a malformed burst every beat is
  // dropped up to its last.
  assign drop_single = start & (bad_q | head_last);
  assign drop_start  = start & ~bad_q & ~head_last & (skid_count >= 2'd2) & ~burst_ok;
  assign good        = start & ~bad_q & burst_ok;

  // The buffer write port goes to the lanes' write-back, then to the second
  // row of a paired write's data, then to a beat from the skid, and last to
  // the first row of a paired write. So only early terms decide whether the
  // skid may store.
  assign stage_from_intake = accept_pair_write | accept_pair_data;
  assign store_free        = ~wb_valid & ~accept_pair_data;

  assign store_now     = good & store & store_free;
  assign pass_want    = good & pass;
  assign pass_now      = pass_want & ~respond_valid_q & alloc_grant;
  assign stray_now     = good & ~store & ~second & ~pass;
  assign beat1_store = beat1_q & (action_q == A_STORE) & store_free;
  assign beat1_decode   = beat1_q & (action_q == A_DECODE);
  assign beat1_pass     = beat1_q & (action_q == A_PT);
  assign beat1_drop     = beat1_q & (action_q == A_DROP);

  assign pop = drop_single | drop_start | store_now | dec_grant | pass_now | stray_now
             | beat1_store | beat1_decode | beat1_pass | beat1_drop;

  // The stored half of a write's pair sits in the slot away from the data
  assign slot_bit = (head_kind == K_WRITE) ? ~entry_half[class_entry] : head_half;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      beat1_q              <= 1'b0;
      action_q             <= A_DROP;
      action_entry_q       <= '0;
      action_half_q        <= 1'b0;
      action_slot_q        <= 1'b0;
      action_index_q       <= '0;
      action_err_q         <= 1'b0;
      action_tag_q         <= '0;
      action_conv_q        <= 1'b0;
      action_other_got_q   <= 1'b0;
      bad_q                <= 1'b0;
    end else begin
      if (drop_single) begin
        bad_q <= ~head_last;
      end else if (drop_start) begin
        bad_q <= 1'b1;
      end

      if (store_now || dec_grant || pass_now || stray_now) begin
        beat1_q              <= 1'b1;
        action_entry_q       <= head_entry;
        action_half_q        <= head_half;
        action_slot_q        <= slot_bit;
        action_index_q       <= alloc_index;
        action_err_q         <= head_err | next_err;
        action_tag_q         <= head_tag[5:0];
        action_conv_q        <= head_kind == K_CONV;
        action_other_got_q   <= head_got[~head_half];
        if (store_now) begin
          action_q <= A_STORE;
        end else if (dec_grant) begin
          action_q <= A_DECODE;
        end else if (pass_now) begin
          action_q <= A_PT;
        end else begin
          action_q <= A_DROP;
        end
      end else if (beat1_store || beat1_decode || beat1_pass || beat1_drop) begin
        beat1_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second halves
  // --------------------------------------------------------------------------

  // The stored beat 0 is read as soon as the head shows a second half, and
  // stays at the buffer output until the next read. The commit needs beat 1
  // in the skid and reads the stored beat 1 in the same cycle.
  //
  // While beat 1 of a burst leaves, the beat behind it is looked up as well,
  // and the stored beat 0 of a second half is read a cycle ahead, so that a
  // second half takes two cycles of the skid like any other burst. Neither
  // a commit nor a head read can start then. The read ahead gives way to
  // the encode pass and the write-out, so that their grant does not wait
  // for the lookup.
  logic [4:0] next_entry;
  logic       next_half;
  logic       ahead_read;
  logic       beat1_pop;

  // The two copies of the entry field share the fan-out of the lookups
  assign next_entry = next_tag[5:1];
  assign next_half  = next_tag[0];
  assign ahead_read = beat1_q & ~slow_rd_req & (skid_count >= 2'd2) & next_tag[6] & ~next_last
                    & (entry_state[next_entry] == E_WAIT) & (entry_kind[next_entry] != K_CONV)
                    & ~entry_got[next_entry_copy][next_half] & entry_got[next_entry_copy][~next_half];
  assign beat1_pop  = beat1_store | beat1_decode | beat1_pass | beat1_drop;

  assign decode_soon   = (start & ~bad_q & ~head_last & second) | ahead_read;
  assign dec_req       = good & second & early_valid_q;
  assign early_read    = start & ~bad_q & ~head_last & second & ~early_valid_q;
  assign dec_need_line = head_kind != K_WRITE;
  assign dec_entry     = head_entry;
  assign dec_half      = head_half;
  assign dec_write     = head_kind == K_WRITE;
  assign dec_select    = (head_kind == K_WRITE) ? ~entry_half[class_entry] : entry_half[class_entry];
  assign dec_device    = entry_device[head_entry];
  assign dec_tag       = entry_tag[head_entry];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      early_valid_q <= 1'b0;
    end else if (ahead_read) begin
      early_valid_q <= beat1_pop;
    end else if (early_read) begin
      early_valid_q <= 1'b1;
    end else if (dec_grant || slow_rd_grant || pop) begin
      early_valid_q <= 1'b0;
    end
  end

  // Read port: the lanes first, the encode engine in the gaps. In a cycle
  // of beat 1 the only read of the lanes is the one ahead.
  logic       fast_read;
  logic [6:0] fast_addr;

  assign fast_read     = early_read | dec_grant | ahead_read;
  assign fast_addr     = beat1_q ? {next_entry_copy, entry_stored[next_entry_copy], 1'b0}
                                 : {head_entry, entry_stored[class_entry], dec_grant};
  assign slow_rd_grant = slow_rd_req & ~early_read & ~dec_grant;
  assign hold_rd_en    = fast_read | slow_rd_req;
  assign hold_rd_addr  = fast_read ? fast_addr : slow_rd_addr;

  // --------------------------------------------------------------------------
  // Buffer write register
  // --------------------------------------------------------------------------

  logic              stage_valid_q;
  logic [6:0]        stage_addr_d;
  logic [BEAT_W-1:0] stage_data_d;
  logic              pair_data_half_q;
  logic [4:0]        pair_data_entry_q;

  assign head_store = store_now | beat1_store;
  assign stage_next = wb_valid | stage_from_intake | head_store;

  always_comb begin
    if (wb_valid) begin
      stage_addr_d = {wb_entry, wb_half, wb_beat};
      stage_data_d = wb_data;
    end else if (head_store && beat1_q) begin
      stage_addr_d = {action_entry_q, action_slot_q, 1'b1};
      stage_data_d = head_stored;
    end else if (head_store) begin
      stage_addr_d = {head_entry, slot_bit, 1'b0};
      stage_data_d = head_stored;
    end else if (dispatch_second_row) begin
      stage_addr_d = {pair_data_entry_q, pair_data_half_q, 1'b1};
      stage_data_d = beat_to_stored({64'b0, dispatch_data[511:256]});
    end else begin
      stage_addr_d = {pick_q, dispatch_half, 1'b0};
      stage_data_d = beat_to_stored({64'b0, dispatch_data[255:0]});
    end
  end

  always_ff @(posedge sub_clk) begin
    if (rst_local) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= stage_next;
    end
  end

  always_ff @(posedge sub_clk) begin
    if (stage_next) begin
      hold_wr_addr <= stage_addr_d;
      hold_wr_data <= stage_data_d;
    end
  end

  assign hold_wr_en = stage_valid_q;

  always_ff @(posedge sub_clk) begin
    if (accept_pair_write) begin
      pair_data_entry_q <= pick_q;
      pair_data_half_q  <= dispatch_half;
    end
  end

  // --------------------------------------------------------------------------
  // Response places
  // --------------------------------------------------------------------------

  // A write's response takes a place in the line queue, so that it stays in
  // order with the lines of its pair
  always_ff @(posedge sub_clk) begin
    if (rst_local) begin
      respond_valid_q <= 1'b0;
      respond_q       <= '0;
    end else begin
      respond_valid_q <= 1'b0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (respond_vector[e] && !(respond_take && respond_q == 5'(e))) begin
          respond_valid_q <= 1'b1;
          respond_q       <= 5'(e);
        end
      end
    end
  end

  assign respond_take = respond_valid_q & alloc_grant;
  assign alloc_req    = respond_valid_q | pass_want;
  assign alloc_short  = respond_valid_q;
  assign alloc_tag    = respond_valid_q ? entry_tag[respond_q] : head_tag[5:0];
  assign alloc_status = entry_status[respond_q];

  assign beat_valid   = pass_now | beat1_pass;
  assign beat_index   = beat1_q ? action_index_q : alloc_index;
  assign beat_number  = beat1_q;
  assign beat_data    = head_data[LINE_W/2-1:0];
  assign beat_status  = action_err_q ? ST_UNCORRECTABLE : ST_OK;

  assign pass_read_done     = beat1_pass;

  // Pass-through check of the head, made a cycle ahead for the head and for
  // the beat behind it against the outstanding flags as they will be. A
  // burst waits for both beats in the skid, so even a head that came
  // straight from the port is checked in time.
  logic [1:0] pass_candidate;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [TAG_W-1:0] tag;
      tag = (c == 0) ? head_tag : next_tag;
      pass_candidate[c] = ~tag[6]
                        & ((read_out[tag[5:0]] & ~(pass_read_done & (pass_read_done_tag == tag[5:0])))
                           | (accept_pt_read & (dispatch_tag == tag[5:0])));
    end
  end

  always_ff @(posedge clk) begin
    head_pass_q <= pop ? pass_candidate[1] : pass_candidate[0];
  end
  assign pass_read_done_tag = action_tag_q;

  assign short_valid  = pass_wdone;
  assign short_tag    = wdone_tag_q[5:0];
  assign short_status = ST_OK;
  assign short_write  = 1'b1;

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------

  logic [4:0]         wdone_entry;
  logic               wdone_half;
  logic [ENTRIES-1:0] pair_wdone;
  logic [ENTRIES-1:0] wdone_complete;
  logic               conv_both;

  // Write completions are decoded by entry, so that no entry's state is
  // selected by the tag first
  assign wdone_entry = wdone_tag_q[5:1];
  assign wdone_half  = wdone_tag_q[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pair_wdone[e]     = wdone_q & wdone_tag_q[6] & (wdone_entry == 5'(e))
                        & ((entry_state[e] == E_ENCODING) | (entry_state[e] == E_WDONE));
      wdone_complete[e] = pair_wdone[e] & (entry_state[e] == E_WDONE) & entry_wdone[e][~wdone_half];
    end
  end

  // The other half's flag cannot change between a beat and the next, so it
  // is taken with the first beat. A conversion entry with both halves stored
  // waits in its state until the sequencer marks its window or frees it.
  assign conv_both = beat1_store & action_conv_q & action_other_got_q;

  always_comb begin
    conv_retire = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      conv_retire = conv_retire | (wdone_complete[e] & (entry_kind[e] == K_CONV));
    end
  end

  assign conv_stored = conv_both;
  assign conv_fail   = conv_log_valid;

  // A new pair takes a free entry and a commit to the lanes finds its entry
  // waiting, so neither meets another event of its entry. Both come late and
  // are applied last. The recovery takes the entries of its window with the
  // slots already filled, so they wait for the encode pass at once. Nothing
  // else takes an entry while it runs.
  logic [ENTRIES-1:0] take_hit;
  logic [ENTRIES-1:0] grant_hit;
  logic [2:0]         state_next [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      take_hit[e]   = (accept_new_pair | accept_recover) & (pick_q == 5'(e));
      grant_hit[e]  = dec_grant & (head_entry == 5'(e));
      state_next[e] = entry_state[e];

      // A marked window goes on to its write-back. A committed window, or
      // one that is never marked, frees its entries.
      if (conv_release && conv_half == e[4] && entry_kind[e] == K_CONV && entry_state[e] == E_WAIT) begin
        state_next[e] = E_ENC_READY;
      end
      if (conv_free && conv_half == e[4] && entry_kind[e] == K_CONV
          && (entry_state[e] == E_WAIT || entry_state[e] == E_WDONE)) begin
        state_next[e] = E_FREE;
      end

      // Decoded: a read is queued, a write goes on to encode or answers
      if (done_valid && done_entry == 5'(e)) begin
        if (entry_kind[e] != K_WRITE) begin
          state_next[e] = E_FREE;
        end else if (done_status == ST_UNCORRECTABLE) begin
          state_next[e] = E_RESPOND;
        end else begin
          state_next[e] = E_ENC_READY;
        end
      end

      if (encode_start && encode_start_entry == 5'(e)) begin
        state_next[e] = E_ENCODING;
      end
      if (encode_finish && encode_finish_entry == 5'(e)) begin
        state_next[e] = E_WDONE;
      end

      // Both writes performed. A conversion entry keeps its slots until the
      // commit of its window, and a rewrite has no response.
      if (wdone_complete[e] && entry_kind[e] == K_REWRITE) begin
        state_next[e] = E_FREE;
      end else if (wdone_complete[e] && entry_kind[e] != K_CONV) begin
        state_next[e] = E_RESPOND;
      end

      if (rewrite_take[e]) begin
        state_next[e] = E_ENC_READY;
      end
      if (rewrite_clear && entry_state[e] == E_HELD) begin
        state_next[e] = E_FREE;
      end

      if (respond_take && respond_q == 5'(e)) begin
        state_next[e] = E_FREE;
      end
    end
  end

  // One update enable for each entry covers its state and flags. It is made
  // of registered terms alone, so that the late take and commit stay in the
  // data: the pick, the skid's head and beat-1 entries, the lanes' result,
  // the encode pass, the completion and the response pick.
  logic [ENTRIES-1:0] entry_update;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_update[e] = (pick_valid_q & (pick_q == 5'(e)))
                      | ((skid_count != 2'd0) & (head_entry == 5'(e)))
                      | (beat1_q & (action_entry_q == 5'(e)))
                      | (done_valid & (done_entry == 5'(e)))
                      | (encode_start & (encode_start_entry == 5'(e)))
                      | (encode_finish & (encode_finish_entry == 5'(e)))
                      | (wdone_q & (wdone_entry == 5'(e)))
                      | (respond_valid_q & (respond_q == 5'(e)))
                      | ((conv_release | conv_free) & (conv_half == e[4]))
                      | rewrite_take[e]
                      | (rewrite_clear & (entry_state[e] == E_HELD));
    end
  end

  always_ff @(posedge sub_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst_local) begin
        entry_state[e] <= (pair_written[e] && !rewrite_clear) ? E_HELD : E_FREE;
      end else if (entry_update[e]) begin
        if (take_hit[e]) begin
          entry_state[e] <= conv_recover ? E_ENC_READY : E_WAIT;
        end else if (grant_hit[e]) begin
          entry_state[e] <= E_DECODE;
        end else begin
          entry_state[e] <= state_next[e];
        end
      end
    end
  end

  always_ff @(posedge sub_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (take_hit[e]) begin
        entry_kind[e]   <= (dispatch_kind == KIND_PAIR_READ)  ? K_READ
                         : (dispatch_kind == KIND_PAIR_WRITE) ? K_WRITE : K_CONV;
        entry_half[e]   <= dispatch_half;
        entry_tag[e]    <= dispatch_tag;
        entry_device[e] <= dispatch_device;
        entry_row[e]    <= dispatch_row;
        entry_column[e] <= dispatch_column;
        entry_low[e]    <= dispatch_bank_low;
        entry_high[e]   <= dispatch_bank_high;
      end else if (rewrite_take[e]) begin
        entry_kind[e]   <= K_REWRITE;
      end
    end
  end

  // Flags after this cycle, loaded as one group under the entry's enable
  logic [1:0] got_next    [ENTRIES];
  logic       stored_next [ENTRIES];
  logic [1:0] status_next [ENTRIES];
  logic [1:0] wdone_next  [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      got_next[e]    = entry_got[e];
      stored_next[e] = entry_stored[e];
      status_next[e] = entry_status[e];
      wdone_next[e]  = entry_wdone[e];
      if (take_hit[e]) begin
        got_next[e] = 2'b00;
      end else begin
        if (beat1_store && action_entry_q == 5'(e)) begin
          got_next[e][action_half_q] = 1'b1;
        end
        if (grant_hit[e]) begin
          got_next[e][head_half] = 1'b1;
        end
      end
      if (store_now && head_entry == 5'(e)) begin
        stored_next[e] = slot_bit;
      end
      if (done_valid && done_entry == 5'(e)) begin
        status_next[e] = done_status;
      end
      if (encode_start && encode_start_entry == 5'(e)) begin
        wdone_next[e] = 2'b00;
      end
      if (pair_wdone[e]) begin
        wdone_next[e][wdone_half] = 1'b1;
      end
    end
  end

  always_ff @(posedge sub_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_update[e]) begin
        entry_got[e]    <= got_next[e];
        entry_stored[e] <= stored_next[e];
        entry_status[e] <= status_next[e];
        entry_wdone[e]  <= wdone_next[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rewrite after a core reset
  // --------------------------------------------------------------------------

  // From its encode pass to its last wdone a paired write may be half
  // written, and its slots hold both halves in full. A core reset then holds
  // the entry with its address instead of freeing it, and once the scan has
  // ended the entry runs its encode pass and write-out again. A rewrite is
  // held again in any state. The walk frees held entries, and so does a
  // reset with map_valid at 0, which also gives the states a value at
  // power-up.
  always_comb begin
    rewriting = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pair_written[e] = ((entry_kind[e] == K_WRITE)
                         & ((entry_state[e] == E_ENCODING) | (entry_state[e] == E_WDONE)))
                      | ((entry_kind[e] == K_REWRITE) & (entry_state[e] != E_FREE))
                      | (entry_state[e] == E_HELD);
      rewrite_take[e] = rewrite_go & (entry_state[e] == E_HELD);
      rewriting       = rewriting | (entry_state[e] == E_HELD)
                      | ((entry_kind[e] == K_REWRITE) & (entry_state[e] != E_FREE));
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  assign ev_stray  = drop_single | drop_start | stray_now | beat1_drop;
  assign stray_tag = head_tag;

  assign ev_pass_uncorrectable  = beat1_pass & action_err_q;
  assign pass_uncorrectable_tag = {1'b0, action_tag_q};

  // Requested line of a pair in the lanes, for the log
  assign log_entry_addr = {SUB, entry_half[log_entry] ? entry_high[log_entry] : entry_low[log_entry],
                           entry_row[log_entry], entry_column[log_entry]};

  assign conv_log_valid = beat1_store & action_err_q & action_conv_q;
  assign conv_log_addr  = {SUB, action_half_q ? entry_high[action_entry_q] : entry_low[action_entry_q],
                           entry_row[action_entry_q], entry_column[action_entry_q]};
  assign conv_log_tag   = {1'b1, action_entry_q, action_half_q};

  assign idle = ~active & ~pass_busy & (skid_count == 2'd0) & ~beat1_q & (cmd_count == 3'd0)
              & (beat_count == 2'd0) & ~stage_valid_q;

endmodule
