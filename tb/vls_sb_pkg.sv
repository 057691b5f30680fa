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
    line_t      expect_mine;
    line_t      expect_other;
    line_t      prior;
    bit         flagged;
    int         commands;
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
  longint half_first [64][2];
  bit     half_write [64][2];
  longint half_wdone [64][2];
  int     read_owner  [2][128];
  int     write_owner [2][128];

  longint wdone_at   [addr_t];
  longint command_at [addr_t];

  // Results
  int     status_count [4];
  int     latency_max     = -1;
  int     latency_samples = 0;
  longint paired_read_done [$];

  // Lines whose DRAM state a core reset left open, restored by the test
  addr_t  reset_lines [$];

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

  function automatic kind_t kind_of(entry_t e, addr_t a);
    if (!entry_parity_ok(e)) return KIND_MAP_ERROR;
    case (entry_state(e))
      MAP_PAIRED:     return (entry_buddy(e) == addr_bank(a)) ? KIND_MAP_ERROR : KIND_PAIRED;
      MAP_CONVERTING: return KIND_CONVERTING;
      default:        return KIND_PASS;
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
      end
      for (int s = 0; s < 4; s++) status_count[s] = 0;
    endfunction

    // =========================================================================
    // Request accepted at the front end
    // =========================================================================

    static function void accept(int tag, addr_t a, bit write, line_t data, longint at);
      req_t r;
      if (reqs[tag].active) fail($sformatf("tag %0d reused while outstanding", tag));
      r.active   = 1'b1;
      r.addr     = a;
      r.write    = write;
      r.data     = data;
      r.accepted = at;
      r.order    = order_count++;
      r.entry    = entry_of(a);
      r.kind     = kind_of(r.entry, a);
      r.flagged  = 1'b0;
      r.commands = 0;
      r.expect_mine  = golden_get(a);
      r.expect_other = (r.kind == KIND_PAIRED) ? golden_get(other_bank(a, entry_buddy(r.entry))) : '0;
      r.prior   = golden_get(a);
      candidates[tag].delete();
      for (int h = 0; h < 2; h++) begin
        half_read[tag][h]  = 1'b0;
        half_back[tag][h]  = 1'b0;
        half_write[tag][h] = 1'b0;
        half_wdone[tag][h] = -1;
      end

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
    endfunction

    // =========================================================================
    // Commands seen by the scheduler
    // =========================================================================

    static function void command(int sub, bit write, bit raw, addr_t a, logic [6:0] tag);
      entry_t e;
      int     t;
      e = entry_of(a);
      command_at[a] = cycle;
      if (!tag[6]) begin
        t = int'(tag[5:0]);
        if (!reqs[t].active) begin
          fail($sformatf("pass-through command tag %h with no request", tag));
          return;
        end
        if (reqs[t].addr != a || reqs[t].write != write || raw) begin
          fail($sformatf("pass-through command tag %h: addr %h write %0d raw %0d, request addr %h write %0d",
                         tag, a, write, raw, reqs[t].addr, reqs[t].write));
        end
        if (reqs[t].kind == KIND_PAIRED || reqs[t].kind == KIND_MAP_ERROR) begin
          fail($sformatf("pass-through command for tag %0d, whose region is paired or bad", t));
        end
        if (reqs[t].commands != 0) fail($sformatf("second command for request tag %0d", t));
        reqs[t].commands++;
        return;
      end
      if (entry_state(e) == MAP_UNPAIRED) begin
        fail($sformatf("pair command tag %h to unpaired region of %h", tag, a));
      end
      if (int'(tag[0]) != half_of(a, entry_buddy(e))) begin
        fail($sformatf("pair command tag %h names half %0d for %h, buddy bank %0d",
                       tag, tag[0], a, entry_buddy(e)));
      end
      if (!raw && (write || !conversion_running || entry_state(e) != MAP_CONVERTING)) begin
        fail($sformatf("pair command tag %h to %h with raw 0 outside a conversion", tag, a));
      end
      if (raw) claim_half(sub, write, a, tag, e);
    endfunction

    // The oldest paired request of the pair that still needs this half
    static function void claim_half(int sub, bit write, addr_t a, logic [6:0] tag, entry_t e);
      int owner;
      int half;
      owner = -1;
      half  = 0;
      for (int t = 0; t < tags; t++) begin
        if (!reqs[t].active || reqs[t].kind != KIND_PAIRED) continue;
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
        if (entry_parity_ok(e) && entry_state(e) == MAP_PAIRED) begin
          fail($sformatf("pair %s of %h with tag %h that no request is waiting for",
                         write ? "write" : "read", a, tag));
        end
        return;
      end
      if (write) begin
        half_write[owner][half] = 1'b1;
        write_owner[sub][tag]   = owner;
      end else begin
        half_read[owner][half] = 1'b1;
        read_owner[sub][tag]   = owner;
      end
    endfunction

    // =========================================================================
    // Read bursts and write completions seen by the models
    // =========================================================================

    static function void burst(int sub, logic [6:0] tag, addr_t a, bit raw, burst_t data,
                               bit err, longint first_beat);
      int t;
      int h;
      if (raw && tag[6] && read_owner[sub][tag] >= 0) begin
        t = read_owner[sub][tag];
        h = (half_addr(t, 0) == a) ? 0 : 1;
        half_back[t][h]  = 1'b1;
        half_data[t][h]  = data;
        half_first[t][h] = first_beat;
        read_owner[sub][tag] = -1;
      end
      if (!tag[6] && reqs[tag[5:0]].active) reqs[tag[5:0]].flagged |= err;
    endfunction

    // A paired write is checked in the DRAM when its second half completes,
    // before a later request to the pair can change it.
    static function void wdone(int sub, logic [6:0] tag, addr_t a, longint at);
      int         t;
      int         h;
      addr_t      a0;
      burst_t     new0;
      burst_t     new1;
      logic [1:0] status;
      wdone_at[a] = at;
      if (!tag[6] || write_owner[sub][tag] < 0) return;
      t = write_owner[sub][tag];
      write_owner[sub][tag] = -1;
      a0 = half_addr(t, 0);
      h  = (a0 == a) ? 0 : 1;
      half_wdone[t][h] = at;
      if (half_wdone[t][1 - h] < 0) return;
      if (!paired_write(half_data[t][0], half_data[t][1], entry_device(reqs[t].entry),
                        (a0 == reqs[t].addr) ? 0 : 1, reqs[t].data, new0, new1, status) ||
          vls_dram::get(a0) != new0 || vls_dram::get(half_addr(t, 1)) != new1) begin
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
      addr_t        a1;
      pair_result_t decoded;
      line_t        mine;
      logic [1:0]   want;
      int           device;
      int           latency;
      string        who;

      if (!reqs[tag].active) begin
        fail($sformatf("response with tag %0d, which has no request", tag));
        return;
      end
      r   = reqs[tag];
      who = $sformatf("%s %h tag %0d", r.write ? "write" : "read", r.addr, tag);
      reqs[tag].active = 1'b0;
      fe_responses++;
      status_count[status]++;

      if (write != r.write) fail($sformatf("%s: response write flag %0d", who, write));
      if ((r.write || status == ST_MAP_ERROR) && data != '0) begin
        fail($sformatf("%s: response data not zero", who));
      end

      // Responses to one pair leave in arrival order
      if (r.kind == KIND_PAIRED) begin
        for (int t = 0; t < tags; t++) begin
          if (reqs[t].active && reqs[t].kind == KIND_PAIRED && reqs[t].order < r.order &&
              pair_base(reqs[t].addr, reqs[t].entry) == pair_base(r.addr, r.entry)) begin
            fail($sformatf("%s: answered prior the older request with tag %0d to its pair", who, t));
          end
        end
      end

      case (r.kind)
        KIND_MAP_ERROR: begin
          if (status != ST_MAP_ERROR) fail($sformatf("%s: status %0d, want MAP_ERROR", who, status));
          if (command_at.exists(r.addr) && command_at[r.addr] >= r.accepted) begin
            fail($sformatf("%s: a MAP_ERROR request reached the scheduler", who));
          end
          if (r.write) write_finished(r, 1'b1);
        end

        KIND_PASS, KIND_CONVERTING: begin
          if (r.write) begin
            if (status != ST_OK) fail($sformatf("%s: status %0d, want OK", who, status));
            if (r.kind == KIND_PASS && !write_done_before(r.addr, r.accepted, seen)) begin
              fail($sformatf("%s: response prior wdone", who));
            end
            if (r.kind == KIND_PASS && pending[r.addr] == 1 &&
                burst_line(vls_dram::get(r.addr)) != r.data) begin
              fail($sformatf("%s: DRAM does not hold the written line", who));
            end
            write_finished(r, 1'b0);
          end else begin
            want = (r.kind == KIND_PASS) ? pass_read_status(r.flagged) : ST_OK;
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
          device  = entry_device(r.entry);
          decoded = paired_read(half_data[tag][0], half_data[tag][1], device);
          mine    = (a0 == r.addr) ? decoded.line0 : decoded.line1;
          if (status != decoded.status) begin
            fail($sformatf("%s: status %0d, want %0d", who, status, decoded.status));
          end
          if (decoded.status != ST_UNCORRECTABLE) begin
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
