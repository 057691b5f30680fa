// ============================================================================
// vls_dp_model.sv : data path of one subchannel, read and write beats
// ============================================================================

module vls_dp_model
  import vls_ref_pkg::*;
  import vls_tb_pkg::*;
  import vls_sb_pkg::*;
#(
  parameter int SUB = 0
) (
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [319:0] rd_data,
  output logic [6:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_err,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [319:0] wr_data,
  input  logic [6:0]   wr_tag,
  input  logic         wr_last
);

  rd_burst_t    current;
  bit           sending        = 1'b0;
  int           beat           = 0;
  int           err_beat       = 0;
  longint       first_beat     = 0;
  bit           wr_half        = 1'b0;
  logic [319:0] wr_first       = '0;
  logic [6:0]   wr_first_tag   = '0;
  longint       wr_first_cycle = 0;
  bit           wr_held        = 1'b0;
  logic [327:0] wr_shown       = '0;
  int           reset_edge     = -1;

  initial begin
    rd_valid = 1'b0;
    rd_data  = '0;
    rd_tag   = '0;
    rd_last  = 1'b0;
    rd_err   = 1'b0;
    wr_ready = 1'b0;
  end

  // ==========================================================================
  // One cycle, called at the falling edge of clk
  // ==========================================================================

  function automatic void tick();
    int eligible [$];
    int pick;

    // Core reset: write beats up to edge 3 are taken when the case asks for
    // them, and the port must be quiet from edge 4
    if (!rst_n_drive) begin
      reset_edge++;
      sending  = 1'b0;
      wr_held  = 1'b0;
      rd_valid = 1'b0;
      rd_last  = 1'b0;
      rd_err   = 1'b0;
      dp_sending[SUB] = 1'b0;
      if (reset_edge <= 3 && knobs[SUB].reset_wr_ready) begin
        wr_ready = 1'b1;
        if (wr_valid === 1'b1 && !$isunknown({wr_tag, wr_last})) write_beat();
      end else begin
        wr_ready = 1'b0;
        wr_half  = 1'b0;
        if (reset_edge >= 4 && wr_valid !== 1'b0) begin
          fail($sformatf("subchannel %0d: write beat valid at edge %0d of a core reset", SUB, reset_edge));
        end
      end
      return;
    end
    if (reset_edge >= 0) wr_half = 1'b0;
    reset_edge = -1;

    // Next burst: any that is ready, or the oldest when in order
    if (!sending && !gap_step(GAP_BURST + SUB, knobs[SUB].burst_gap_pct, knobs[SUB].burst_gap_max)) begin
      for (int i = 0; i < rd_pending[SUB].size(); i++) begin
        if (rd_pending[SUB][i].ready <= cycle + 1 && (!knobs[SUB].in_order || i == 0)) begin
          eligible.push_back(i);
        end
      end
      if (eligible.size() > 0) begin
        pick     = eligible[rand_range(RNG_DP + SUB, 0, eligible.size() - 1)];
        current  = rd_pending[SUB][pick];
        rd_pending[SUB].delete(pick);
        sending  = 1'b1;
        beat     = 0;
        err_beat = rand_range(RNG_DP + SUB, 0, 1);
      end
    end
    dp_sending[SUB] = sending;

    rd_valid = sending;
    if (sending) begin
      rd_data = current.data[320*(beat % 2) +: 320];
      rd_tag  = current.tag;
      rd_last = (beat == current.beats - 1);
      rd_err  = current.err && (beat == err_beat);
    end else begin
      rd_last = 1'b0;
      rd_err  = 1'b0;
    end
    if (sending && rd_ready !== 1'b1) rd_stalled[SUB]++;
    if (!sending) rd_idle[SUB]++;
    if (sending && core_live && rd_ready === 1'b1) begin
      rd_beats[SUB]++;
      activity();
      if (beat == 0) first_beat = cycle;
      trace_line($sformatf("rd%0d  tag %h beat %0d", SUB, current.tag, beat));
      beat++;
      if (beat == current.beats) begin
        sending = 1'b0;
        if (!current.stray) begin
          tag_in_use[SUB][current.tag] = 1'b0;
          pair_event(SUB, EV_READ_BACK, current.addr, current.tag, current.raw, current.err);
          vls_scoreboard::burst(SUB, current.tag, current.addr, current.raw, current.data, current.err,
                                current.dirty, first_beat, cycle);
        end
      end
    end

    // Write beats
    wr_ready = !gap_step(GAP_WRITE + SUB, knobs[SUB].wr_ready_gap_pct, knobs[SUB].wr_ready_gap_max);
    if (!core_live) return;
    if (wr_held && (wr_valid !== 1'b1 || {wr_tag, wr_last, wr_data} !== wr_shown)) begin
      fail($sformatf("subchannel %0d: write beat changed before its transfer", SUB));
    end
    wr_held = 1'b0;
    if (wr_valid !== 1'b1) return;
    if ($isunknown({wr_tag, wr_last})) begin
      fail($sformatf("subchannel %0d: write beat with unknown tag or last", SUB));
      return;
    end
    if (!wr_half && int'(wr_tag) == watch_write_tag[SUB] && watch_beat_cycle[SUB] < 0) begin
      watch_beat_cycle[SUB] = cycle;
    end
    if (!wr_ready) begin
      wr_held  = 1'b1;
      wr_shown = {wr_tag, wr_last, wr_data};
      return;
    end
    write_beat();
  endfunction

  // One write beat taken from the block
  function automatic void write_beat();
    wr_beats[SUB]++;
    trace_line($sformatf("wr%0d  tag %h last %0d", SUB, wr_tag, wr_last));
    if (wr_beat_first[SUB] < 0) wr_beat_first[SUB] = cycle;
    wr_beat_last[SUB] = cycle;
    activity();
    if (!wr_half) begin
      if (wr_last) fail($sformatf("subchannel %0d: write burst of one beat, tag %h", SUB, wr_tag));
      wr_bursts_begun[SUB]++;
      if (wr_bursts_begun[SUB] > wr_cmds_seen[SUB]) begin
        fail_repeated("write beat before its command",
                      $sformatf("subchannel %0d: write beat with tag %h left before its command", SUB, wr_tag));
      end
      wr_first       = wr_data;
      wr_first_tag   = wr_tag;
      wr_first_cycle = cycle;
      wr_half      = 1'b1;
    end else begin
      wr_half = 1'b0;
      if (cycle != wr_first_cycle + 1) wr_split[SUB]++;
      if (!wr_last) fail($sformatf("subchannel %0d: write beat 1 without last, tag %h", SUB, wr_tag));
      if (wr_tag != wr_first_tag) begin
        fail($sformatf("subchannel %0d: write beats with tags %h and %h", SUB, wr_first_tag, wr_tag));
      end
      if (wr_bursts[SUB].exists(int'(wr_tag))) begin
        fail($sformatf("subchannel %0d: second write burst for tag %h before the first was performed",
                       SUB, wr_tag));
      end
      wr_bursts[SUB][int'(wr_tag)] = {wr_data, wr_first};
      pair_event(SUB, EV_BEATS, write_addr[SUB][wr_tag], wr_tag, 1'b1);
      wr_beat_order[SUB].push_back(int'(wr_tag));
      write_order_check(SUB);
    end
  endfunction

endmodule
