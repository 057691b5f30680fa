// ============================================================================
// vls_sb_pkg.sv : scoreboard of requests, responses and DRAM accesses
// ============================================================================

package vls_sb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vls_ref_pkg::*;
  import vls_tb_pkg::*;

  // ==========================================================================
  // Request records
  // ==========================================================================

  typedef enum int {KIND_PASS, KIND_PAIRED, KIND_CONVERTING, KIND_MAP_ERROR} kind_t;

  typedef struct {
    bit         active;
    addr_t      addr;
    bit         write;
    line_t      data;
    longint     accepted;
    longint     order;
    kind_t      kind;
    entry_t     entry;
    bit         alt_ok;
    entry_t     alt_entry;
    line_t      expect_mine;
    line_t      expect_other;
    line_t      prior;
    bit         flagged;
    int         commands;
    bit         started;
    longint     done_at;
    bit         held;
    int         pred;
    longint     pred_order;
  } req_t;

  // Loops over the tags run to a variable, so that the simulator does not
  // unroll them into every caller.
  int     tags = 64;
  req_t   reqs [64];
  line_t  candidates [64][$];
  longint order_count = 0;

  line_t  golden    [addr_t];
  line_t  committed [addr_t];
  int     pending [addr_t];

  // Halves of each paired request: commands, returned bursts, write completions
  bit     half_read  [64][2];
  bit     half_back  [64][2];
  burst_t half_data  [64][2];
  bit     half_dirty [64][2];
  longint half_first [64][2];
  longint half_last  [64][2];
  bit     half_write [64][2];
  longint half_wdone [64][2];
  bit     pair_bad   [64];
  int     read_owner  [2][128];
  int     write_owner [2][128];

  longint wdone_at   [addr_t];
  longint command_at [addr_t];
  longint finished_at [longint];

  // Results
  int     status_count [4];
  int     latency_max     = -1;
  int     latency_samples = 0;
  longint paired_read_done [$];

  // Lines whose DRAM state a core reset left open, restored by the test
  addr_t  reset_lines [$];

  // Halves of paired writes cut by a core reset, which the block may write
  // again before it takes the next request
  bit     reset_rewrites [addr_t];

  // The other entry of a region whose map write is in flight
  bit     map_window = 1'b0;
  entry_t map_other  [2][256];

  // ==========================================================================
  // Conversion rows seen at the ports, one record for each subchannel
  // ==========================================================================

  bit         conv_flagged    [2];
  int         conv_row        [2];
  logic [7:0] conv_region     [2][2];
  longint     conv_rows       [2][int];
  int         conv_row_cmds   [2][int];
  int         conv_row_wdones [2][int];
  int         conv_row_need   [2][int];
  bit         conv_write_tag  [2][128];
  int         conv_write_row  [2][128];
  longint     conv_row_first  [2][int];
  longint     conv_row_last   [2][int];
  int         conv_head_tag   [2];
  longint     conv_head_order [2];

  // A row is converting from its first command until both wdone of its last column
  function automatic bit conv_active(int sub);
    return conv_rows[sub].size() > 0 && !conv_flagged[sub];
  endfunction

  function automatic longint conv_first_cmd(int sub);
    int row;
    void'(conv_rows[sub].first(row));
    return conv_rows[sub][row];
  endfunction

  function automatic line_t golden_get(addr_t a);
    if (!golden.exists(a)) golden[a] = init_line(a);
    return golden[a];
  endfunction

  // Value of the last write that has answered
  function automatic line_t committed_get(addr_t a);
    if (!committed.exists(a)) committed[a] = init_line(a);
    return committed[a];
  endfunction

  function automatic int active_count();
    int n;
    n = 0;
    for (int t = 0; t < tags; t++) n += reqs[t].active;
    return n;
  endfunction

  // Rows below the boundary are paired, and so are rows that the bench has
  // seen converted since. Other rows of a converting region may go either
  // way while a conversion runs, since a held request sees the new boundary.
  function automatic kind_t kind_of(entry_t e, addr_t a);
    if (!entry_parity_ok(e)) return KIND_MAP_ERROR;
    case (entry_state(e))
      MAP_PAIRED: begin
        return (entry_buddy(e) == addr_bank(a)) ? KIND_MAP_ERROR : KIND_PAIRED;
      end
      MAP_CONVERTING: begin
        if (line_converted(a)) begin
          return (entry_buddy(e) == addr_bank(a)) ? KIND_MAP_ERROR : KIND_PAIRED;
        end
        return conversion_running ? KIND_CONVERTING : KIND_PASS;
      end
      default: return KIND_PASS;
    endcase
  endfunction

  function automatic addr_t pair_base(addr_t a, entry_t e);
    return (half_of(a, entry_buddy(e)) == 0) ? a : other_bank(a, entry_buddy(e));
  endfunction

  // Address of half h of the pair of request t
  function automatic addr_t half_addr(int t, int h);
    addr_t a0;
    a0 = pair_base(reqs[t].addr, reqs[t].entry);
    return (h == 0) ? a0 : other_bank(a0, (a0 == reqs[t].addr) ? entry_buddy(reqs[t].entry)
                                                                : addr_bank(reqs[t].addr));
  endfunction

  function automatic bit same_pair(int t, int u);
    return reqs[t].addr[29] == reqs[u].addr[29] &&
           pair_base(reqs[t].addr, reqs[t].entry) == pair_base(reqs[u].addr, reqs[u].entry);
  endfunction

  // Static methods of a class, so that the simulator keeps each one as a
  // single routine rather than copying it into every caller.
  class vls_scoreboard;

    static function void reset();
      for (int t = 0; t < tags; t++) begin
        reqs[t].active = 1'b0;
        candidates[t].delete();
      end
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 128; t++) begin
          read_owner[s][t]  = -1;
          write_owner[s][t] = -1;
        end
        conversion_reset(s);
      end
      for (int s = 0; s < 4; s++) status_count[s] = 0;
    endfunction

    // =========================================================================
    // Request accepted at the front end
    // =========================================================================

    static function void accept(int tag, addr_t a, bit write, line_t data, longint at);
      req_t r;
      int   s;
      if (reqs[tag].active) fail($sformatf("tag %0d reused while outstanding", tag));
      reset_rewrites.delete();
      s = int'(a[29]);
      r.active   = 1'b1;
      r.addr     = a;
      r.write    = write;
      r.data     = data;
      r.accepted = at;
      r.order    = order_count++;
      r.entry    = entry_of(a);
      r.kind     = kind_of(r.entry, a);
      r.alt_ok   = map_window && map_other[s][addr_region(a)] != r.entry;
      r.alt_entry = map_other[s][addr_region(a)];
      r.flagged  = 1'b0;
      r.commands = 0;
      r.started  = 1'b0;
      r.done_at  = -1;
      r.held     = 1'b0;
      r.pred     = -1;
      r.pred_order = -1;

      // A request to the row under conversion waits for the row, and is then paired
      if (r.kind == KIND_CONVERTING && conv_active(s) &&
          int'(addr_row(a)) == conv_row[s] &&
          (addr_region(a) == conv_region[s][0] || addr_region(a) == conv_region[s][1])) begin
        r.kind = KIND_PAIRED;
        r.held = 1'b1;
      end

      r.expect_mine  = golden_get(a);
      r.expect_other = (entry_state(r.entry) != MAP_UNPAIRED) ? golden_get(other_bank(a, entry_buddy(r.entry))) : '0;
      r.prior   = golden_get(a);
      candidates[tag].delete();
      for (int h = 0; h < 2; h++) begin
        half_read[tag][h]  = 1'b0;
        half_back[tag][h]  = 1'b0;
        half_dirty[tag][h] = 1'b0;
        half_write[tag][h] = 1'b0;
        half_wdone[tag][h] = -1;
        half_last[tag][h]  = -1;
      end
      pair_bad[tag] = 1'b0;

      // An unpaired read may see the last answered write or any write in flight
      if (!write) begin
        candidates[tag].push_back(golden_get(a));
        candidates[tag].push_back(committed_get(a));
        for (int t = 0; t < tags; t++) begin
          if (reqs[t].active && reqs[t].write && reqs[t].addr == a) candidates[tag].push_back(reqs[t].data);
        end
      end else if (r.kind != KIND_MAP_ERROR) begin
        golden[a] = data;
        pending[a] = pending.exists(a) ? pending[a] + 1 : 1;
        for (int t = 0; t < tags; t++) begin
          if (reqs[t].active && !reqs[t].write && reqs[t].addr == a) candidates[t].push_back(data);
        end
      end
      reqs[tag] = r;

      // The request that this one waits for, the youngest older one to its pair
      if (r.kind == KIND_PAIRED) begin
        for (int t = 0; t < tags; t++) begin
          if (t == tag || !reqs[t].active || reqs[t].kind != KIND_PAIRED || !same_pair(t, tag)) continue;
          if (reqs[tag].pred < 0 || reqs[t].order > reqs[tag].pred_order) begin
            reqs[tag].pred       = t;
            reqs[tag].pred_order = reqs[t].order;
          end
        end
      end
    endfunction

    // =========================================================================
    // Order: a request to a pair waits until the earlier one's response has
    // entered the response queue, and holds the requests behind it
    // =========================================================================

    // Earliest point at which the response of t can have been queued
    static function bit could_be_queued(int t);
      if (!reqs[t].write) return half_back[t][0] && half_back[t][1] &&
                                 half_last[t][0] < cycle && half_last[t][1] < cycle;
      if (half_back[t][0] && half_back[t][1] && pair_bad[t]) return half_last[t][0] < cycle && half_last[t][1] < cycle;
      return half_wdone[t][0] >= 0 && half_wdone[t][1] >= 0 &&
             half_wdone[t][0] < cycle && half_wdone[t][1] < cycle;
    endfunction

    static function void order_check(int x);
      int z;
      if (reqs[x].started) return;
      reqs[x].started = 1'b1;
      for (int y = 0; y < tags; y++) begin
        if (!reqs[y].active || reqs[y].kind != KIND_PAIRED || reqs[y].order > reqs[x].order) continue;
        z = reqs[y].pred;
        if (z < 0 || !reqs[z].active || reqs[z].order != reqs[y].pred_order) continue;
        if (!could_be_queued(z)) begin
          fail($sformatf("%s %h tag %0d sent a command while %s %h tag %0d waits for %s %h tag %0d to its pair",
                         rw(reqs[x].write), reqs[x].addr, x,
                         rw(reqs[y].write), reqs[y].addr, y,
                         rw(reqs[z].write), reqs[z].addr, z));
        end
      end
    endfunction

    // =========================================================================
    // Conversion rows
    // =========================================================================

    static function void conversion_reset(int sub);
      conv_flagged[sub] = 1'b0;
      conv_row[sub]     = -1;
      conv_rows[sub].delete();
      conv_row_cmds[sub].delete();
      conv_row_wdones[sub].delete();
      conv_row_need[sub].delete();
      conv_head_tag[sub] = -1;
      for (int t = 0; t < 128; t++) conv_write_tag[sub][t] = 1'b0;
    endfunction

    // The sequencer has stopped, or firmware starts it again
    static function void conversion_restart(int sub);
      conv_flagged[sub] = 1'b0;
      conv_rows[sub].delete();
      conv_row_cmds[sub].delete();
      conv_row_wdones[sub].delete();
      conv_row_need[sub].delete();
      conv_head_tag[sub] = -1;
    endfunction

    static function bit conversion_last_wdone(int sub, logic [6:0] tag);
      int row;
      if (!conv_write_tag[sub][tag]) return 1'b0;
      row = conv_write_row[sub][tag];
      return conv_row_wdones[sub].exists(row) && conv_row_wdones[sub][row] == conv_row_need[sub][row] - 1;
    endfunction

    // Conversion writes of the row still to come after the one with this index
    static function int conversion_writes_after(int sub, addr_t a, int index);
      int row;
      row = int'(addr_row(a));
      if (!conv_row_need[sub].exists(row)) return 2 * COLUMNS;
      return conv_row_need[sub][row] - 1 - index;
    endfunction

    // First read of a row: every pass-through request of the subchannel that
    // the block has looked up must have answered, and every pair entry of
    // the subchannel must be free
    static function void conversion_read(int sub, addr_t a);
      int row;
      int head;
      row = int'(addr_row(a));
      if (conv_rows[sub].exists(row) || (conv_flagged[sub] && row == conv_row[sub])) return;
      if (conv_active(sub)) note($sformatf("subchannel %0d: conversion of row %0d begins before row %0d ends",
                                           sub, row, conv_row[sub]));
      conv_flagged[sub]   = 1'b0;
      conv_row[sub]       = row;
      conv_region[sub][0] = addr_region(a);
      conv_region[sub][1] = {entry_buddy(entry_of(a)), a[23:21]};
      conv_rows[sub][row]       = cycle + 1;
      conv_row_cmds[sub][row]   = 0;
      conv_row_wdones[sub][row] = 0;
      conv_row_first[sub][row]  = cycle + 1;

      // A row that resumes inside it writes only the windows from its first read on
      conv_row_need[sub][row]   = 2 * WINDOW_SIZE * (WINDOWS - int'(addr_column(a)) / WINDOW_SIZE);
      trace_line($sformatf("conv subchannel %0d row %0d starts", sub, row));
      for (int t = 0; t < tags; t++) begin
        if (!reqs[t].active || reqs[t].addr[29] != 1'(sub) || reqs[t].commands == 0) continue;
        if (reqs[t].done_at < 0 || reqs[t].done_at >= cycle) begin
          fail($sformatf("subchannel %0d: row %0d started while pass-through %s %h tag %0d was outstanding",
                         sub, row, rw(reqs[t].write), reqs[t].addr, t));
        end
      end

      // A paired request that has sent a command holds its entry at least
      // until both halves are back, and a write until both wdone
      for (int t = 0; t < tags; t++) begin
        if (!reqs[t].active || reqs[t].addr[29] != 1'(sub)) continue;
        if (!half_read[t][0] && !half_read[t][1]) continue;
        if (!could_be_queued(t)) begin
          fail($sformatf("subchannel %0d: row %0d started while paired %s %h tag %0d still held its pair entry",
                         sub, row, rw(reqs[t].write), reqs[t].addr, t));
        end
      end

      // Requests held over the last row go on before the next row starts
      head = conv_head_tag[sub];
      if (head >= 0 && reqs[head].active && reqs[head].order == conv_head_order[sub] && !reqs[head].started) begin
        fail($sformatf("subchannel %0d: row %0d started before %s %h tag %0d, held at the head of the intake over the last row, went on",
                       sub, row, rw(reqs[head].write), reqs[head].addr, head));
      end
      conv_head_tag[sub] = -1;
    endfunction

    // The oldest request not yet sent is the head of the intake. When it
    // belongs to this subchannel, it was held by the row.
    static function void conversion_row_end(int sub, int row);
      int head;
      conv_rows[sub].delete(row);
      conv_row_last[sub][row] = cycle;
      head = -1;
      for (int t = 0; t < tags; t++) begin
        if (!reqs[t].active || reqs[t].started || reqs[t].kind == KIND_MAP_ERROR) continue;
        if (head < 0 || reqs[t].order < reqs[head].order) head = t;
      end
      conv_head_tag[sub] = -1;
      if (head >= 0 && reqs[head].addr[29] == 1'(sub)) begin
        conv_head_tag[sub]   = head;
        conv_head_order[sub] = reqs[head].order;
      end
      for (int i = 0; i < 2; i++) begin
        if (first_paired_row[sub][conv_region[sub][i]] < row + 1) begin
          first_paired_row[sub][conv_region[sub][i]]    = row + 1;
          first_paired_window[sub][conv_region[sub][i]] = 0;
        end
        first_buddy[sub][conv_region[sub][i]] = conv_region[sub][1 - i][7:3];
      end
      trace_line($sformatf("conv subchannel %0d row %0d ends", sub, row));
    endfunction

    // A burst flagged by the data path stops the row. Requests held by it are
    // released unconverted.
    static function void conversion_stop(int sub);
      conv_flagged[sub] = 1'b1;
      for (int t = 0; t < tags; t++) begin
        if (reqs[t].active && reqs[t].held && reqs[t].addr[29] == 1'(sub) && !reqs[t].started) begin
          reqs[t].kind = KIND_CONVERTING;
          reqs[t].held = 1'b0;
        end
      end
    endfunction

    // =========================================================================
    // Commands seen by the scheduler. Returns the index of a conversion write
    // within its row, else -1.
    // =========================================================================

    static function int command(int sub, bit write, bit raw, addr_t a, logic [6:0] tag);
      entry_t e;
      int     t;
      int     owner;
      e = entry_of(a);
      command_at[a] = cycle;
      if (!tag[6]) begin
        t = int'(tag[5:0]);
        if (!reqs[t].active) begin
          fail($sformatf("pass-through command tag %h with no request", tag));
          return -1;
        end
        if (reqs[t].addr != a || reqs[t].write != write || raw) begin
          fail($sformatf("pass-through command tag %h: addr %h write %0d raw %0d, request addr %h write %0d",
                         tag, a, write, raw, reqs[t].addr, reqs[t].write));
        end
        if (reqs[t].kind == KIND_PAIRED || reqs[t].kind == KIND_MAP_ERROR) begin
          fail($sformatf("pass-through command for tag %0d, whose region is paired or bad", t));
        end
        if (reqs[t].kind == KIND_CONVERTING && line_converted(a)) begin
          fail($sformatf("pass-through command for tag %0d to %h, whose row has been converted", t, a));
        end
        if (conv_active(sub)) begin
          fail($sformatf("pass-through command tag %h to %h while row %0d of subchannel %0d converts",
                         tag, a, conv_row[sub], sub));
        end
        if (reqs[t].commands != 0) fail($sformatf("second command for request tag %0d", t));
        reqs[t].commands++;
        order_check(t);
        return -1;
      end
      if (entry_state(e) == MAP_UNPAIRED) begin
        fail($sformatf("pair command tag %h to unpaired region of %h", tag, a));
      end
      if (int'(tag[0]) != half_of(a, entry_buddy(e))) begin
        fail($sformatf("pair command tag %h names half %0d for %h, buddy bank %0d",
                       tag, tag[0], a, entry_buddy(e)));
      end
      if (!raw) begin
        if (write || !conversion_running || entry_state(e) != MAP_CONVERTING) begin
          fail($sformatf("pair command tag %h to %h with raw 0 outside a conversion", tag, a));
        end else begin
          conversion_tag_check(a, tag);
          conversion_read(sub, a);
        end
        return -1;
      end
      owner = claim_half(sub, write, a, tag, e);
      if (owner >= 0 && conv_rows[sub].exists(int'(addr_row(a))) &&
          (addr_region(a) == conv_region[sub][0] || addr_region(a) == conv_region[sub][1])) begin
        fail($sformatf("pair %s of %h tag %h before the conversion of its row ended", rw(write), a, tag));
      end

      // The hold covers every request of the subchannel, whenever it was taken
      if (owner >= 0) begin
        if (conv_active(sub)) begin
          fail($sformatf("%s %h tag %0d, taken %s the first read of row %0d, sent a command while that row of subchannel %0d converts",
                         rw(reqs[owner].write), reqs[owner].addr, owner,
                         either(reqs[owner].accepted >= conv_first_cmd(sub), "after", "before"), conv_row[sub], sub));
        end
        order_check(owner);
        return -1;
      end
      if (write && entry_state(e) == MAP_CONVERTING && conversion_running &&
          conv_row_cmds[sub].exists(int'(addr_row(a)))) begin
        conversion_tag_check(a, tag);
        conv_write_tag[sub][tag] = 1'b1;
        conv_write_row[sub][tag] = int'(addr_row(a));
        return conv_row_cmds[sub][int'(addr_row(a))]++;
      end
      if (conv_active(sub)) begin
        fail($sformatf("pair %s of %h tag %h raw 1 while row %0d of subchannel %0d converts, and not one of its writes",
                       rw(write), a, tag, conv_row[sub], sub));
      end
      return -1;
    endfunction

    // Column c of a conversion always uses pair entry c mod 32
    static function void conversion_tag_check(addr_t a, logic [6:0] tag);
      if (int'(tag[5:1]) != conversion_entry(addr_column(a))) begin
        fail($sformatf("conversion %h with tag %h, want entry %0d", a, tag, conversion_entry(addr_column(a))));
      end
    endfunction

    // The oldest paired request of the pair that still needs this half
    static function int claim_half(int sub, bit write, addr_t a, logic [6:0] tag, entry_t e);
      int owner;
      int half;
      owner = -1;
      half  = 0;
      for (int t = 0; t < tags; t++) begin
        if (!reqs[t].active || reqs[t].addr[29] != a[29]) continue;
        if (reqs[t].kind != KIND_PAIRED &&
            !(reqs[t].kind == KIND_CONVERTING && line_converted(reqs[t].addr))) continue;
        if (owner >= 0 && reqs[t].order > reqs[owner].order) continue;
        for (int h = 0; h < 2; h++) begin
          if (half_addr(t, h) != a) continue;
          if (write ? (reqs[t].write && half_back[t][0] && half_back[t][1] && !half_write[t][h])
                    : !half_read[t][h]) begin
            owner = t;
            half  = h;
          end
        end
      end
      if (owner < 0) begin
        if (write && reset_rewrites.exists(a)) return -1;
        if (entry_parity_ok(e) && entry_state(e) == MAP_PAIRED) begin
          fail($sformatf("pair %s of %h with tag %h that no request is waiting for",
                         rw(write), a, tag));
        end
        return -1;
      end
      // A paired read and a write-out send half 0 first
      if (half == 1 && (write ? !half_write[owner][0] : !reqs[owner].write && !half_read[owner][0])) begin
        fail($sformatf("%s %h tag %0d: half 1 %s sent before half 0", rw(reqs[owner].write), reqs[owner].addr,
                       owner, rw(write)));
      end
      if (write) begin
        half_write[owner][half] = 1'b1;
        write_owner[sub][tag]   = owner;
      end else begin
        half_read[owner][half] = 1'b1;
        read_owner[sub][tag]   = owner;
      end
      return owner;
    endfunction

    // =========================================================================
    // Read bursts and write completions seen by the models
    // =========================================================================

    static function void burst(int sub, logic [6:0] tag, addr_t a, bit raw, burst_t data,
                               bit err, bit dirty, longint first_beat, longint last_beat);
      int           t;
      int           h;
      pair_result_t decoded;
      if (raw && tag[6] && read_owner[sub][tag] >= 0) begin
        t = read_owner[sub][tag];
        h = (half_addr(t, 0) == a) ? 0 : 1;
        half_back[t][h]  = 1'b1;
        half_data[t][h]  = data;
        half_dirty[t][h] = dirty;
        half_first[t][h] = first_beat;
        half_last[t][h]  = last_beat;
        read_owner[sub][tag] = -1;
        if (reqs[t].write && half_back[t][1 - h]) begin
          decoded = paired_read(half_data[t][0], half_data[t][1], entry_device(reqs[t].entry));
          pair_bad[t] = decoded.status == ST_UNCORRECTABLE;
          if (reqs[t].alt_ok) begin
            decoded = paired_read(half_data[t][0], half_data[t][1], entry_device(reqs[t].alt_entry));
            pair_bad[t] |= decoded.status == ST_UNCORRECTABLE;
          end
        end
      end
      if (!tag[6] && reqs[tag[5:0]].active) begin
        reqs[tag[5:0]].flagged |= err;
        reqs[tag[5:0]].done_at  = last_beat;
      end
      if (tag[6] && !raw && err) conversion_stop(sub);
    endfunction

    // New halves of a paired write with the entry that the block may have used
    static function bit write_result(int t, output burst_t new0, output burst_t new1);
      logic [1:0] status;
      addr_t      a0;
      a0 = half_addr(t, 0);
      if (paired_write(half_data[t][0], half_data[t][1], entry_device(reqs[t].entry),
                       (a0 == reqs[t].addr) ? 0 : 1, reqs[t].data, new0, new1, status) &&
          vls_dram::get(a0) == new0 && vls_dram::get(half_addr(t, 1)) == new1) return 1'b1;
      if (!reqs[t].alt_ok) return 1'b0;
      return paired_write(half_data[t][0], half_data[t][1], entry_device(reqs[t].alt_entry),
                          (a0 == reqs[t].addr) ? 0 : 1, reqs[t].data, new0, new1, status) &&
             vls_dram::get(a0) == new0 && vls_dram::get(half_addr(t, 1)) == new1;
    endfunction

    // A paired write is checked in the DRAM when its second half completes,
    // before a later request to the pair can change it.
    static function void wdone(int sub, logic [6:0] tag, addr_t a, longint at);
      int         t;
      int         h;
      addr_t      a0;
      burst_t     new0;
      burst_t     new1;
      wdone_at[a] = at;
      if (!tag[6]) begin
        if (reqs[tag[5:0]].active) reqs[tag[5:0]].done_at = at;
        return;
      end
      if (conv_write_tag[sub][tag]) begin
        conv_write_tag[sub][tag] = 1'b0;
        h = conv_write_row[sub][tag];
        if (conv_row_wdones[sub].exists(h)) begin
          conv_row_wdones[sub][h]++;
          if (conv_row_wdones[sub][h] == conv_row_need[sub][h] && conv_rows[sub].exists(h)) conversion_row_end(sub, h);
        end
        return;
      end
      if (write_owner[sub][tag] < 0) return;
      t = write_owner[sub][tag];
      write_owner[sub][tag] = -1;
      a0 = half_addr(t, 0);
      h  = (a0 == a) ? 0 : 1;
      half_wdone[t][h] = at;
      if (half_wdone[t][1 - h] < 0) return;
      if (!write_result(t, new0, new1)) begin
        fail($sformatf("write %h tag %0d: DRAM pair after the write is not the encoded new data",
                       reqs[t].addr, t));
      end
    endfunction

    // =========================================================================
    // Response at the front end
    // =========================================================================

    static function bit in_candidates(int tag, line_t data);
      for (int i = 0; i < candidates[tag].size(); i++) if (candidates[tag][i] == data) return 1'b1;
      return 1'b0;
    endfunction

    static function void write_finished(req_t r, bit undone);
      if (undone) begin
        if (golden_get(r.addr) == r.data) golden[r.addr] = r.prior;
      end else begin
        committed[r.addr] = r.data;
      end
      if (pending.exists(r.addr)) begin
        pending[r.addr]--;
        if (pending[r.addr] == 0) pending.delete(r.addr);
      end
    endfunction

    static function bit write_done_before(addr_t a, longint accepted, longint seen);
      return wdone_at.exists(a) && wdone_at[a] >= accepted && wdone_at[a] + 1 < seen;
    endfunction

    static function void response(int tag, bit write, logic [1:0] status, line_t data,
                                  longint seen);
      req_t         r;
      addr_t        a0;
      pair_result_t decoded;
      pair_result_t other;
      line_t        mine;
      logic [1:0]   want;
      int           latency;
      kind_t        kind;
      string        who;

      if (!reqs[tag].active) begin
        fail($sformatf("response with tag %0d, which has no request", tag));
        return;
      end
      r   = reqs[tag];
      who = $sformatf("%s %h tag %0d", rw(r.write), r.addr, tag);
      reqs[tag].active = 1'b0;
      finished_at[r.order] = r.done_at;
      fe_responses++;
      status_count[status]++;

      if (write != r.write) fail($sformatf("%s: response write flag %0d", who, write));
      if ((r.write || status == ST_MAP_ERROR) && data != '0) begin
        fail($sformatf("%s: response data not zero", who));
      end

      // Responses to one pair leave in arrival order
      if (r.kind == KIND_PAIRED) begin
        for (int t = 0; t < tags; t++) begin
          if (reqs[t].active && reqs[t].kind == KIND_PAIRED && reqs[t].order < r.order && same_pair(t, tag)) begin
            fail($sformatf("%s: answered before the older request with tag %0d to its pair", who, t));
          end
        end
      end

      // A request to a converting region was served one way or the other
      kind = r.kind;
      if (kind == KIND_CONVERTING) begin
        if (r.commands > 0) begin
          kind = KIND_PASS;
        end else if (half_read[tag][0] || half_read[tag][1]) begin
          kind = KIND_PAIRED;
        end else begin
          fail($sformatf("%s: answered without a DRAM access", who));
          if (r.write) write_finished(r, 1'b1);
          return;
        end
      end

      case (kind)
        KIND_MAP_ERROR: begin
          if (status != ST_MAP_ERROR) fail($sformatf("%s: status %0d, want MAP_ERROR", who, status));
          if (command_at.exists(r.addr) && command_at[r.addr] >= r.accepted) begin
            fail($sformatf("%s: a MAP_ERROR request reached the scheduler", who));
          end
          if (r.write) write_finished(r, 1'b1);
        end

        KIND_PASS: begin
          if (r.commands == 0) fail($sformatf("%s: answered without a command", who));
          if (r.write) begin
            if (status != ST_OK) fail($sformatf("%s: status %0d, want OK", who, status));
            if (!write_done_before(r.addr, r.accepted, seen)) begin
              fail($sformatf("%s: response before wdone", who));
            end
            if (pending[r.addr] == 1 && burst_line(vls_dram::get(r.addr)) != r.data) begin
              fail($sformatf("%s: DRAM does not hold the written line", who));
            end
            write_finished(r, 1'b0);
          end else begin
            want = pass_read_status(r.flagged);
            if (status != want) fail($sformatf("%s: status %0d, want %0d", who, status, want));
            if (status != ST_UNCORRECTABLE && !in_candidates(tag, data)) begin
              fail($sformatf("%s: data differs from every value the line may hold", who));
            end
          end
        end

        KIND_PAIRED: begin
          a0 = half_addr(tag, 0);
          if (!half_back[tag][0] || !half_back[tag][1]) begin
            fail($sformatf("%s: answered without reading both halves", who));
            if (r.write) write_finished(r, 1'b0);
            return;
          end
          decoded = paired_read(half_data[tag][0], half_data[tag][1], entry_device(r.entry));

          // Looked up while its entry was rewritten, so either entry may have served it
          if (r.alt_ok) begin
            other = paired_read(half_data[tag][0], half_data[tag][1], entry_device(r.alt_entry));
            if (status != decoded.status && status == other.status) decoded = other;
          end
          mine = (a0 == r.addr) ? decoded.line0 : decoded.line1;
          if (status != decoded.status) begin
            fail($sformatf("%s: status %0d, want %0d", who, status, decoded.status));
          end
          if (!half_dirty[tag][0] && !half_dirty[tag][1] && decoded.status != ST_OK) begin
            fail($sformatf("%s: halves without an injected error decode as status %0d (mixed layouts or writes)",
                           who, decoded.status));
          end
          // A device that fails beyond the marked one may decode as CORRECTED with wrong data
          if (decoded.status != ST_UNCORRECTABLE &&
              failed_device[r.addr[29]][addr_region(a0)] < 0 &&
              failed_device[r.addr[29]][addr_region(half_addr(tag, 1))] < 0) begin
            if (((a0 == r.addr) ? decoded.line1 : decoded.line0) != r.expect_other ||
                mine != r.expect_mine) begin
              fail($sformatf("%s: the pair read from DRAM decodes to other data than was written", who));
            end
          end

          if (!r.write) begin
            if (status != ST_UNCORRECTABLE && data != mine) begin
              fail($sformatf("%s: data differs from the decoded line", who));
            end
            latency = int'(seen - ((half_first[tag][0] > half_first[tag][1]) ? half_first[tag][0]
                                                                             : half_first[tag][1]));
            trace_line($sformatf("lat  tag %0d %0d cycles", tag, latency));
            if (latency > latency_max) latency_max = latency;
            latency_samples++;
            paired_read_done.push_back(seen);
          end else if (decoded.status == ST_UNCORRECTABLE) begin
            if (half_write[tag][0] || half_write[tag][1]) begin
              fail($sformatf("%s: uncorrectable pair was written back", who));
            end
            write_finished(r, 1'b1);
          end else begin
            for (int h = 0; h < 2; h++) begin
              if (half_wdone[tag][h] < 0 || half_wdone[tag][h] + 1 >= seen) begin
                fail($sformatf("%s: response before wdone of half %0d", who, h));
              end
            end
            write_finished(r, 1'b0);
          end
        end

        default: ;
      endcase
    endfunction

    // =========================================================================
    // Core reset: every outstanding request is lost
    // =========================================================================

    static function void core_reset();
      for (int t = 0; t < tags; t++) begin
        if (reqs[t].active && reqs[t].write && reqs[t].kind != KIND_MAP_ERROR) begin
          reset_lines.push_back(reqs[t].addr);
          golden[reqs[t].addr] = committed_get(reqs[t].addr);
          if (pending.exists(reqs[t].addr)) pending.delete(reqs[t].addr);
        end
        if (reqs[t].active && reqs[t].write &&
            (reqs[t].kind == KIND_PAIRED || (reqs[t].kind == KIND_CONVERTING && line_converted(reqs[t].addr)))) begin
          reset_rewrites[half_addr(t, 0)] = 1'b1;
          reset_rewrites[half_addr(t, 1)] = 1'b1;
        end
        reqs[t].active = 1'b0;
        candidates[t].delete();
      end
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 128; t++) begin
          read_owner[s][t]  = -1;
          write_owner[s][t] = -1;
        end
      end
      for (int s = 0; s < 4; s++) status_count[s] = 0;
    endfunction

    // =========================================================================
    // DRAM audit: every line that the run touched holds its value in its layout
    // =========================================================================

    static function void audit_line(addr_t a, bit paired, logic [4:0] buddy);
      burst_t mine;
      burst_t other;
      addr_t  b;
      mine = vls_dram::get(a);
      if (!paired) begin
        if (mine != vls_dram::unpaired(golden_get(a))) begin
          fail($sformatf("audit: unpaired line %h holds other data or check bits", a));
        end
        return;
      end
      b     = other_bank(a, buddy);
      other = vls_dram::get(b);
      if (half_of(a, buddy) == 0 ? !vls_code::pair_is_codeword(mine, other)
                                 : !vls_code::pair_is_codeword(other, mine)) begin
        fail($sformatf("audit: paired line %h and its buddy are not a codeword", a));
      end
      if (burst_line(mine) != golden_get(a)) begin
        fail($sformatf("audit: paired line %h holds other data", a));
      end
    endfunction

  endclass

endpackage
