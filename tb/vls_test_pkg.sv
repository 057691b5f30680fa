// ============================================================================
// vls_test_pkg.sv : test sequences selected by +test
// ============================================================================

package vls_test_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vls_ref_pkg::*;
  import vls_tb_pkg::*;
  import vls_sb_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [31:0] R_ID            = 32'h000;
  localparam logic [31:0] R_CTRL          = 32'h004;
  localparam logic [31:0] R_STATUS        = 32'h008;
  localparam logic [31:0] R_CORE_RESET    = 32'h00C;
  localparam logic [31:0] R_MAP_INDEX     = 32'h010;
  localparam logic [31:0] R_MAP_DATA      = 32'h014;
  localparam logic [31:0] R_CONV_CTRL     = 32'h020;
  localparam logic [31:0] R_CONV_LAST     = 32'h024;
  localparam logic [31:0] R_CONV_STATUS   = 32'h028;
  localparam logic [31:0] R_ERR_CORRECTED = 32'h030;
  localparam logic [31:0] R_ERR_UNCORR    = 32'h034;
  localparam logic [31:0] R_ERR_STRAY     = 32'h038;
  localparam logic [31:0] R_ERR_PARITY    = 32'h03C;
  localparam logic [31:0] R_ERR_LOG_ADDR  = 32'h040;
  localparam logic [31:0] R_ERR_LOG_INFO  = 32'h044;
  localparam logic [31:0] R_BIST_CTRL     = 32'h050;
  localparam logic [31:0] R_BIST_STATUS   = 32'h054;
  localparam logic [31:0] R_BIST_FAIL     = 32'h058;

  localparam logic [31:0] ID_VALUE        = 32'h564C_5301;

  localparam logic [31:0] CTRL_OFFLINE    = 32'h1;
  localparam logic [31:0] CTRL_MAP_VALID  = 32'h2;
  localparam logic [31:0] CTRL_PARITY_INV = 32'h4;

  localparam logic [31:0] STATUS_IDLE     = 32'h1;
  localparam logic [31:0] STATUS_WALK     = 32'h2;
  localparam logic [31:0] STATUS_CONV     = 32'h4;
  localparam logic [31:0] STATUS_BIST     = 32'h8;

  localparam longint WALK_CYCLES = 256;

  // fe_req_ready after a core reset rises at edges 256 to 261 after the
  // release when only the walk or the scan holds it. After writes sent again
  // the specification gives no figure, so the bench allows the margin that
  // it allows the first request after the scan, counted from the last wdone.
  localparam longint READY_LATEST = 261;
  localparam longint READY_MARGIN = 40;

  // ==========================================================================
  // Regions used by the runs
  // ==========================================================================

  typedef struct {
    int sub;
    int bank0;
    int bank1;
    int group;
    int device;
  } pair_t;

  localparam pair_t PAIR_A0 = '{sub: 0, bank0: 2,  bank1: 9,  group: 1, device: 3};
  localparam pair_t PAIR_A1 = '{sub: 0, bank0: 17, bank1: 6,  group: 5, device: 8};
  localparam pair_t PAIR_A2 = '{sub: 0, bank0: 30, bank1: 23, group: 7, device: 12};
  localparam pair_t PAIR_B0 = '{sub: 1, bank0: 0,  bank1: 31, group: 0, device: 0};
  localparam pair_t PAIR_B1 = '{sub: 1, bank0: 12, bank1: 13, group: 3, device: 6};
  localparam pair_t CONV_B  = '{sub: 1, bank0: 4,  bank1: 20, group: 7, device: 5};
  localparam pair_t CONV_A  = '{sub: 0, bank0: 1,  bank1: 3,  group: 2, device: 2};
  localparam pair_t CONV_R  = '{sub: 0, bank0: 5,  bank1: 13, group: 3, device: 4};
  localparam pair_t CONV_M  = '{sub: 1, bank0: 8,  bank1: 27, group: 4, device: 1};

  // Pairs of the conv_restart run, one for each case, half 0 in bank0
  localparam pair_t RESTART_FIRST  = '{sub: 0, bank0: 4,  bank1: 21, group: 0, device: 7};
  localparam pair_t RESTART_MID    = '{sub: 1, bank0: 2,  bank1: 29, group: 1, device: 3};
  localparam pair_t RESTART_END    = '{sub: 0, bank0: 10, bank1: 26, group: 6, device: 0};
  localparam pair_t RESTART_HALF   = '{sub: 1, bank0: 14, bank1: 18, group: 2, device: 9};
  localparam pair_t RESTART_MARK   = '{sub: 0, bank0: 7,  bank1: 15, group: 4, device: 5};
  localparam pair_t RESTART_COMMIT = '{sub: 1, bank0: 6,  bank1: 24, group: 6, device: 4};
  localparam pair_t RESTART_FLAG   = '{sub: 1, bank0: 3,  bank1: 11, group: 5, device: 2};

  // How a paired write meets the core reset, in the order of its write-out
  localparam int CUT_NONE_SENT   = 0;
  localparam int CUT_IN_RESET    = 1;
  localparam int CUT_FIRST_HELD  = 2;
  localparam int CUT_FIRST_KEPT  = 3;
  localparam int CUT_SECOND_HELD = 4;
  localparam int CUT_HALF0_DONE  = 5;
  localparam int CUT_HALF1_DONE  = 6;
  localparam int CUT_BOTH_HELD   = 7;
  localparam int CUT_BOTH_DONE   = 8;
  localparam int CUT_VARIANTS    = 9;

  // A paired write cut by a core reset, with both lines of its pair as they
  // were before it
  typedef struct {
    pair_t  p;
    int     row;
    int     column;
    int     half;
    line_t  old_line;
    line_t  old_other;
    line_t  written;
    longint since;
  } held_write_t;

  // Both entries of a pair after a core reset, as the named region's entry
  // and its buddy's entry stand to each other
  localparam int ENTRIES_BAD           = 0;
  localparam int ENTRIES_IDLE          = 1;
  localparam int ENTRIES_MARKED        = 2;
  localparam int ENTRIES_MARK_HALF     = 3;
  localparam int ENTRIES_COMMIT_HALF   = 4;
  localparam int ENTRIES_RECOVERY_HALF = 5;

  localparam int TRIGGER_EVENTS  = 0;
  localparam int TRIGGER_COLUMNS = 1;

  localparam int RESTART_RESET_CYCLES = 10;
  localparam int RESTART_ATTEMPTS     = 40;

  // Sequences run from a class, so that the simulator keeps each task as one
  // routine instead of copying it into every caller.
  class vls_test;

    pair_t pairs [$];
    addr_t recent [$];

    // =========================================================================
    // Waiting
    // =========================================================================

    // Waits on the edge counters rather than on events, because one
    // simulator resumes a wait on an event that fired earlier.
    task next_cycle();
      longint now;
      now = cycle;
      wait (cycle > now);
    endtask

    task next_hcycle();
      longint now;
      now = hcycle;
      wait (hcycle > now);
    endtask

    task cycles(int n);
      longint target;
      target = cycle + longint'(n);
      wait (cycle >= target);
    endtask

    task hcycles(int n);
      longint target;
      target = hcycle + longint'(n);
      wait (hcycle >= target);
    endtask

    task until_cycle(longint target);
      wait (cycle >= target);
    endtask

    function bit traffic_done();
      return fe_queue.size() == 0 && !fe_busy && active_count() == 0 &&
             rd_pending[0].size() == 0 && rd_pending[1].size() == 0 &&
             !dp_sending[0] && !dp_sending[1] && sched_backlog[0] == 0 && sched_backlog[1] == 0;
    endfunction

    task drain(int limit = 60000);
      longint start;
      start = cycle;
      while (!traffic_done()) begin
        next_cycle();
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("traffic did not drain: %0d requests outstanding, %0d waiting",
                         active_count(), fe_queue.size()));
          abort();
        end
      end
      cycles(30);
    endtask

    // =========================================================================
    // Register access
    // =========================================================================

    task ahb(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
             input logic [2:0] size, output logic [31:0] rdata, output bit error,
             output bit dropped);
      int id;
      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: addr, write: write, wdata: wdata, size: size});
      while (!ahb_done.exists(id)) next_hcycle();
      rdata   = ahb_rdata[id];
      error   = ahb_error[id];
      dropped = ahb_dropped[id];
      ahb_done.delete(id);
      ahb_rdata.delete(id);
      ahb_error.delete(id);
      ahb_dropped.delete(id);
    endtask

    task reg_read(input logic [31:0] addr, output logic [31:0] data);
      bit error;
      bit dropped;
      ahb(addr, 1'b0, '0, 3'd2, data, error, dropped);
      if (error || dropped) fail($sformatf("register read at %h ended with ERROR", addr));
    endtask

    task reg_write(input logic [31:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      bit          dropped;
      ahb(addr, 1'b1, data, 3'd2, unused, error, dropped);
      if (error || dropped) fail($sformatf("register write at %h ended with ERROR", addr));
    endtask

    task reg_expect(input logic [31:0] addr, input logic [31:0] want,
                    input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask)) begin
        fail($sformatf("%s: register %h reads %h, want %h under mask %h", what, addr, data, want, mask));
      end
    endtask

    task reg_expect_error(input logic [31:0] addr, input bit write, input logic [2:0] size,
                          input string what);
      logic [31:0] data;
      bit          error;
      bit          dropped;
      ahb(addr, write, 32'h0, size, data, error, dropped);
      if (!error) fail($sformatf("%s: access at %h ended without ERROR", what, addr));
    endtask

    task poll(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] want,
              input int limit, input string what, output logic [31:0] data);
      longint start;
      start = cycle;
      reg_read(addr, data);
      while ((data & mask) != want) begin
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("%s: register %h still %h after %0d cycles", what, addr, data, limit));
          return;
        end
        cycles(40);
        reg_read(addr, data);
      end
    endtask

    // =========================================================================
    // Region map
    // =========================================================================

    bit parity_invert = 1'b0;

    task map_write(int sub, int region, entry_t e);
      entry_t stored;
      reg_write(R_MAP_INDEX, {23'h0, 1'(sub), 8'(region)});
      reg_write(R_MAP_DATA, e);
      stored     = e;
      stored[31] = ^e[30:0] ^ parity_invert;
      map_copy[sub][region] = stored;
    endtask

    task map_expect(int sub, int region, entry_t want, string what);
      reg_write(R_MAP_INDEX, {23'h0, 1'(sub), 8'(region)});
      reg_expect(R_MAP_DATA, want, 32'hFFFF_FFFF, what);
    endtask

    task map_kept(int sub, int region, string what);
      map_expect(sub, region, map_copy[sub][region], what);
    endtask

    task map_read(input int sub, input int region, output entry_t e);
      reg_write(R_MAP_INDEX, {23'h0, 1'(sub), 8'(region)});
      reg_read(R_MAP_DATA, e);
    endtask

    function int region_of(int bank, int group);
      return bank * 8 + group;
    endfunction

    function bit known_pair(pair_t p);
      foreach (pairs[i]) begin
        if (pairs[i].sub == p.sub && pairs[i].bank0 == p.bank0 && pairs[i].group == p.group) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Both regions of a pair alike, and the DRAM layout of lines not yet touched
    task program_pair(pair_t p, logic [1:0] state, int boundary);
      int r0;
      int r1;
      r0 = region_of(p.bank0, p.group);
      r1 = region_of(p.bank1, p.group);
      first_paired_row[p.sub][r0] = (state == MAP_PAIRED) ? ROWS : (state == MAP_CONVERTING) ? boundary : 0;
      first_paired_row[p.sub][r1] = first_paired_row[p.sub][r0];
      first_paired_window[p.sub][r0] = 0;
      first_paired_window[p.sub][r1] = 0;
      first_buddy[p.sub][r0]      = 5'(p.bank1);
      first_buddy[p.sub][r1]      = 5'(p.bank0);
      map_write(p.sub, r0, make_entry(state, 5'(p.bank1), 4'(p.device), 14'(boundary)));
      map_write(p.sub, r1, make_entry(state, 5'(p.bank0), 4'(p.device), 14'(boundary)));
      if (state == MAP_PAIRED && !known_pair(p)) pairs.push_back(p);
    endtask

    // =========================================================================
    // Addresses and requests
    // =========================================================================

    function addr_t pair_line(pair_t p, int half, int row, int column);
      return make_addr(1'(p.sub), 5'(half == 0 ? p.bank0 : p.bank1), 3'(p.group), 14'(row), 7'(column));
    endfunction

    // Draws one value a statement: argument order differs between simulators
    function addr_t random_pair_line(pair_t p, int rows);
      int half;
      int row;
      half = rand_range(RNG_TEST, 0, 1);
      row  = rand_range(RNG_TEST, 0, rows - 1);
      return pair_line(p, half, row, rand_range(RNG_TEST, 0, COLUMNS - 1));
    endfunction

    function pair_t random_pair(int sub);
      pair_t chosen [$];
      foreach (pairs[i]) if (sub < 0 || pairs[i].sub == sub) chosen.push_back(pairs[i]);
      return chosen[rand_range(RNG_TEST, 0, chosen.size() - 1)];
    endfunction

    // A line of an unpaired region with good parity
    function addr_t random_unpaired_line(int sub, int rows);
      addr_t a;
      do begin
        a[29]    = 1'(sub);
        a[28:24] = 5'(rand_range(RNG_TEST, 0, 31));
        a[23:21] = 3'(rand_range(RNG_TEST, 0, 7));
        a[20:7]  = 14'(rand_range(RNG_TEST, 0, rows - 1));
        a[6:0]   = 7'(rand_range(RNG_TEST, 0, 127));
      end while (map_copy[sub][addr_region(a)] != '0 || first_paired_row[sub][addr_region(a)] != 0);
      return a;
    endfunction

    // A paired line whose pair was not used by the last requests, so that no
    // request waits behind an earlier one to its pair
    function addr_t fresh_pair_line(int sub);
      addr_t a;
      addr_t key;
      bit    clash;
      pair_t p;
      do begin
        p     = random_pair(sub);
        a     = random_pair_line(p, ROWS);
        key   = pair_line(p, 0, int'(addr_row(a)), int'(addr_column(a)));
        clash = 1'b0;
        foreach (recent[i]) if (recent[i] == key) clash = 1'b1;
      end while (clash);
      recent.push_back(key);
      if (recent.size() > 96) void'(recent.pop_front());
      return a;
    endfunction

    // A paired or an unpaired line. Both simulators then draw alike, since
    // one of them evaluates both arms of a conditional operator.
    function addr_t mixed_line(bit paired, int sub);
      if (paired) return fresh_pair_line(sub);
      return random_unpaired_line(sub, ROWS);
    endfunction

    function void request(addr_t a, bit write, longint not_before = 0, int tag = -1);
      fe_req_t r;
      r.addr       = a;
      r.write      = write;
      r.data       = '0;
      if (write) r.data = rand_line(RNG_DATA);
      r.not_before = not_before;
      r.tag        = tag;
      fe_queue.push_back(r);
    endfunction

    // Back-door restore of a line and, when paired, of its buddy
    function void restore_line(addr_t a);
      entry_t e;
      e = entry_of(a);
      if (classify(e, a) == REQ_PAIRED) begin
        vls_dram::put_pair(a, entry_buddy(e), golden_get(a), golden_get(other_bank(a, entry_buddy(e))));
      end else begin
        vls_dram::put(a, vls_dram::unpaired(golden_get(a)));
      end
    endfunction

    // Symbol error at codeword position p of a pair, stored in the DRAM
    function void inject_symbol(pair_t p, int row, int column, int c, int position, sym_t value);
      addr_t a;
      a = pair_line(p, position / 10, row, column);
      vls_dram::corrupt(a, c / 4, position % 10, c % 4, value);
    endfunction

    function int device_of(pair_t p);
      return (p.device > 9) ? 9 : p.device;
    endfunction

    function int extra_position(int device);
      int position;
      if (device > 9) device = 9;
      do position = rand_range(RNG_TEST, 0, 19);
      while (position == device || position == 10 + device);
      return position;
    endfunction

    function pair_result_t stored_decode(pair_t p, int row, int column);
      return vls_code::pair_decode(vls_dram::get(pair_line(p, 0, row, column)),
                                   vls_dram::get(pair_line(p, 1, row, column)), p.device);
    endfunction

    // =========================================================================
    // Bring-up: both resets together, the walk, then the map
    // =========================================================================

    task bring_up();
      longint      start;
      entry_t      e;
      knobs_default();
      map_reset_copy();
      pairs.delete();
      core_reset_req   = 1'b1;
      fabric_reset_req = 1'b1;
      cycles(12);
      hcycles(6);
      next_cycle();
      core_reset_req   = 1'b0;
      fabric_reset_req = 1'b0;

      // The walk holds the front end for 256 cycles
      while (!rst_n_drive) next_cycle();
      start = cycle;
      hcycles(4);
      reg_expect(R_STATUS, STATUS_WALK, STATUS_WALK, "STATUS.WALK_BUSY during the walk");
      while (!fe_ready_now && cycle - start < 4 * WALK_CYCLES) next_cycle();
      note($sformatf("fe_req_ready rose %0d cycles after the release of both resets", cycle - start));
      if (cycle - start < WALK_CYCLES) begin
        fail($sformatf("fe_req_ready rose %0d cycles after reset, before the map walk could end",
                       cycle - start));
      end else if (cycle - start > WALK_CYCLES + 40) begin
        fail($sformatf("fe_req_ready rose only %0d cycles after reset", cycle - start));
      end

      reg_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(R_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after the walk");
      core_registers_reset("after both resets", 1'b0);
      reg_write(R_MAP_INDEX, 32'h1A5);
      reg_expect(R_MAP_INDEX, 32'h1A5, 32'h1FF, "MAP_INDEX");
      for (int i = 0; i < 3; i++) begin
        map_read(i % 2, rand_range(RNG_TEST, 0, 255), e);
        if (e !== 32'h0) fail($sformatf("map entry after the walk reads %h, want UNPAIRED", e));
      end
    endtask

    // Every register resets to zero, except CTRL.MAP_VALID
    task core_registers_reset(string when, bit map_valid);
      reg_expect(R_CTRL, map_valid ? CTRL_MAP_VALID : 32'h0, 32'hFFFF_FFFF, {"CTRL ", when});
      reg_expect(R_MAP_INDEX, 32'h0, 32'hFFFF_FFFF, {"MAP_INDEX ", when});
      reg_expect(R_CONV_LAST, 32'h0, 32'hFFFF_FFFF, {"CONV_LAST ", when});
      reg_expect(R_CONV_STATUS, 32'h0, 32'hFFFF_FFFF, {"CONV_STATUS ", when});
      reg_expect(R_ERR_CORRECTED, 32'h0, 32'hFFFF_FFFF, {"ERR_CORRECTED ", when});
      reg_expect(R_ERR_UNCORR, 32'h0, 32'hFFFF_FFFF, {"ERR_UNCORR ", when});
      reg_expect(R_ERR_STRAY, 32'h0, 32'hFFFF_FFFF, {"ERR_STRAY ", when});
      reg_expect(R_ERR_PARITY, 32'h0, 32'hFFFF_FFFF, {"ERR_PARITY ", when});
      reg_expect(R_ERR_LOG_ADDR, 32'h0, 32'hFFFF_FFFF, {"ERR_LOG_ADDR ", when});
      reg_expect(R_ERR_LOG_INFO, 32'h0, 32'hFFFF_FFFF, {"ERR_LOG_INFO ", when});
      reg_expect(R_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, {"BIST_STATUS ", when});
      reg_expect(R_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, {"BIST_FAIL ", when});
      reg_expect(R_CORE_RESET, 32'h0, 32'hFFFF_FFFF, {"CORE_RESET ", when});
    endtask

    task map_valid_on();
      reg_write(R_CTRL, CTRL_MAP_VALID);
      reg_expect(R_CTRL, CTRL_MAP_VALID, 32'h7, "CTRL with MAP_VALID");
    endtask

    task standard_map();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_A1, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      program_pair(PAIR_B1, MAP_PAIRED, 0);
      map_valid_on();
    endtask

    // =========================================================================
    // End of a run
    // =========================================================================

    task check_error_counters();
      logic [31:0] stray;
      reg_expect(R_ERR_CORRECTED, status_count[ST_CORRECTED], 32'hFFFF_FFFF, "ERR_CORRECTED");
      reg_expect(R_ERR_UNCORR, status_count[ST_UNCORRECTABLE], 32'hFFFF_FFFF, "ERR_UNCORR");
      reg_expect(R_ERR_PARITY, status_count[ST_MAP_ERROR], 32'hFFFF_FFFF, "ERR_PARITY");
      reg_read(R_ERR_STRAY, stray);
      if (stray < strays_bursts || stray > strays_beats) begin
        fail($sformatf("ERR_STRAY is %0d after %0d dropped bursts of %0d beats", stray, strays_bursts,
                       strays_beats));
      end
    endtask

    // Every line that the run touched holds its value in the layout of its region
    task audit();
      addr_t  lines [$];
      entry_t e;
      foreach (golden[a]) lines.push_back(a);
      foreach (dram[a]) if (!golden.exists(a)) lines.push_back(a);
      foreach (lines[i]) begin
        e = entry_of(lines[i]);
        if (!entry_parity_ok(e)) continue;
        case (classify(e, lines[i]))
          REQ_PAIRED: vls_scoreboard::audit_line(lines[i], 1'b1, entry_buddy(e));
          REQ_PASS:   vls_scoreboard::audit_line(lines[i], 1'b0, '0);
          default:    ;
        endcase
      end
    endtask

    function void abort();
      repeats_report();
      $display("BENCH FAIL: %0d checks failed", failures);
      $finish;
    endfunction

    task end_run();
      drain();
      for (int s = 0; s < 2; s++) begin
        if (wr_bursts[s].size() != 0) begin
          fail($sformatf("subchannel %0d: %0d write bursts never matched a performed command", s,
                         wr_bursts[s].size()));
        end
      end
      reg_expect(R_STATUS, STATUS_IDLE, 32'hF, "STATUS at the end");
      check_error_counters();
      audit();
      $display("NOTE %s: %0d requests, %0d responses (%0d OK, %0d CORRECTED, %0d UNCORRECTABLE, %0d MAP_ERROR)",
               test_name, fe_accepts, fe_responses, status_count[0], status_count[1], status_count[2],
               status_count[3]);
      repeats_report();
      if (failures == 0) $display("BENCH PASS");
      else               $display("BENCH FAIL: %0d checks failed", failures);
      $finish;
    endtask

    // =========================================================================
    // full_load: saturating phase, then the DDR5-6400 peak
    // =========================================================================

    function void port_stats_clear();
      for (int s = 0; s < 2; s++) begin
        rd_beats[s]     = 0;
        rd_stalled[s]   = 0;
        rd_idle[s]      = 0;
        credit_empty[s] = 0;
        dram_reads[s]   = 0;
        dram_writes[s]  = 0;
      end
      req_stalled = 0;
    endfunction

    // Where the cycles of a phase went, to tell the block's limits from the bench's
    function void port_stats(string phase, longint span);
      for (int s = 0; s < 2; s++) begin
        note($sformatf("%s, subchannel %0d: %0d read beats in %0d cycles, %0d held by rd_ready, %0d idle",
                       phase, s, rd_beats[s], span, rd_stalled[s], rd_idle[s]));
        if (credit_empty[s] > 0) begin
          note($sformatf("%s, subchannel %0d: %0d cycles without a credit", phase, s, credit_empty[s]));
        end
      end
      note($sformatf("%s: %0d cycles with a request held by fe_req_ready", phase, req_stalled));
    endfunction

    // DRAM bursts of each subchannel, read and write, against the DDR5-6400 peak
    function void burst_rates(string phase, longint span, real least);
      real rate;
      for (int s = 0; s < 2; s++) begin
        rate = real'(dram_reads[s] + dram_writes[s]) / real'(span);
        note($sformatf("%s, subchannel %0d: %0d read and %0d write bursts in %0d cycles, %0.4f a cycle (peak %0.4f)",
                       phase, s, dram_reads[s], dram_writes[s], span, rate, 1.0 / PEAK_BURST_CYCLES));
        if (rate < least / PEAK_BURST_CYCLES) begin
          fail($sformatf("%s: subchannel %0d carries %0.4f bursts a cycle, below %0.0f%% of the peak", phase, s,
                         rate, 100.0 * least));
        end
      end
    endfunction

    function void peak_rate(bit on);
      for (int s = 0; s < 2; s++) knobs[s].peak_rate = on;
    endfunction

    task test_full_load();
      int     first;
      int     count;
      real    interval;
      real    spacing;
      longint start;
      longint span;
      longint accepted;
      int     offered;

      bring_up();
      standard_map();
      device_fault = 1'b1;

      // Saturating phase, all paired reads back to back
      first = paired_read_done.size();
      for (int i = 0; i < 400; i++) request(fresh_pair_line(i % 2), 1'b0);
      port_stats_clear();
      start = cycle;
      drain();
      port_stats("saturating phase", cycle - start);
      count = paired_read_done.size() - first;
      if (count != 400) begin
        fail($sformatf("saturating phase answered %0d of 400 paired reads", count));
        abort();
      end

      // Mean over the middle 300 pairs, leaving out the ramps
      interval = real'(paired_read_done[first + 350] - paired_read_done[first + 50]) / 300.0;
      $display("FIGURE pair_interval_cycles %0.2f", interval);
      if (interval > 2.75) fail($sformatf("pair interval %0.2f cycles, above 2.75", interval));

      // Peak phase: the DRAM of each subchannel moves one burst every 2.75
      // cycles. Three paired reads and one paired write take ten bursts, so
      // each subchannel gets a request every 6.875 cycles.
      peak_rate(1'b1);
      offered  = 960;
      spacing  = PEAK_BURST_CYCLES * 10.0 / 4.0 / 2.0;
      start    = cycle + 20;
      span     = longint'(real'(offered) * spacing);
      accepted = fe_accepts;
      for (int i = 0; i < offered; i++) begin
        request(fresh_pair_line(i % 2), (i / 2) % 4 == 3, start + longint'(real'(i) * spacing));
      end
      until_cycle(start);
      port_stats_clear();
      $display("FIGURE load_start_ns %0d", $rtoi($realtime));
      until_cycle(start + span);
      $display("FIGURE load_end_ns %0d", $rtoi($realtime) + 1);
      port_stats("peak phase", span);
      burst_rates("peak phase", span, 0.97);
      if (fe_accepts - accepted < longint'(offered) - 4) begin
        fail($sformatf("peak phase: %0d of %0d requests taken in their window", fe_accepts - accepted,
                       offered));
      end
      drain();
      peak_rate(1'b0);
      end_run();
    endtask

    // =========================================================================
    // partial_load: full request rate, one line in ten paired
    // =========================================================================

    task test_partial_load();
      longint first_response;
      longint start;
      longint span;
      longint accepted;
      longint answered;
      longint beats;
      int     offered;
      int     sub;
      bit     paired;
      bit     write;
      real    next [2];
      real    rate;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_A1, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      map_valid_on();
      device_fault = 1'b1;
      peak_rate(1'b1);

      // Requests at the DDR5-6400 peak of each subchannel: each request's
      // bursts (one unpaired, two for a paired read, four for a paired
      // write) set the gap to the next request of its subchannel.
      offered  = 0;
      span     = 3300;
      start    = cycle + 20;
      next     = '{real'(start), real'(start) + PEAK_BURST_CYCLES / 2.0};
      accepted = fe_accepts;
      answered = fe_responses;
      while (next[0] < real'(start + span) || next[1] < real'(start + span)) begin
        sub    = (next[0] <= next[1]) ? 0 : 1;
        paired = rand_range(RNG_TEST, 0, 9) == 0;
        write  = rand_range(RNG_TEST, 0, 3) == 0;
        request(mixed_line(paired, sub), write, longint'(next[sub]));
        next[sub] += PEAK_BURST_CYCLES * (paired ? (write ? 4.0 : 2.0) : 1.0);
        offered++;
      end
      until_cycle(start);
      port_stats_clear();
      $display("FIGURE partial_start_ns %0d", $rtoi($realtime));
      until_cycle(start + span);
      $display("FIGURE partial_end_ns %0d", $rtoi($realtime) + 1);
      port_stats("partial load", span);
      burst_rates("partial load", span, 0.95);
      if (fe_accepts - accepted < longint'(offered) - 4) begin
        fail($sformatf("partial load: %0d of %0d requests taken in their window", fe_accepts - accepted,
                       offered));
      end
      if (fe_responses - answered < longint'(offered) - 80) begin
        fail($sformatf("partial load: %0d of %0d responses in the window", fe_responses - answered,
                       offered));
      end
      drain();

      // Write link: unpaired writes to one subchannel at the DDR5-6400 peak,
      // one burst every 2.75 cycles, which is 0.727 beats a cycle
      wr_beat_first[1] = -1;
      wr_split[1]      = 0;
      beats    = wr_beats[1];
      accepted = fe_accepts;
      start    = cycle + 20;
      for (int i = 0; i < 240; i++) begin
        request(random_unpaired_line(1, ROWS), 1'b1, start + longint'(real'(i) * PEAK_BURST_CYCLES));
      end
      until_cycle(start + longint'(240.0 * PEAK_BURST_CYCLES) + 8);
      if (fe_accepts - accepted < 240) begin
        fail($sformatf("unpaired writes at the peak: %0d of 240 taken in their window", fe_accepts - accepted));
      end
      drain();
      rate = real'(wr_beats[1] - beats) / real'(wr_beat_last[1] - wr_beat_first[1] + 1);
      note($sformatf("write beats on subchannel B: %0.3f a cycle", rate));
      if (wr_split[1] != 0) fail($sformatf("%0d write bursts with a gap between their beats", wr_split[1]));
      if (rate < 0.72) begin
        fail($sformatf("unpaired writes to one subchannel move %0.3f beats a cycle, below 0.727", rate));
      end

      // Response link: unpaired reads on both subchannels at the peak, 0.727
      // lines a cycle together
      first_response = -1;
      answered = fe_responses;
      accepted = fe_accepts;
      start    = cycle + 20;
      for (int i = 0; i < 400; i++) begin
        request(random_unpaired_line(i % 2, ROWS), 1'b0, start + longint'(real'(i) * PEAK_BURST_CYCLES / 2.0));
      end
      while (first_response < 0 || fe_queue.size() > 0 || fe_busy || active_count() > 0) begin
        next_cycle();
        if (first_response < 0 && fe_responses > answered) first_response = cycle;
        if (cycle == start + longint'(200.0 * PEAK_BURST_CYCLES) + 8 && fe_accepts - accepted < 400) begin
          fail($sformatf("unpaired reads at the peak: %0d of 400 taken in their window", fe_accepts - accepted));
        end
      end
      rate = real'(fe_responses - answered) / real'(cycle - first_response + 1);
      note($sformatf("responses of unpaired reads: %0.3f a cycle", rate));
      if (rate < 0.70) fail($sformatf("unpaired read responses leave at %0.3f a cycle, below 0.727", rate));
      peak_rate(1'b0);
      end_run();
    endtask

    // =========================================================================
    // idle: no requests after set-up
    // =========================================================================

    task test_idle();
      longint mark;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      map_valid_on();
      for (int i = 0; i < 60; i++) begin
        request(mixed_line(i % 5 == 0, i % 2), i % 4 == 1);
      end
      drain();
      reg_expect(R_STATUS, STATUS_IDLE, 32'hF, "STATUS before the idle stretch");

      mark = last_activity;
      $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      cycles(2500);
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
      if (last_activity != mark) fail("a core port moved during the idle stretch");
      end_run();
    endtask

    // =========================================================================
    // latency: isolated paired reads in both return orders
    // =========================================================================

    task test_latency();
      int    gaps [4] = '{0, 2, 5, 20};
      pair_t p;
      int    row;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_A1, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      map_valid_on();
      device_fault = 1'b1;
      for (int s = 0; s < 2; s++) begin
        knobs[s].read_latency_min = 8;
        knobs[s].read_latency_max = 8;
        knobs[s].perform_min      = 1;
        knobs[s].perform_max      = 1;
      end

      foreach (gaps[g]) begin
        for (int first_half = 0; first_half < 2; first_half++) begin
          for (int target = 0; target < 2; target++) begin
            for (int s = 0; s < 2; s++) begin
              p = random_pair(s);
              knobs[s].half_delay[first_half]     = 0;
              knobs[s].half_delay[1 - first_half] = gaps[g];
              row = rand_range(RNG_TEST, 0, ROWS - 1);
              request(pair_line(p, target, row, rand_range(RNG_TEST, 0, 127)), 1'b0);
              drain();
            end
          end
        end
      end
      $display("FIGURE read_latency_cycles %0d", latency_max);
      if (latency_samples != 32) fail($sformatf("%0d paired reads measured, want 32", latency_samples));
      if (latency_max > 12) fail($sformatf("read latency %0d cycles, above 12", latency_max));
      write_beat_with_command();
      end_run();
    endtask

    // =========================================================================
    // First write beat into an idle subchannel
    // =========================================================================

    // With the command queue and the write-beat queue empty and a credit
    // free, the command goes straight to its port register and both beats
    // into the empty queue, so beat 0 is valid in the cycle of its command.
    task write_beat_with_command();
      int tag;
      drain();
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 3; i++) begin
          tag                 = 40 + 4 * s + i;
          watch_write_tag[s]  = tag;
          watch_cmd_cycle[s]  = -1;
          watch_beat_cycle[s] = -1;
          request(random_unpaired_line(s, ROWS), 1'b1, 0, tag);
          drain();
          if (watch_cmd_cycle[s] < 0 || watch_beat_cycle[s] < 0) begin
            fail($sformatf("subchannel %0d: write tag %h not seen at the ports", s, 7'(tag)));
          end else if (watch_beat_cycle[s] != watch_cmd_cycle[s]) begin
            fail($sformatf("subchannel %0d: beat 0 of write tag %h into an idle port valid %0d cycles after its command",
                           s, 7'(tag), watch_beat_cycle[s] - watch_cmd_cycle[s]));
          end
          watch_write_tag[s] = -1;
        end
      end
    endtask

    // =========================================================================
    // rmw: paired writes in every return order, reordered writes, failed RMW
    // =========================================================================

    // A pair written, then read in the next request, while the scheduler
    // holds one write back behind the read commands and reports wdone late.
    // The read must wait for both wdone, and a second write takes the other
    // entry (M1, M2, S2).
    task rmw_late_writes();
      pair_t p;
      addr_t a;
      addr_t b;
      int    row;
      int    column;
      for (int s = 0; s < 2; s++) begin
        for (int late = 0; late < 2; late++) begin
          knobs[s].write_delay[late]     = 60;
          knobs[s].write_delay[1 - late] = 0;
          knobs[s].wdone_min             = 20;
          knobs[s].wdone_max             = 30;
          p      = random_pair(s);
          row    = rand_range(RNG_TEST, 0, ROWS - 1);
          column = rand_range(RNG_TEST, 0, 127);
          a = pair_line(p, late, row, column);
          b = pair_line(p, 1 - late, row, column);
          request(a, 1'b1);
          request(a, 1'b0);
          drain();
          request(a, 1'b1);
          request(a, 1'b1);
          request(b, 1'b0);
          request(a, 1'b0);
          drain();
          request(b, 1'b1);
          request(fresh_pair_line(s), 1'b0);
          request(a, 1'b0);
          drain();
        end
        knobs[s].write_delay = '{0, 0};
        knobs[s].wdone_min   = 3;
        knobs[s].wdone_max   = 9;
      end
    endtask

    // Halves of a read-modify-write and of reads of other pairs back to back
    // on one data path, with the reads moved a cycle further each time, so
    // that first halves meet the encoder's booked write cycles and merge
    // reads (P1, P2, P3) and fill the skid while rd_valid stays high (P5).
    task rmw_back_to_back();
      pair_t  p;
      pair_t  q;
      longint start;
      for (int s = 0; s < 2; s++) begin
        knobs[s].in_order         = 1'b1;
        knobs[s].read_latency_min = 6;
        knobs[s].read_latency_max = 6;
        knobs[s].perform_min      = 1;
        knobs[s].perform_max      = 1;
      end
      for (int offset = 0; offset < 24; offset++) begin
        p     = (offset % 2 == 0) ? PAIR_A0 : PAIR_B0;
        q     = (offset % 2 == 0) ? PAIR_A1 : PAIR_B1;
        start = cycle + 4;
        request(pair_line(p, offset % 4 / 2, rand_range(RNG_TEST, 0, ROWS - 1), offset), 1'b1, start);
        request(pair_line(q, 0, rand_range(RNG_TEST, 0, ROWS - 1), offset), 1'b0, start + offset);
        request(pair_line(p, 1, rand_range(RNG_TEST, 0, ROWS - 1), offset + 1), 1'b0, start + offset + 1);
        request(pair_line(q, 1, rand_range(RNG_TEST, 0, ROWS - 1), offset + 2), 1'b1, start + offset + 2);
        request(pair_line(p, 0, rand_range(RNG_TEST, 0, ROWS - 1), offset + 3), 1'b0, start + offset + 3);
        drain();
      end
      knobs_default();
    endtask

    // Paired writes of one status wait for late wdone on one subchannel while
    // the other subchannel decodes a batch of pairs of the other status. Each
    // write must answer with the status of its own decode, whichever entry it
    // holds, so both batches are wide enough to cover the first fourteen.
    task rmw_status_across();
      pair_t p;
      int    row;
      int    c;
      int    position;
      sym_t  value;
      addr_t reads [$];

      for (int s = 0; s < 2; s++) begin
        for (int corrected = 0; corrected < 2; corrected++) begin
          knobs[s].wdone_min = 260;
          knobs[s].wdone_max = 260;
          for (int i = 0; i < 14; i++) begin
            p   = random_pair(s);
            row = rand_range(RNG_TEST, 0, ROWS - 1);
            if (corrected == 1) begin
              c        = rand_range(RNG_TEST, 0, 7);
              position = extra_position(p.device);
              value    = 8'(rand_range(RNG_TEST, 1, 255));
              inject_symbol(p, row, i, c, position, value);
            end
            request(pair_line(p, i % 2, row, i), 1'b1);
          end
          for (int i = 0; i < 20; i++) begin
            p   = random_pair(1 - s);
            row = rand_range(RNG_TEST, 0, ROWS - 1);
            if (corrected == 0) begin
              c        = rand_range(RNG_TEST, 0, 7);
              position = extra_position(p.device);
              value    = 8'(rand_range(RNG_TEST, 1, 255));
              inject_symbol(p, row, 64 + i, c, position, value);
            end
            reads.push_back(pair_line(p, i % 2, row, 64 + i));
            request(reads[$], 1'b0, cycle + 70);
          end
          drain();
          while (reads.size() > 0) restore_line(reads.pop_front());
          knobs[s].wdone_min = 3;
          knobs[s].wdone_max = 9;
        end
      end
    endtask

    task test_rmw();
      pair_t        p;
      addr_t        a;
      addr_t        b;
      int           row;
      int           column;
      int           c;
      int           position;
      pair_result_t stored;
      addr_t        lines [$];

      bring_up();
      standard_map();
      device_fault = 1'b1;
      rmw_late_writes();
      rmw_back_to_back();
      rmw_status_across();

      // Both return orders for a write to either half
      for (int s = 0; s < 2; s++) begin
        for (int target = 0; target < 2; target++) begin
          for (int first_half = 0; first_half < 2; first_half++) begin
            p = random_pair(s);
            knobs[s].half_delay[first_half]     = 0;
            knobs[s].half_delay[1 - first_half] = 15;
            row = rand_range(RNG_TEST, 0, ROWS - 1);
            a   = pair_line(p, target, row, rand_range(RNG_TEST, 0, 127));
            request(a, 1'b1);
            drain();
            request(a, 1'b0);
            request(other_bank(a, 5'(target == 0 ? p.bank1 : p.bank0)), 1'b0);
            drain();
          end
        end
        knobs[s].half_delay = '{0, 0};
      end

      // Scheduler performs the later write of a pair first
      knobs[0].writes_reversed = 1'b1;
      knobs[1].writes_reversed = 1'b1;
      for (int i = 0; i < 60; i++) begin
        a = fresh_pair_line(i % 2);
        request(a, 1'b1);
        request(a, 1'b0);
      end
      drain();
      knobs[0].writes_reversed = 1'b0;
      knobs[1].writes_reversed = 1'b0;

      // One symbol error outside the marked device: CORRECTED, written back clean
      for (int i = 0; i < 4; i++) begin
        p      = random_pair(i % 2);
        row    = rand_range(RNG_TEST, 0, ROWS - 1);
        column = rand_range(RNG_TEST, 0, 127);
        c        = rand_range(RNG_TEST, 0, 7);
        position = extra_position(p.device);
        inject_symbol(p, row, column, c, position, 8'(rand_range(RNG_TEST, 1, 255)));
        a = pair_line(p, i % 2, row, column);
        request(a, 1'b1);
        drain();
        request(a, 1'b0);
        drain();
      end

      // Two symbol errors: UNCORRECTABLE, nothing written
      for (int i = 0; i < 2; i++) begin
        p      = random_pair(i % 2);
        row    = rand_range(RNG_TEST, 0, ROWS - 1);
        column = rand_range(RNG_TEST, 0, 127);
        do begin
          restore_line(pair_line(p, 0, row, column));
          for (int e = 0; e < 2; e++) begin
            c        = rand_range(RNG_TEST, 0, 7);
            position = extra_position(p.device);
            inject_symbol(p, row, column, c, position, 8'(rand_range(RNG_TEST, 1, 255)));
          end
          stored = stored_decode(p, row, column);
        end while (stored.status != ST_UNCORRECTABLE);
        a = pair_line(p, i, row, column);
        request(a, 1'b1);
        drain();
        request(a, 1'b0);
        drain();
        restore_line(a);
      end

      // Reads after writes of one pair, queued together
      p      = PAIR_A1;
      row    = 777;
      column = 33;
      a = pair_line(p, 0, row, column);
      b = pair_line(p, 1, row, column);
      request(a, 1'b1);
      request(a, 1'b0);
      request(b, 1'b1);
      request(b, 1'b0);
      request(a, 1'b0);
      request(a, 1'b1);
      request(b, 1'b0);
      request(a, 1'b0);
      drain();

      // Mixed traffic on a few lines, with unpaired lines beside them
      for (int i = 0; i < 24; i++) begin
        p   = random_pair(i % 2);
        c   = rand_range(RNG_TEST, 0, 1);
        row = rand_range(RNG_TEST, 0, 3);
        lines.push_back(pair_line(p, c, row, 5));
      end
      for (int i = 0; i < 8; i++) lines.push_back(random_unpaired_line(i % 2, 4));
      for (int i = 0; i < 400; i++) begin
        if (i % 50 == 0) begin
          for (int s = 0; s < 2; s++) begin
            knobs[s].half_delay[0]   = rand_range(RNG_TEST, 0, 12);
            knobs[s].half_delay[1]   = rand_range(RNG_TEST, 0, 12);
            knobs[s].writes_reversed = rand_range(RNG_TEST, 0, 1) == 1;
          end
        end
        a = lines[rand_range(RNG_TEST, 0, lines.size() - 1)];
        request(a, rand_range(RNG_TEST, 0, 1) == 1);
      end
      drain();
      end_run();
    endtask

    // =========================================================================
    // convert: a window near the top rows, traffic beside it, a flagged burst,
    // and pass-through requests to a row that the sequencer must let finish
    // =========================================================================

    task conversion_start(pair_t p, int half, int last);
      reg_write(R_CONV_LAST, last);
      reg_write(R_CONV_CTRL, {22'h0, 8'(region_of(half == 0 ? p.bank0 : p.bank1, p.group)), 1'(p.sub), 1'b1});
    endtask

    // Both entries after a conversion, taken into the bench's copy
    task conversion_entries(pair_t p, logic [1:0] state, int boundary, string what);
      entry_t e;
      int     region;
      for (int r = 0; r < 2; r++) begin
        region = region_of(r == 0 ? p.bank0 : p.bank1, p.group);
        map_read(p.sub, region, e);
        if (!entry_parity_ok(e) || entry_state(e) != state ||
            e[10:2] != {4'(p.device), 5'(r == 0 ? p.bank1 : p.bank0)} ||
            (state == MAP_CONVERTING && entry_boundary(e) != 14'(boundary))) begin
          fail($sformatf("%s: entry %0d reads %h, want state %0d at boundary %0d", what, r, e, state, boundary));
        end
        map_copy[p.sub][region] = e;
      end
    endtask

    task audit_rows(pair_t p, int first, int last);
      for (int r = first; r <= last; r++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          vls_scoreboard::audit_line(pair_line(p, 0, r, column), 1'b1, 5'(p.bank1));
          vls_scoreboard::audit_line(pair_line(p, 1, r, column), 1'b1, 5'(p.bank0));
        end
      end
    endtask

    task wait_done(int limit, string what, output logic [31:0] data);
      poll(R_CONV_STATUS, 32'h1, 32'h0, limit, what, data);
      if (data[2:0] != 3'b010) fail($sformatf("%s: CONV_STATUS %h, want DONE alone", what, data));
    endtask

    // The request with this tag, once the front end has taken it
    task accepted_order(input int tag, output longint order);
      while (!reqs[tag].active) next_cycle();
      order = reqs[tag].order;
    endtask

    // A pass-through write to the row sits at the scheduler while firmware
    // starts the conversion. The scheduler performs it only after a while,
    // and the row must not start before it has answered (S1, M6).
    task convert_held_write(pair_t p, int row);
      addr_t       a;
      longint      order;
      logic [31:0] data;
      a = pair_line(p, 0, row, 9);
      hold_line    = a;
      hold_line_on = 1'b1;
      request(a, 1'b1, 0, 40);
      accepted_order(40, order);
      while (reqs[40].active && reqs[40].commands == 0) next_cycle();
      conversion_start(p, 0, row);
      cycles(300);
      if (conv_row_first[p.sub].exists(row)) begin
        fail($sformatf("row %0d started while a pass-through write to it sat at the scheduler", row));
      end
      hold_line_on = 1'b0;
      wait_done(40000, "conversion behind a held write", data);
      if (!finished_at.exists(order) || finished_at[order] < 0 || !conv_row_first[p.sub].exists(row) ||
          conv_row_first[p.sub][row] <= finished_at[order] + 1) begin
        fail($sformatf("row %0d started before the pass-through write to %h had answered", row, a));
      end
      conversion_entries(p, MAP_CONVERTING, row + 1, "conversion behind a held write");
      request(a, 1'b0);
      request(pair_line(p, 1, row, 9), 1'b0);
      drain();
    endtask

    // Pass-through requests to the row looked up while the credits are used
    // up, and the conversion started before the credits return. The one at
    // the head of the intake has answered before the row starts (M5).
    task convert_without_credits(pair_t p, int row, bit write_first);
      addr_t       a;
      longint      order;
      logic [31:0] data;
      longint      sent;
      knobs[p.sub].hold_all = 1'b1;
      sent = commands[p.sub];
      for (int i = 0; i < 16; i++) request(random_unpaired_line(p.sub, ROWS), 1'b0, 0, i);
      while (commands[p.sub] - sent < 16) next_cycle();
      a = pair_line(p, 1, row, 77);
      request(a, write_first, 0, 41);
      request(pair_line(p, 0, row, 78), !write_first, 0, 42);
      accepted_order(41, order);
      cycles(30);
      conversion_start(p, 1, row);
      cycles(100);
      knobs[p.sub].hold_all = 1'b0;
      wait_done(40000, "conversion after the credits returned", data);
      if (!finished_at.exists(order) || finished_at[order] < 0 || !conv_row_first[p.sub].exists(row) ||
          conv_row_first[p.sub][row] <= finished_at[order] + 1) begin
        fail($sformatf("row %0d started before the pass-through %s of %h looked up without a credit had answered",
                       row, rw(write_first), a));
      end
      conversion_entries(p, MAP_CONVERTING, row + 1, "conversion after the credits returned");
      drain();
      request(a, 1'b0);
      request(pair_line(p, 0, row, 78), 1'b0);
      drain();
    endtask

    // Requests beside a row: the other subchannel's first, then paired and
    // unpaired reads and writes to other regions of the converting
    // subchannel, then the other subchannel's again. The first two are
    // served while the row runs. The next four wait at the intake until the
    // row has ended, and the head of them goes on before the next row
    // starts, so paired requests never take a window's entries c mod 32.
    task convert_beside_row(pair_t p, pair_t neighbour, pair_t across, int row);
      int          tags_sent [8];
      longint      order [8];
      longint      taken [8];
      longint      waited;
      addr_t       lines [8];
      bit          writes [8];
      logic [31:0] data;
      longint      start;
      longint      ended;

      lines[0] = pair_line(across, 1, 300, 17);
      lines[1] = random_unpaired_line(across.sub, ROWS);
      lines[2] = pair_line(neighbour, 0, 310, 20);
      lines[3] = pair_line(neighbour, 1, 311, 21);
      lines[4] = random_unpaired_line(p.sub, ROWS);
      lines[5] = random_unpaired_line(p.sub, ROWS);
      lines[6] = pair_line(across, 0, 320, 22);
      lines[7] = random_unpaired_line(across.sub, ROWS);
      writes   = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};

      // A paired write of the subchannel still holds entry 1 at the start,
      // its writes held at the scheduler, while entry 0 is free again. The
      // row must wait for the write's wdone.
      knobs[p.sub].write_delay = '{400, 400};
      request(pair_line(neighbour, 1, 330, 40), 1'b0, 0, 58);
      request(pair_line(neighbour, 0, 331, 41), 1'b1, 0, 59);
      accepted_order(59, waited);
      while (reqs[59].order == waited && (!half_write[59][0] || !half_write[59][1])) next_cycle();
      knobs[p.sub].write_delay = '{0, 0};
      conversion_start(p, 0, row + 1);
      if (!reqs[59].active || reqs[59].order != waited || half_wdone[59][0] >= 0 || half_wdone[59][1] >= 0) begin
        fail($sformatf("the paired write of subchannel %0d had its wdone before the start, so the drain went untested",
                       p.sub));
      end
      start = cycle;
      while (!conv_row_first[p.sub].exists(row)) begin
        next_cycle();
        if (cycle - start > 4000) begin
          fail($sformatf("row %0d never started", row));
          abort();
        end
      end
      for (int i = 0; i < 8; i++) begin
        tags_sent[i] = 50 + i;
        request(lines[i], writes[i], 0, tags_sent[i]);
      end
      for (int i = 0; i < 6; i++) begin
        accepted_order(tags_sent[i], order[i]);
        taken[i] = reqs[tags_sent[i]].accepted;
      end

      // Row end: the last wdone of window 7
      while (!conv_row_last[p.sub].exists(row)) begin
        next_cycle();
        if (cycle - start > 40000) begin
          fail($sformatf("row %0d never ended", row));
          abort();
        end
      end
      ended = conv_row_last[p.sub][row];
      for (int i = 0; i < 2; i++) begin
        if (!finished_at.exists(order[i])) begin
          fail($sformatf("%s %h to the other subchannel, sent ahead of the held requests, not answered while row %0d ran",
                         rw(writes[i]), lines[i], row));
        end
      end
      for (int i = 2; i < 6; i++) begin
        if (taken[i] >= ended) begin
          fail($sformatf("%s %h was taken only after row %0d ended, so the hold went untested", rw(writes[i]),
                         lines[i], row));
        end else if (finished_at.exists(order[i]) || reqs[tags_sent[i]].started) begin
          fail($sformatf("%s %h to subchannel %0d went on while row %0d ran", rw(writes[i]), lines[i], p.sub, row));
        end
      end

      wait_done(40000, "conversion beside requests to other regions", data);
      conversion_entries(p, MAP_CONVERTING, row + 2, "conversion beside requests to other regions");
      drain();
      read_back(p, row, row + 1);
    endtask

    // Starts that end at once: entries that cannot be converted end with
    // ERROR, and a boundary beyond CONV_LAST with DONE. Neither sends a
    // command or changes an entry.
    task conversion_start_refused(int sub, int region, int last, logic [2:0] want, string what);
      logic [31:0] data;
      longint      sent;
      sent = commands[sub];
      reg_write(R_CONV_LAST, last);
      reg_write(R_CONV_CTRL, {22'h0, 8'(region), 1'(sub), 1'b1});
      cycles(20);
      reg_read(R_CONV_STATUS, data);
      if (data[2:0] != want) fail($sformatf("start %s: CONV_STATUS %h, want %b in [2:0]", what, data, want));
      if (commands[sub] != sent) fail($sformatf("start %s sent %0d commands", what, commands[sub] - sent));
      map_kept(sub, region, {"entry after a start ", what});
    endtask

    task conversion_starts_refused();
      int region;
      int buddy;
      conversion_start_refused(0, region_of(11, 4), 5, 3'b100, "on an unpaired region");
      conversion_start_refused(0, region_of(PAIR_A0.bank0, PAIR_A0.group), 5, 3'b100, "on a paired region");
      conversion_start_refused(0, region_of(CONV_A.bank1, CONV_A.group), 199, 3'b010,
                               "with the boundary beyond CONV_LAST");

      region = region_of(11, 4);
      map_write(0, region, make_entry(MAP_CONVERTING, 5'd11, 4'd2, 14'd0));
      conversion_start_refused(0, region, 5, 3'b100, "on an entry that names its own bank");

      // Bad parity on the named entry, then on its buddy's
      buddy = region_of(14, 4);
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_PARITY_INV);
      parity_invert = 1'b1;
      map_write(0, region, make_entry(MAP_CONVERTING, 5'd14, 4'd2, 14'd0));
      parity_invert = 1'b0;
      reg_write(R_CTRL, CTRL_MAP_VALID);
      map_write(0, buddy, make_entry(MAP_CONVERTING, 5'd11, 4'd2, 14'd0));
      conversion_start_refused(0, region, 5, 3'b100, "on an entry with bad parity");
      map_write(0, region, make_entry(MAP_CONVERTING, 5'd14, 4'd2, 14'd0));
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_PARITY_INV);
      parity_invert = 1'b1;
      map_write(0, buddy, make_entry(MAP_CONVERTING, 5'd11, 4'd2, 14'd0));
      parity_invert = 1'b0;
      reg_write(R_CTRL, CTRL_MAP_VALID);
      conversion_start_refused(0, region, 5, 3'b100, "whose buddy entry has bad parity");
      map_write(0, region, '0);
      map_write(0, buddy, '0);
    endtask

    // Lines of a row that the DRAM holds in the paired layout
    function int conversion_writes_done(pair_t p, int row);
      int count;
      count = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int h = 0; h < 2; h++) begin
          if (!vls_dram::is_unpaired(vls_dram::get(pair_line(p, h, row, column)))) count++;
        end
      end
      return count;
    endfunction

    task test_convert();
      logic [31:0] data;
      int          converted;
      int          pick;
      addr_t       flagged;
      longint      next_request;
      int          row;
      int          half;
      int          sub;
      addr_t       a;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      program_pair(CONV_B, MAP_CONVERTING, ROWS - 2);
      program_pair(CONV_A, MAP_CONVERTING, 200);

      // Pairs of the stops inside a row, which end the run
      program_pair(RESTART_FIRST, MAP_CONVERTING, 1000);
      program_pair(RESTART_MID, MAP_CONVERTING, 2000);
      program_pair(RESTART_END, MAP_CONVERTING, 3000);
      program_pair(RESTART_HALF, MAP_CONVERTING, 4000);
      program_pair(RESTART_MARK, MAP_CONVERTING, 5000);
      program_pair(RESTART_COMMIT, MAP_CONVERTING, 6000);
      program_pair(RESTART_FLAG, MAP_CONVERTING, 7000);
      map_valid_on();
      device_fault = 1'b1;
      conversion_running = 1'b1;
      conversion_starts_refused();

      // Rows 16382 and 16383 of a subchannel B pair, with traffic around them.
      // A pass-through read with a long latency keeps the sequencer draining,
      // so that a read of the first row is held from before the row until
      // its boundary moves. The row's last writes are late, and the held
      // read must wait for their wdone (M3, M4).
      conversion_running = 1'b1;
      knobs[1].conv_tail_delay  = 60;
      knobs[1].read_latency_min = 400;
      knobs[1].read_latency_max = 400;
      request(random_unpaired_line(1, ROWS), 1'b0, 0, 60);
      while (!reqs[60].active || reqs[60].commands == 0) next_cycle();
      cycles(knobs[1].perform_max + 2);
      knobs[1].read_latency_min = 6;
      knobs[1].read_latency_max = 14;
      reg_write(R_CONV_LAST, ROWS - 1);
      reg_expect(R_CONV_LAST, ROWS - 1, 32'h3FFF, "CONV_LAST");
      reg_write(R_CONV_CTRL, {22'h0, 8'(region_of(CONV_B.bank0, CONV_B.group)), 1'b1, 1'b1});
      reg_expect(R_STATUS, STATUS_CONV, STATUS_CONV, "STATUS.CONV_BUSY while converting");
      request(pair_line(CONV_B, 1, ROWS - 2, 100), 1'b0);
      request(pair_line(CONV_B, 0, ROWS - 2, 100), 1'b1);
      cycles(100);
      if (conv_row_first[1].exists(ROWS - 2)) begin
        fail($sformatf("row %0d started while a pass-through read of its subchannel was outstanding", ROWS - 2));
      end
      next_request = cycle;
      data = 32'h1;
      while (data[0]) begin
        for (int i = 0; i < 6; i++) begin
          pick = rand_range(RNG_TEST, 0, 5);
          case (pick)
            0:       row = ROWS - 1 - rand_range(RNG_TEST, 0, 3);
            1:       row = rand_range(RNG_TEST, 0, ROWS - 1);
            default: row = -1;
          endcase
          half = rand_range(RNG_TEST, 0, 1);
          sub  = rand_range(RNG_TEST, 0, 1);
          if (row >= 0)       a = pair_line(CONV_B, half, row, rand_range(RNG_TEST, 0, 127));
          else if (half == 1) a = fresh_pair_line(sub);
          else                a = random_unpaired_line(sub, ROWS);
          request(a, rand_range(RNG_TEST, 0, 3) == 0, next_request);
          next_request += 25;
        end
        cycles(120);
        reg_read(R_CONV_STATUS, data);
        if (cycle > 150000) begin
          fail("conversion of two rows did not end");
          abort();
        end
      end
      if (data[2:0] != 3'b010) fail($sformatf("CONV_STATUS %h after the window, want DONE alone", data));
      knobs[1].conv_tail_delay = 0;
      drain();
      conversion_entries(CONV_B, MAP_PAIRED, 0, "after the conversion of the last rows");
      pairs.push_back(CONV_B);

      // Every converted line is a pair of the data it held
      audit_rows(CONV_B, ROWS - 2, ROWS - 1);
      for (int i = 0; i < 40; i++) begin
        request(pair_line(CONV_B, i % 2, ROWS - 1 - (i / 2) % 2, rand_range(RNG_TEST, 0, 127)), i % 5 == 4);
      end
      drain();

      // A burst flagged by the data path stops the conversion at its row
      flagged = pair_line(CONV_A, 1, 200, 50);
      rd_err_once[flagged] = 1'b1;
      conversion_start(CONV_A, 0, 200);
      poll(R_CONV_STATUS, 32'h1, 32'h0, 40000, "conversion with a flagged burst", data);
      if (data[2] != 1'b1 || data[29:16] != 14'd200) begin
        fail($sformatf("CONV_STATUS %h after a flagged burst, want ERROR at row 200", data));
      end
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0003, 32'h8000_0003, "ERR_LOG_INFO after the flagged burst");
      reg_expect(R_ERR_LOG_ADDR, {2'b00, flagged}, 32'h3FFF_FFFF, "ERR_LOG_ADDR after the flagged burst");
      conversion_entries(CONV_A, MAP_CONVERTING, 200, "after the stopped conversion");
      request(pair_line(CONV_A, 0, 200, 50), 1'b0);
      request(pair_line(CONV_A, 1, 200, 50), 1'b0);
      request(pair_line(CONV_A, 0, 199, 50), 1'b0);
      drain();

      // Firmware starts it again, and the sequencer resumes at the window in
      // the entries without reading a converted line with raw 0
      converted = conversion_writes_done(CONV_A, 200);
      vls_scoreboard::conversion_restart(CONV_A.sub);
      conversion_start(CONV_A, 1, 200);
      wait_done(40000, "conversion started again", data);
      if (paired_conversion_reads != 0) begin
        fail($sformatf("restart after the flagged burst read %0d converted lines again, of %0d converted before the stop",
                       paired_conversion_reads, converted));
      end
      conversion_entries(CONV_A, MAP_CONVERTING, 201, "after the restart");
      audit_rows(CONV_A, 200, 200);
      for (int i = 0; i < 12; i++) begin
        request(pair_line(CONV_A, i % 2, 199 + i % 3, rand_range(RNG_TEST, 0, 127)), i % 4 == 3);
      end
      drain();

      // Pass-through requests to the next rows that the conversion must let finish
      convert_held_write(CONV_A, 201);
      convert_without_credits(CONV_A, 202, 1'b1);
      convert_without_credits(CONV_A, 203, 1'b0);
      audit_rows(CONV_A, 201, 203);

      // Requests to other regions and to the other subchannel during a row (C9)
      convert_beside_row(CONV_A, PAIR_A0, PAIR_B0, 204);
      conversion_running = 1'b0;

      // Stops inside a row, on pairs of their own
      conv_restart_cases();

      // CONV_LAST lowered during a run
      conversion_last_lowered();
      end_run();
    endtask

    // =========================================================================
    // errors: CORRECTED, UNCORRECTABLE, map errors, strays, counters and log
    // =========================================================================

    // The marked device of a pair changes while reads of it are in flight.
    // The failed device stays the old one, so a read decoded with the new
    // entry sees two errors in each codeword. Requests looked up before the
    // write use the old entry, and those taken after it the new one.
    task map_change_in_flight();
      pair_t  p;
      entry_t moved [2];
      int     region [2];
      int     old_device;
      int     earlier;
      longint start;
      p          = PAIR_A2;
      old_device = device_of(p);
      device_fault = 1'b0;
      for (int r = 0; r < 2; r++) begin
        region[r] = region_of(r == 0 ? p.bank0 : p.bank1, p.group);
        failed_device[p.sub][region[r]] = old_device;
        moved[r] = make_entry(MAP_PAIRED, 5'(r == 0 ? p.bank1 : p.bank0), 4'd4, 14'd0);
      end
      start = cycle;
      earlier = status_count[ST_UNCORRECTABLE];
      for (int i = 0; i < 90; i++) begin
        request(pair_line(p, i % 2, rand_range(RNG_TEST, 0, ROWS - 1), i), 1'b0, start + 4 * i);
      end
      cycles(120);

      // Requests not yet sent may be looked up on either side of the write
      for (int r = 0; r < 2; r++) map_other[p.sub][region[r]] = moved[r];
      for (int t = 0; t < tags; t++) begin
        if (reqs[t].active && reqs[t].kind == KIND_PAIRED && !reqs[t].started) begin
          reqs[t].alt_ok    = 1'b1;
          reqs[t].alt_entry = map_other[reqs[t].addr[29]][addr_region(reqs[t].addr)];
        end
      end
      map_window = 1'b1;
      for (int r = 0; r < 2; r++) map_write(p.sub, region[r], moved[r]);
      map_window = 1'b0;
      drain();
      if (status_count[ST_UNCORRECTABLE] == earlier) fail("no read was decoded with the new marked device");

      // The old entry again, and the device fault as before
      program_pair(p, MAP_PAIRED, 0);
      for (int r = 0; r < 2; r++) failed_device[p.sub][region[r]] = -1;
      device_fault = 1'b1;
    endtask

    // =========================================================================
    // Stray bursts beside a new pass-through read
    // =========================================================================

    // The skid checks its head against the outstanding reads a cycle ahead,
    // and also against a read taken in that cycle. A stray burst whose tag
    // differs from such a read in one bit must still be dropped. The stray
    // leaves from three cycles before the read's request to four after it,
    // which moves its last beat across the cycle in which the read is taken.
    task stray_beside_new_read();
      int         read_tag;
      logic [5:0] stray_tag;
      longint     first;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 6; b++) begin
          read_tag  = 6'h15 & ~(6'h1 << b);
          stray_tag = 6'(read_tag) | (6'h1 << b);
          for (int offset = 0; offset < 8; offset++) begin
            first = cycle + 4;
            request(random_unpaired_line(s, ROWS), 1'b0, first + 3, read_tag);
            until_cycle(first + longint'(offset));
            dp_stray(s, {1'b0, stray_tag}, 2);
            drain();
          end
        end
      end
    endtask

    task test_errors();
      pair_t        p;
      addr_t        a;
      int           row;
      int           column;
      pair_result_t stored;
      int           region;
      int           position;
      int           c;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_A2, MAP_PAIRED, 0);
      program_pair(PAIR_B1, MAP_PAIRED, 0);
      map_valid_on();
      device_fault = 1'b1;

      // Marked device alone, and a device number above 9
      for (int i = 0; i < 30; i++) request(fresh_pair_line(i % 2), i % 3 == 0);
      drain();

      // Erasure and one more error: CORRECTED
      for (int i = 0; i < 8; i++) begin
        p      = pairs[i % pairs.size()];
        row    = rand_range(RNG_TEST, 0, ROWS - 1);
        column = rand_range(RNG_TEST, 0, 127);
        position = 8 + 10 * (i % 2) + i / 2;
        if (i >= 4 || position == device_of(p) || position == 10 + device_of(p)) begin
          position = extra_position(p.device);
        end
        c = rand_range(RNG_TEST, 0, 7);
        inject_symbol(p, row, column, c, position, 8'(rand_range(RNG_TEST, 1, 255)));
        a = pair_line(p, i % 2, row, column);
        request(a, 1'b0);
        drain();
        restore_line(a);
      end

      // Two more errors: UNCORRECTABLE, and logged
      for (int i = 0; i < 3; i++) begin
        p      = pairs[i % pairs.size()];
        row    = rand_range(RNG_TEST, 0, ROWS - 1);
        column = rand_range(RNG_TEST, 0, 127);
        do begin
          restore_line(pair_line(p, 0, row, column));
          for (int e = 0; e < 2; e++) begin
            c        = rand_range(RNG_TEST, 0, 7);
            position = extra_position(p.device);
            inject_symbol(p, row, column, c, position, 8'(rand_range(RNG_TEST, 1, 255)));
          end
          stored = stored_decode(p, row, column);
        end while (stored.status != ST_UNCORRECTABLE);
        a = pair_line(p, i % 2, row, column);
        request(a, 1'b0);
        drain();
        restore_line(a);
      end
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0000, 32'h8000_0003, "ERR_LOG_INFO after UNCORRECTABLE");
      reg_expect(R_ERR_LOG_ADDR, {2'b00, a}, 32'h3FFF_FFFF, "ERR_LOG_ADDR after UNCORRECTABLE");

      // Pass-through read flagged by the data path
      a = random_unpaired_line(1, ROWS);
      rd_err_once[a] = 1'b1;
      request(a, 1'b0);
      drain();
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0000, 32'h8000_0003, "ERR_LOG_INFO after a flagged read");
      reg_expect(R_ERR_LOG_ADDR, 32'h2000_0000, 32'hFFFF_FFFF, "ERR_LOG_ADDR after a flagged read on subchannel B");

      // Bad parity, on an unpaired and on a paired entry
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_PARITY_INV);
      parity_invert = 1'b1;
      region = region_of(12, 0);
      map_write(0, region, make_entry(MAP_UNPAIRED, 5'd0, 4'd0, 14'd0));
      map_write(0, region_of(PAIR_A0.bank0, PAIR_A0.group),
                make_entry(MAP_PAIRED, 5'(PAIR_A0.bank1), 4'(PAIR_A0.device), 14'd0));
      parity_invert = 1'b0;
      reg_write(R_CTRL, CTRL_MAP_VALID);
      map_expect(0, region, map_copy[0][region], "entry written with PARITY_INVERT");
      for (int i = 0; i < 4; i++) begin
        request(make_addr(1'b0, 5'd12, 3'd0, 14'(rand_range(RNG_TEST, 0, ROWS - 1)), 7'(i)), i % 2 == 1);
        request(pair_line(PAIR_A0, 0, rand_range(RNG_TEST, 0, ROWS - 1), i), i % 2 == 1);
        request(pair_line(PAIR_A0, 1, rand_range(RNG_TEST, 0, ROWS - 1), i), i % 2 == 1);
      end
      a = make_addr(1'b0, 5'd12, 3'd0, 14'd99, 7'd99);
      request(a, 1'b0);
      drain();
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0002, 32'h8000_0003, "ERR_LOG_INFO after MAP_ERROR");
      reg_expect(R_ERR_LOG_ADDR, {2'b00, a}, 32'h3FFF_FFFF, "ERR_LOG_ADDR after MAP_ERROR");
      map_write(0, region, make_entry(MAP_UNPAIRED, 5'd0, 4'd0, 14'd0));
      program_pair(PAIR_A0, MAP_PAIRED, 0);

      // Buddy equal to its own bank
      region = region_of(PAIR_B1.bank0, PAIR_B1.group);
      map_write(1, region, make_entry(MAP_PAIRED, 5'(PAIR_B1.bank0), 4'(PAIR_B1.device), 14'd0));
      for (int i = 0; i < 3; i++) begin
        request(pair_line(PAIR_B1, 0, rand_range(RNG_TEST, 0, ROWS - 1), 7), i == 1);
      end
      drain();
      program_pair(PAIR_B1, MAP_PAIRED, 0);
      for (int i = 0; i < 6; i++) begin
        request(pair_line(PAIR_B1, i % 2, rand_range(RNG_TEST, 0, ROWS - 1), 7), i == 1);
      end
      drain();

      // Stray tags at rest: a free entry, then a pass-through tag with no read
      dp_stray(0, {1'b1, 5'd7, 1'b0}, 2);
      cycles(60);
      reg_expect(R_ERR_LOG_INFO, {1'b1, 22'h0, 7'h4E, 2'd1}, 32'h8000_01FF, "ERR_LOG_INFO after a stray burst");
      reg_expect(R_ERR_LOG_ADDR, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_LOG_ADDR after a stray burst on subchannel A");
      dp_stray(1, {1'b0, 6'd33}, 2);
      cycles(60);
      reg_expect(R_ERR_LOG_INFO, {1'b1, 22'h0, 7'h21, 2'd1}, 32'h8000_01FF, "ERR_LOG_INFO after a stray burst");
      reg_expect(R_ERR_LOG_ADDR, 32'h2000_0000, 32'hFFFF_FFFF, "ERR_LOG_ADDR after a stray burst on subchannel B");

      // Duplicate half, while the other half is late
      duplicate_next[0] = 1;
      knobs[0].half_delay = '{0, 40};
      request(pair_line(PAIR_A0, 1, 4321, 17), 1'b0);
      drain();
      duplicate_next[1] = 1;
      knobs[1].half_delay = '{40, 0};
      request(pair_line(PAIR_B1, 0, 1234, 71), 1'b0);
      drain();
      knobs[0].half_delay = '{0, 0};
      knobs[1].half_delay = '{0, 0};

      // Short and long bursts under the tag of a read in flight
      knobs[0].read_latency_min = 80;
      knobs[0].read_latency_max = 80;
      request(random_unpaired_line(0, ROWS), 1'b0, 0, 20);
      while (!reqs[20].active || reqs[20].commands == 0) next_cycle();
      cycles(5);
      dp_stray(0, {1'b0, 6'd20}, 1);
      cycles(10);
      dp_stray(0, {1'b0, 6'd20}, 3);
      drain();
      knobs[0].read_latency_min = 6;
      knobs[0].read_latency_max = 14;
      reg_expect(R_ERR_LOG_INFO, {1'b1, 22'h0, 7'h14, 2'd1}, 32'h8000_01FF, "ERR_LOG_INFO after a long burst");
      reg_expect(R_ERR_LOG_ADDR, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_LOG_ADDR after a long burst on subchannel A");

      // Strays one tag bit away from a read being taken
      stray_beside_new_read();

      // Map write while requests to the region are in flight
      map_change_in_flight();

      // Counters, then a write clears each
      check_error_counters();
      reg_write(R_ERR_CORRECTED, 32'h0);
      reg_write(R_ERR_UNCORR, 32'hFFFF_FFFF);
      reg_write(R_ERR_STRAY, 32'h1);
      reg_write(R_ERR_PARITY, 32'h0);
      for (int s = 0; s < 4; s++) status_count[s] = 0;
      strays_bursts = 0;
      strays_beats  = 0;
      check_error_counters();

      // Register file corners
      reg_expect(R_ID + 32'h1000, ID_VALUE, 32'hFFFF_FFFF, "ID through an alias of bits [11:2]");
      reg_expect(32'h018, 32'h0, 32'hFFFF_FFFF, "address with no register");
      reg_write(32'h018, 32'hDEAD_BEEF);
      reg_expect(32'h018, 32'h0, 32'hFFFF_FFFF, "address with no register after a write");
      reg_expect_error(R_ID, 1'b0, 3'd0, "byte read");
      reg_expect_error(R_CONV_LAST, 1'b1, 3'd1, "halfword write");
      reg_expect(R_CORE_RESET, 32'h0, 32'h1, "CORE_RESET");

      // Traffic after it all
      for (int i = 0; i < 100; i++) begin
        request(mixed_line(i % 3 != 0, i % 2), i % 4 == 0);
      end
      drain();
      end_run();
    endtask

    // =========================================================================
    // backpressure: long gaps on every link under full load
    // =========================================================================

    task test_backpressure();
      addr_t lines [$];
      bit    write;
      int    pick;
      pair_t p;
      int    half;
      int    row;

      bring_up();
      standard_map();
      device_fault = 1'b1;

      // Responses held while pass-through and pair reads return on one
      // subchannel, so that every response place fills (P4)
      for (int round = 0; round < 4; round++) begin
        rsp_hold = 1'b1;
        for (int i = 0; i < 12; i++) begin
          request(mixed_line(i % 3 == round % 3, round % 2), 1'b0);
        end
        cycles(150);
        rsp_hold = 1'b0;
        drain();
      end

      rsp_gap_pct = 8;
      rsp_gap_max = 40;
      tags_lowest = 1'b1;
      for (int s = 0; s < 2; s++) begin
        knobs[s].window           = 12;
        knobs[s].read_latency_min = 4;
        knobs[s].read_latency_max = 30;
        knobs[s].credit_gap_pct   = 6;
        knobs[s].credit_gap_max   = 30;
        knobs[s].burst_gap_pct    = 8;
        knobs[s].burst_gap_max    = 20;
        knobs[s].wr_ready_gap_pct = 8;
        knobs[s].wr_ready_gap_max = 25;
      end
      for (int i = 0; i < 64; i++) begin
        p    = random_pair(i % 2);
        half = rand_range(RNG_TEST, 0, 1);
        row  = rand_range(RNG_TEST, 0, 15);
        lines.push_back(pair_line(p, half, row, rand_range(RNG_TEST, 0, 127)));
      end
      for (int i = 0; i < 1600; i++) begin
        write = rand_range(RNG_TEST, 0, 2) == 0;
        pick  = rand_range(RNG_TEST, 0, 4);
        case (pick)
          0:       request(random_unpaired_line(i % 2, 64), write);
          1:       request(lines[rand_range(RNG_TEST, 0, lines.size() - 1)], write);
          default: request(fresh_pair_line(i % 2), write);
        endcase
        if (i % 400 == 399) begin
          for (int s = 0; s < 2; s++) knobs[s].writes_reversed = !knobs[s].writes_reversed;
        end
      end
      drain(150000);
      end_run();
    endtask

    // =========================================================================
    // core_reset: rst_n alone in mid-traffic and mid-conversion
    // =========================================================================

    task core_reset_pulse(int length, bit check_registers, bit first_request = 1'b1);
      logic [31:0] data;
      bit          error;
      bit          dropped;
      longint      start;

      next_cycle();
      core_reset_req = 1'b1;
      do next_cycle(); while (rst_n_drive);
      vls_scoreboard::core_reset();
      strays_bursts = 0;
      strays_beats  = 0;
      fe_queue.delete();
      core_reset_lead_ps = 0;
      start = cycle;
      if (check_registers) begin
        cycles(8);
        ahb(R_STATUS, 1'b0, '0, 3'd2, data, error, dropped);
        if (!error) fail("STATUS read while the core is in reset ended without ERROR");
        ahb(R_MAP_INDEX, 1'b1, 32'h5, 3'd2, data, error, dropped);
        if (!error) fail("MAP_INDEX write while the core is in reset ended without ERROR");
        reg_expect(R_CORE_RESET, 32'h1, 32'h1, "CORE_RESET while the core is in reset");
        reg_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while the core is in reset");
      end
      until_cycle(start + longint'(length));

      // A request waits from the first cycle after the release. The scan for a
      // pending entry holds it for 256 cycles, and a refused candidate for
      // longer. Writes sent again, by a recovery or a held paired write, hold
      // it until their last wdone, and the margin then counts from there.
      if (first_request) request(pair_line(PAIR_A0, 1, 4000, 40), 1'b0);
      core_reset_req = 1'b0;
      start = cycle;
      if (first_request) ready_wait("first request after the core reset", WALK_CYCLES + 4000);
      while (fe_queue.size() > 0 || fe_busy) begin
        next_cycle();
        if (cycle - start > WALK_CYCLES + 4000) break;
      end
      if (first_request) begin
        if (resent_writes() > 0) begin
          note($sformatf("first request after the core reset taken at edge %0d, %0d cycles after the last wdone of %0d writes sent again",
                         cycle - core_released - 1, cycle - resent_last_wdone(), resent_writes()));
          if (cycle - resent_last_wdone() > READY_MARGIN) begin
            fail($sformatf("no request taken %0d cycles after the last wdone of %0d writes sent again after the core reset",
                           cycle - resent_last_wdone(), resent_writes()));
          end
        end else if (cycle - start > WALK_CYCLES + (conversion_running ? 2000 : 40)) begin
          fail($sformatf("no request taken %0d cycles after the core reset", cycle - start));
        end
        if (cycle - start < WALK_CYCLES) begin
          fail($sformatf("request taken %0d cycles after the core reset, before the scan could end", cycle - start));
        end
      end
      poll(R_CORE_RESET, 32'h1, 32'h0, 2000, "CORE_RESET after the core reset", data);
    endtask

    // =========================================================================
    // Release of a core reset
    // =========================================================================

    function int resent_writes();
      return resent_count[0] + resent_count[1];
    endfunction

    function longint resent_last_wdone();
      return (resent_wdone[0] > resent_wdone[1]) ? resent_wdone[0] : resent_wdone[1];
    endfunction

    // Edge after the release at which fe_req_ready rose, counted from the
    // first edge of clk that samples rst_n high
    function longint ready_edge();
      return fe_ready_rose - core_released - 1;
    endfunction

    // Waits for fe_req_ready after the release. Writes sent again must follow
    // the scan and have their wdone before the rise, so the wait watches
    // every cycle and sees a wdone that comes with the rise or after it.
    task ready_wait(string what, longint limit);
      longint first;
      while (!rst_n_drive) next_cycle();
      while (fe_ready_rose < 0) begin
        next_cycle();
        if (cycle - core_released > limit) begin
          fail($sformatf("%s: fe_req_ready still low %0d cycles after the release", what, cycle - core_released));
          return;
        end
      end
      if (resent_writes() == 0) return;
      if (resent_pending[0] + resent_pending[1] > 0 || resent_last_wdone() >= fe_ready_rose) begin
        fail($sformatf("%s: fe_req_ready rose at edge %0d before the wdone of every one of %0d writes sent again",
                       what, ready_edge(), resent_writes()));
      end
      first = resent_first[0];
      if (first < 0 || (resent_first[1] >= 0 && resent_first[1] < first)) first = resent_first[1];
      if (first - core_released - 1 < WALK_CYCLES) begin
        fail($sformatf("%s: write sent again at edge %0d after the release, before the scan could end", what,
                       first - core_released - 1));
      end
    endtask

    // The rise itself: within the scan's range, or within the margin after
    // the last wdone of the writes sent again
    task ready_expect(string what);
      ready_wait(what, 4000);
      if (fe_ready_rose < 0) return;
      if (resent_writes() > 0) begin
        if (fe_ready_rose - resent_last_wdone() > READY_MARGIN) begin
          fail($sformatf("%s: fe_req_ready rose %0d cycles after the last wdone of %0d writes sent again", what,
                         fe_ready_rose - resent_last_wdone(), resent_writes()));
        end
      end else if (ready_edge() < WALK_CYCLES || ready_edge() > READY_LATEST) begin
        fail($sformatf("%s: fe_req_ready rose at edge %0d after the release, with no write sent again", what,
                       ready_edge()));
      end
    endtask

    // Asserts the core reset and returns once the block sees it, every
    // request dropped
    task core_reset_assert();
      core_reset_req = 1'b1;
      do next_cycle(); while (rst_n_drive);
      vls_scoreboard::core_reset();
      strays_bursts = 0;
      strays_beats  = 0;
      fe_queue.delete();
    endtask

    task core_reset_release();
      core_reset_req = 1'b0;
      do next_cycle(); while (!rst_n_drive);
    endtask

    function void restore_reset_lines();
      while (reset_lines.size() > 0) restore_line(reset_lines.pop_front());
    endfunction

    // Entries that a map write in flight must leave alone
    task map_others_kept(int sub, int region, string what);
      foreach (pairs[i]) begin
        map_kept(pairs[i].sub, region_of(pairs[i].bank0, pairs[i].group), what);
        map_kept(pairs[i].sub, region_of(pairs[i].bank1, pairs[i].group), what);
      end
      map_kept(sub, (region + 1) % 256, what);
      map_kept(sub, (region + 255) % 256, what);
      map_kept(1 - sub, region, what);
    endtask

    // One entry of the pair holds the old or the new boundary
    task boundary_either(pair_t p, int row, string what);
      entry_t e;
      int     region;
      string  seen;
      seen = "";
      for (int r = 0; r < 2; r++) begin
        region = region_of(r == 0 ? p.bank0 : p.bank1, p.group);
        map_read(p.sub, region, e);
        seen = {seen, either(entry_boundary(e) == 14'(row), " old", " new")};
        if (e !== make_entry(MAP_CONVERTING, 5'(r == 0 ? p.bank1 : p.bank0), 4'(p.device), 14'(row)) &&
            e !== make_entry(MAP_CONVERTING, 5'(r == 0 ? p.bank1 : p.bank0), 4'(p.device), 14'(row + 1))) begin
          fail($sformatf("%s: entry %0d reads %h, want CONVERTING at %0d or %0d", what, r, e, row, row + 1));
        end
      end
      note($sformatf("%s: boundaries%s", what, seen));
    endtask

    // A core reset asserted some cycles after the last wdone of a converted
    // row, across the boundary writes (S5). The row is converted in the DRAM
    // whatever the entries say, so firmware then writes its boundary.
    task reset_at_row_end(int row, int delay, int lead_ps);
      int region0;
      region0 = region_of(CONV_R.bank0, CONV_R.group);
      knobs[0].conv_wdone_gate = 1'b1;
      conversion_start(CONV_R, row % 2, row);
      for (int i = 0; i < 30; i++) request(fresh_pair_line(1), i % 4 == 0, cycle + 10 * i);
      while (!conv_last_held[0]) begin
        next_cycle();
        if (cycle > 300000) begin
          fail($sformatf("row %0d never reached its last wdone", row));
          abort();
        end
      end
      knobs[0].conv_wdone_gate = 1'b0;
      cycles(delay);
      core_reset_lead_ps = lead_ps;
      core_reset_pulse(20, 1'b0);
      restore_reset_lines();
      boundary_either(CONV_R, row, $sformatf("reset %0d cycles after the last wdone of row %0d", delay, row));
      map_others_kept(0, region0, $sformatf("reset %0d cycles after the last wdone of row %0d", delay, row));
      program_pair(CONV_R, MAP_CONVERTING, row + 1);
      audit_rows(CONV_R, row, row);
      drain();
    endtask

    // A core reset in the middle of an AHB write of MAP_DATA (S5). An access
    // that ended OKAY took effect, one that ended with ERROR may have.
    task reset_in_map_write(int delay, int lead_ps);
      int          id;
      int          region;
      entry_t      old_value;
      entry_t      new_value;
      entry_t      e;
      region    = region_of(9, 6);
      old_value = map_copy[0][region];
      new_value = make_entry(MAP_UNPAIRED, 5'(delay + 3), 4'(delay % 10), 14'(1000 + delay));
      reg_write(R_MAP_INDEX, {23'h0, 1'b0, 8'(region)});
      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: R_MAP_DATA, write: 1'b1, wdata: new_value, size: 3'd2});
      while (ahb_phase != 2) next_cycle();
      cycles(delay);
      core_reset_lead_ps = lead_ps;
      core_reset_pulse(12, 1'b0, 1'b0);
      while (!ahb_done.exists(id)) next_hcycle();
      map_read(0, region, e);
      if (!ahb_error[id] && e !== new_value) begin
        fail($sformatf("MAP_DATA write that ended OKAY over a core reset left %h, want %h", e, new_value));
      end
      if (e !== old_value && e !== new_value) begin
        fail($sformatf("MAP_DATA write cut by a core reset %0d cycles into its data phase left %h, want %h or %h",
                       delay, e, old_value, new_value));
      end
      note($sformatf("core reset %0d cycles into a MAP_DATA write: ended with %s, entry %s", delay,
                     either(ahb_error[id], "ERROR", "OKAY"), either(e === new_value, "new", "old")));
      ahb_done.delete(id);
      map_copy[0][region] = e;
      map_others_kept(0, region, $sformatf("core reset %0d cycles into a MAP_DATA write", delay));
    endtask

    // A core reset while subchannel B decodes a batch of 26 paired reads, its
    // edge moved a cycle further each time across the decodes of the upper
    // entries (the 24th pair decodes about 160 cycles after the batch starts).
    // Every entry must come back free: the batch's lines open again and the
    // block goes idle.
    task core_reset_in_decode();
      logic [31:0] data;
      addr_t       batch [$];
      longint      start;

      knobs[1].in_order         = 1'b1;
      knobs[1].perform_min      = 1;
      knobs[1].perform_max      = 1;
      knobs[1].read_latency_min = 40;
      knobs[1].read_latency_max = 40;
      for (int delay = 0; delay < 16; delay++) begin
        batch.delete();
        for (int i = 0; i < 26; i++) batch.push_back(fresh_pair_line(1));
        start = cycle + 4;
        foreach (batch[i]) request(batch[i], 1'b0, start);
        until_cycle(start + 146 + longint'(delay));
        core_reset_pulse(6, 1'b0, 1'b0);
        foreach (batch[i]) request(batch[i], 1'b0);
        drain();
        poll(R_STATUS, STATUS_IDLE, STATUS_IDLE, 400,
             $sformatf("STATUS.IDLE after a core reset %0d cycles into the decodes", delay), data);
      end

      // Every entry of subchannel B taken. Entries are taken lowest first, so
      // only a batch this deep has entries 30 and 31 busy at the reset.
      knobs[1].read_latency_min = 400;
      knobs[1].read_latency_max = 400;
      batch.delete();
      for (int i = 0; i < 36; i++) batch.push_back(fresh_pair_line(1));
      start = cycle + 4;
      foreach (batch[i]) request(batch[i], 1'b0, start);
      until_cycle(start + 250);
      core_reset_pulse(6, 1'b0, 1'b0);
      foreach (batch[i]) request(batch[i], 1'b0);
      drain();
      poll(R_STATUS, STATUS_IDLE, STATUS_IDLE, 400, "STATUS.IDLE after a core reset with every entry taken", data);
      knobs_default();
    endtask

    task test_core_reset();
      logic [31:0] data;
      entry_t      e;
      int          region0;
      int          region1;
      addr_t       a;
      int          last;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      program_pair(CONV_R, MAP_CONVERTING, 100);
      map_valid_on();
      device_fault = 1'b1;
      region0 = region_of(CONV_R.bank0, CONV_R.group);
      region1 = region_of(CONV_R.bank1, CONV_R.group);

      // Registers that the core reset must clear
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_PARITY_INV);
      reg_write(R_CONV_LAST, 32'h155);
      dp_stray(1, {1'b1, 5'd9, 1'b1}, 2);
      cycles(40);
      reg_write(R_MAP_INDEX, 32'h1A5);

      // In mid-traffic
      for (int i = 0; i < 600; i++) begin
        request(mixed_line(i % 3 != 0, i % 2),
                i % 4 == 0, cycle + 2 * i);
      end
      cycles(700);
      core_reset_pulse(60, 1'b1);
      restore_reset_lines();
      core_registers_reset("after the core reset", 1'b1);
      map_kept(0, region_of(PAIR_A0.bank0, PAIR_A0.group), "map entry kept over the core reset");
      map_kept(1, region_of(PAIR_B0.bank1, PAIR_B0.group), "map entry kept over the core reset");
      map_kept(0, region1, "converting entry kept over the core reset");
      check_error_counters();
      for (int i = 0; i < 200; i++) begin
        request(mixed_line(i % 3 != 0, i % 2), i % 4 == 0);
      end
      drain();
      core_reset_in_decode();

      // At the end of a row, across its boundary writes, with the reset
      // asserted at the falling edge or just before a rising edge
      conversion_running = 1'b1;
      last = 100;
      for (int delay = 0; delay < 6; delay++) begin
        reset_at_row_end(last, delay, (delay % 2 == 1) ? 20 : 0);
        last++;
      end

      // Between rows: the sequencer has taken the start and drains a
      // pass-through read before its first row. A reset then leaves the
      // boundary where it was, and a restart converts the row.
      knobs[0].read_latency_min = 700;
      knobs[0].read_latency_max = 700;
      a = random_unpaired_line(0, ROWS);
      request(a, 1'b0, 0, 50);
      while (!reqs[50].active || reqs[50].commands == 0) next_cycle();
      cycles(knobs[0].perform_max + 2);
      knobs[0].read_latency_min = 6;
      knobs[0].read_latency_max = 14;
      conversion_start(CONV_R, 0, last);
      reg_expect(R_CONV_STATUS, 32'h1, 32'h1, "CONV_STATUS.BUSY while the sequencer drains");
      for (int i = 0; i < 60; i++) request(fresh_pair_line(1), i % 4 == 0, cycle + 3 * i);
      cycles(150);

      // The drain holds the row back, so the reset falls before its first read
      if (conv_row_first[0].exists(last)) begin
        fail($sformatf("row %0d started while a pass-through read of its subchannel was outstanding", last));
        wait_done(40000, "conversion that did not wait", data);
      end else begin
        core_reset_pulse(20, 1'b0);
        restore_reset_lines();
        conversion_entries(CONV_R, MAP_CONVERTING, last, "after a reset between rows");
        reg_expect(R_CONV_STATUS, 32'h0, 32'hFFFF_FFFF, "CONV_STATUS after the core reset");
        reg_expect(R_CONV_LAST, 32'h0, 32'hFFFF_FFFF, "CONV_LAST after the core reset");
        conversion_start(CONV_R, 1, last);
        wait_done(40000, "conversion resumed after the core reset", data);
      end
      conversion_entries(CONV_R, MAP_CONVERTING, last + 1, "after the resumed conversion");
      conversion_running = 1'b0;
      audit_rows(CONV_R, 100, last);
      for (int i = 0; i < 20; i++) request(pair_line(CONV_R, i % 2, 100 + i % 8, i), i % 5 == 0);
      drain();

      // In the middle of an AHB write of a map entry
      for (int delay = 0; delay < 14; delay++) reset_in_map_write(delay, (delay % 3 == 2) ? 15 : 0);

      // A fabric reset, then later a core reset: the map stays valid, no walk
      next_hcycle();
      fabric_reset_req = 1'b1;
      hcycles(8);
      fabric_reset_req = 1'b0;
      cycles(100);
      core_reset_pulse(30, 1'b0);
      reg_expect(R_STATUS, 32'h0, STATUS_WALK, "STATUS.WALK_BUSY after a fabric and then a core reset");
      reg_expect(R_CTRL, CTRL_MAP_VALID, 32'hFFFF_FFFF, "CTRL after a fabric and then a core reset");
      foreach (pairs[i]) begin
        map_kept(pairs[i].sub, region_of(pairs[i].bank0, pairs[i].group), "pair entry after a fabric and a core reset");
        map_kept(pairs[i].sub, region_of(pairs[i].bank1, pairs[i].group), "pair entry after a fabric and a core reset");
      end
      map_kept(0, region0, "converting entry after a fabric and then a core reset");
      for (int i = 0; i < 60; i++) request(fresh_pair_line(i % 2), i % 4 == 0);
      for (int i = 0; i < 6; i++) request(pair_line(CONV_R, i % 2, 100 + i, 3 * i), 1'b0);
      drain();

      // A soft error on the pending bit of an UNPAIRED entry (C2)
      soft_error_pending();

      // Paired writes and register accesses cut by a core reset
      paired_writes_cut();
      many_pairs_held();
      second_reset_in_rewrite();
      crossing_cut_by_reset();

      // A core reset at the end of a fabric reset, which clears the map
      overlapping_resets_held();
      end_run();
    endtask

    // =========================================================================
    // Soft error on a pending bit, then a core reset
    // =========================================================================

    // The run's fault plusargs name a map macro, the word and the bit, and
    // the time from which that bit reads as 1
    task soft_error_fault(output int sub, output int region, output real from_ns);
      string text;
      int    bit_index;
      sub     = -1;
      region  = -1;
      from_ns = 0.0;
      if (!$value$plusargs("sram_fault=%s", text) || !$value$plusargs("sram_fault_word=%d", region) ||
          !$value$plusargs("sram_fault_bit=%d", bit_index) || !$value$plusargs("sram_fault_from_ns=%f", from_ns)) begin
        fail("the soft-error case needs +sram_fault, +sram_fault_word, +sram_fault_bit and +sram_fault_from_ns");
        return;
      end
      case (fault_bit(text))
        10:      sub = 0;
        11:      sub = 1;
        default: fail($sformatf("soft error in %s, which is not a map macro", text));
      endcase
      if (bit_index != 28) fail($sformatf("soft error on bit %0d, want the pending bit 28", bit_index));
      if (region < 0 || region > 255) fail($sformatf("soft error in word %0d of a 256-word map", region));
    endtask

    // Scan after a core reset over the refused entry: ERROR, the region in
    // the log, both entries as they were, and no write to the lines that a
    // recovery of the entry would write
    task soft_error_reset(int sub, int region, int buddy_region, addr_t lines [$], burst_t earlier [$],
                          string what);
      longint reset_at;
      reset_at = cycle;
      core_reset_pulse(20, 1'b0);
      reg_expect(R_CONV_STATUS, 32'h4, 32'hFFFF_FFFF, {what, ": CONV_STATUS after the scan"});
      reg_expect(R_STATUS, 32'h0, STATUS_WALK | STATUS_CONV, {what, ": STATUS after the scan"});
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0003, 32'hFFFF_FFFF, {what, ": ERR_LOG_INFO"});
      reg_expect(R_ERR_LOG_ADDR, {2'b00, 1'(sub), 8'(region), 21'h0}, 32'hFFFF_FFFF, {what, ": ERR_LOG_ADDR"});
      map_kept(sub, region, {what, ": the refused entry"});
      map_kept(sub, buddy_region, {what, ": the entry of its buddy"});
      foreach (lines[i]) begin
        if (command_at.exists(lines[i]) && command_at[lines[i]] >= reset_at) begin
          fail($sformatf("%s: command to %h after the core reset", what, lines[i]));
        end
        if (vls_dram::get(lines[i]) != earlier[i]) begin
          fail($sformatf("%s: line %h changed over the core reset", what, lines[i]));
        end
      end
    endtask

    // The entry names a buddy whose CONVERTING entry names it back at the
    // same boundary and window. The scan must refuse it for its parity and
    // state, then for its parity alone (a CONVERTING entry of an idle pair),
    // and then for its state alone.
    task soft_error_pending();
      int     sub;
      int     region;
      int     bank;
      int     group;
      int     buddy;
      int     buddy_region;
      real    from_ns;
      entry_t stored;
      addr_t  lines [$];
      burst_t earlier [$];

      soft_error_fault(sub, region, from_ns);
      if (sub < 0 || region < 0) return;
      if ($realtime >= from_ns) begin
        fail($sformatf("the soft error began at %0.0f ns, before its case at %0.0f ns", from_ns, $realtime));
        return;
      end
      note($sformatf("soft error on bit 28 of word %0d of map %s from %0.0f ns, case begins at %0.0f ns", region,
                     either(sub == 1, "B", "A"), from_ns, $realtime));
      bank         = region / 8;
      group        = region % 8;
      buddy        = (bank + 9) % 32;
      buddy_region = region_of(buddy, group);
      if (map_copy[sub][region] != '0 || map_copy[sub][buddy_region] != '0) begin
        fail($sformatf("soft error in region %0d, whose pair the run already uses", region));
        return;
      end
      stored = make_entry(MAP_UNPAIRED, 5'(buddy), 4'd3, 14'd0);
      map_write(sub, region, stored);
      map_write(sub, buddy_region, make_entry(MAP_CONVERTING, 5'(bank), 4'd3, 14'd0));

      // A recovery would write window 0 of row 0 in both regions
      for (int column = 0; column < COLUMNS; column++) begin
        lines.push_back(make_addr(1'(sub), 5'(bank), 3'(group), 14'd0, 7'(column)));
        lines.push_back(make_addr(1'(sub), 5'(buddy), 3'(group), 14'd0, 7'(column)));
      end
      foreach (lines[i]) earlier.push_back(vls_dram::get(lines[i]));

      // One bit flipped, so the parity is bad, and a read of the region gets MAP_ERROR
      while ($realtime < from_ns) next_cycle();
      map_copy[sub][region] = stored | (32'h1 << 28);
      map_kept(sub, region, "entry with its pending bit flipped");
      soft_error_reset(sub, region, buddy_region, lines, earlier, "pending bit flipped in an UNPAIRED entry");
      request(lines[6], 1'b0);
      request(lines[7], 1'b0);
      drain();

      map_write(sub, region, make_entry(MAP_CONVERTING, 5'(buddy), 4'd3, 14'd0));
      map_copy[sub][region] = map_copy[sub][region] | (32'h1 << 28);
      map_kept(sub, region, "CONVERTING entry with its pending bit flipped");
      soft_error_reset(sub, region, buddy_region, lines, earlier, "pending bit flipped in a CONVERTING entry");

      // Written with bad parity first, so that the flip leaves it good
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_PARITY_INV);
      parity_invert = 1'b1;
      map_write(sub, region, stored);
      parity_invert = 1'b0;
      reg_write(R_CTRL, CTRL_MAP_VALID);
      map_copy[sub][region] = map_copy[sub][region] | (32'h1 << 28);
      map_kept(sub, region, "entry with its pending and parity bits flipped");
      soft_error_reset(sub, region, buddy_region, lines, earlier, "pending and parity bits flipped in an UNPAIRED entry");

      // Every line of row 0 in both regions reads back unchanged
      foreach (lines[i]) request(lines[i], 1'b0);
      drain();
      foreach (lines[i]) vls_scoreboard::audit_line(lines[i], 1'b0, '0);
      map_write(sub, buddy_region, '0);
    endtask

    // =========================================================================
    // Paired writes cut by a core reset
    // =========================================================================

    function string cut_text(int variant);
      case (variant)
        CUT_NONE_SENT:   return "before either write command left";
        CUT_IN_RESET:    return "half 0's command leaving as the reset falls";
        CUT_FIRST_HELD:  return "between the commands, half 0 dropped";
        CUT_FIRST_KEPT:  return "between the commands, half 0 kept over the reset";
        CUT_SECOND_HELD: return "between the commands, half 0 performed";
        CUT_HALF0_DONE:  return "between the performances, half 0 performed, half 1 dropped";
        CUT_HALF1_DONE:  return "between the performances, half 1 performed, half 0 dropped";
        CUT_BOTH_HELD:   return "both commands sent, both dropped";
        default:         return "after both performances, before wdone";
      endcase
    endfunction

    // A paired write of one half, queued at the front end
    function held_write_t held_write(pair_t p, int row, int column, int half);
      held_write_t w;
      w.p         = p;
      w.row       = row;
      w.column    = column;
      w.half      = half;
      w.old_line  = golden_get(pair_line(p, half, row, column));
      w.old_other = golden_get(pair_line(p, 1 - half, row, column));
      request(pair_line(p, half, row, column), 1'b1);
      w.written   = fe_queue[fe_queue.size() - 1].data;
      w.since     = cycle;
      return w;
    endfunction

    // Events of a kind at one half of the pair, or at either half, from one
    // cycle up to another
    function int held_events(held_write_t w, int kind, int half, longint since, longint ending);
      int    count;
      addr_t a;
      count = 0;
      for (int i = first_event(w.p.sub, since); i < pair_log[w.p.sub].size(); i++) begin
        if (pair_log[w.p.sub][i].cycle >= ending) break;
        a = pair_log[w.p.sub][i].addr;
        if (pair_log[w.p.sub][i].kind != kind) continue;
        if ((half != 1 && a == pair_line(w.p, 0, w.row, w.column)) ||
            (half != 0 && a == pair_line(w.p, 1, w.row, w.column))) count++;
      end
      return count;
    endfunction

    task held_wait(input held_write_t w, input int kind, input int count, input string what, output bit reached);
      longint start;
      start   = cycle;
      reached = 1'b0;
      while (held_events(w, kind, -1, w.since, cycle + 1) < count) begin
        if (cycle - start > 4000) begin
          fail($sformatf("%s: the pair never showed %0d events of kind %0d at the ports", what, count, kind));
          return;
        end
        next_cycle();
      end
      reached = 1'b1;
    endtask

    // The pair in the DRAM once the block has settled after the last release.
    // Both lines must decode clean and the other line keep its value. The
    // written line holds its new value once a write command of the pair has
    // left the block, and its old or new value otherwise (section 4.3 of
    // Tickseed-VLS Interface and Registers).
    function bit held_outcome(held_write_t w, longint released, string what);
      pair_result_t stored;
      line_t        mine;
      line_t        other;
      int           sent;
      stored = stored_decode(w.p, w.row, w.column);
      mine   = (w.half == 0) ? stored.line0 : stored.line1;
      other  = (w.half == 0) ? stored.line1 : stored.line0;
      sent   = held_events(w, EV_WRITE_CMD, -1, w.since, released);
      if (stored.status != ST_OK) begin
        fail($sformatf("%s: the pair of %h in the DRAM decodes with status %0d", what,
                       pair_line(w.p, w.half, w.row, w.column), stored.status));
      end else if (other != w.old_other) begin
        fail($sformatf("%s: the other line of %h changed", what, pair_line(w.p, w.half, w.row, w.column)));
      end else if (mine != w.written && (sent > 0 || mine != w.old_line)) begin
        fail($sformatf("%s: %h holds %s data after %0d write commands of its pair had left", what,
                       pair_line(w.p, w.half, w.row, w.column), either(mine == w.old_line, "its old", "neither old nor new"),
                       sent));
      end
      if (stored.status == ST_OK && mine == w.written) begin
        golden[pair_line(w.p, w.half, w.row, w.column)]    = w.written;
        committed[pair_line(w.p, w.half, w.row, w.column)] = w.written;
      end
      return mine == w.written;
    endfunction

    // Lines of held writes keep what the block left in the DRAM, and the
    // other lines cut by the reset are put back
    function void reset_lines_settle(held_write_t held [$]);
      addr_t kept [$];
      bit    checked;
      foreach (reset_lines[i]) begin
        checked = 1'b0;
        foreach (held[j]) checked |= reset_lines[i] == pair_line(held[j].p, held[j].half, held[j].row, held[j].column);
        if (!checked) kept.push_back(reset_lines[i]);
      end
      reset_lines = kept;
      restore_reset_lines();
    endfunction

    // Both lines of each pair through the front end, the written one last
    task held_read_back(held_write_t held [$]);
      foreach (held[i]) begin
        request(pair_line(held[i].p, 1 - held[i].half, held[i].row, held[i].column), 1'b0);
        request(pair_line(held[i].p, held[i].half, held[i].row, held[i].column), 1'b0);
      end
      drain();
    endtask

    // The front end writes line X (half 0) and a core reset of ten cycles
    // falls at one step of the write-out. Credits are withheld so that no
    // write command, or only the first, can leave. The scheduler performs,
    // drops or keeps each command as section 5 of Tickseed-VLS Interface and
    // Registers allows.
    task paired_write_cut(pair_t p, int row, int column, int variant);
      held_write_t w;
      held_write_t held [$];
      longint      reset_at;
      int          commands_before;
      int          commands_in;
      int          performed [2];
      int          want_commands;
      int          want_performed [2];
      bit          reached;
      bit          written;
      string       what;

      what = $sformatf("paired write of %h cut by a core reset (device %0d, %s)", pair_line(p, 0, row, column),
                       p.device, cut_text(variant));
      want_commands  = 2;
      want_performed = '{0, 0};
      case (variant)
        CUT_NONE_SENT, CUT_IN_RESET:     want_commands = 0;
        CUT_FIRST_HELD, CUT_FIRST_KEPT:  want_commands = 1;
        CUT_SECOND_HELD:                 begin want_commands = 1; want_performed = '{1, 0}; end
        CUT_HALF0_DONE:                  want_performed = '{1, 0};
        CUT_HALF1_DONE:                  want_performed = '{0, 1};
        CUT_BOTH_DONE:                   want_performed = '{1, 1};
        default:                         ;
      endcase
      pair_log[p.sub].delete();

      // The scheduler returns no credit, so pass-through reads and the pair's
      // two reads leave the block one credit, or none
      if (want_commands < 2) begin
        knobs[p.sub].credit_gap_pct = 100;
        knobs[p.sub].credit_gap_max = 1;
        for (int i = 0; i < 14 - want_commands; i++) request(random_unpaired_line(p.sub, ROWS), 1'b0);
        while (fe_queue.size() > 0 || fe_busy || active_count() > 0) next_cycle();
      end

      // Writes that are to wait at the scheduler past the reset
      knobs[p.sub].perform_min = 1;
      knobs[p.sub].perform_max = 1;
      case (variant)
        CUT_FIRST_HELD, CUT_FIRST_KEPT, CUT_HALF1_DONE: knobs[p.sub].write_delay = '{2000, 0};
        CUT_SECOND_HELD, CUT_HALF0_DONE:                knobs[p.sub].write_delay = '{0, 2000};
        CUT_BOTH_HELD:                                  knobs[p.sub].write_delay = '{2000, 2000};
        default:                                        knobs[p.sub].write_delay = '{0, 0};
      endcase
      if (variant == CUT_BOTH_DONE) begin
        knobs[p.sub].wdone_min = 2000;
        knobs[p.sub].wdone_max = 2000;
      end
      knobs[p.sub].reset_keep = (variant == CUT_FIRST_KEPT) ? KEEP_HALF0 : KEEP_NONE;
      pair_log_on = 1'b1;
      w = held_write(p, row, column, 0);
      held.push_back(w);

      // The step of the write-out at which the reset falls
      case (variant)
        CUT_NONE_SENT, CUT_IN_RESET: begin
          held_wait(w, EV_READ_BACK, 2, what, reached);
          cycles(40);
        end
        CUT_FIRST_HELD, CUT_FIRST_KEPT: begin
          held_wait(w, EV_BEATS, 1, what, reached);
          cycles(10);
        end
        CUT_SECOND_HELD: begin
          held_wait(w, EV_PERFORMED, 1, what, reached);
          cycles(40);
        end
        CUT_HALF0_DONE, CUT_HALF1_DONE: begin
          held_wait(w, EV_PERFORMED, 1, what, reached);
          if (reached) held_wait(w, EV_BEATS, 2, what, reached);
        end
        CUT_BOTH_HELD: begin
          held_wait(w, EV_BEATS, 2, what, reached);
          cycles(4);
        end
        default: begin
          held_wait(w, EV_PERFORMED, 2, what, reached);
          cycles(2);
        end
      endcase
      if (!reached) abort();

      // One credit in the cycle before rst_n falls, so that the first write
      // command leaves at the edges that the reset still lets through
      if (variant == CUT_IN_RESET) begin
        knobs[p.sub].credit_gap_pct = 0;
        next_cycle();
        knobs[p.sub].credit_gap_pct = 100;
      end

      // Core reset of ten cycles
      core_reset_assert();
      reset_at = cycle - 1;
      knobs[p.sub].write_delay    = '{0, 0};
      knobs[p.sub].credit_gap_pct = 0;
      knobs[p.sub].credit_gap_max = 0;
      knobs[p.sub].perform_min    = 1;
      knobs[p.sub].perform_max    = 6;
      knobs[p.sub].wdone_min      = 3;
      knobs[p.sub].wdone_max      = 9;
      cycles(10);

      // The scheduler settles what it holds at the fourth edge of the reset,
      // so the choice to keep half 0 stays until then
      knobs[p.sub].reset_keep     = KEEP_NONE;
      core_reset_release();

      // What the ports showed before the reset and in it
      commands_before = held_events(w, EV_WRITE_CMD, -1, w.since, reset_at);
      commands_in     = held_events(w, EV_WRITE_CMD, -1, reset_at, core_released);
      for (int h = 0; h < 2; h++) performed[h] = held_events(w, EV_PERFORMED, h, w.since, reset_at);
      if (commands_before != want_commands || performed[0] != want_performed[0] || performed[1] != want_performed[1]) begin
        fail($sformatf("%s: %0d write commands and performances %0d and %0d before the reset, want %0d, %0d and %0d",
                       what, commands_before, performed[0], performed[1], want_commands, want_performed[0],
                       want_performed[1]));
      end
      if (variant == CUT_IN_RESET && commands_in == 0) begin
        fail($sformatf("%s: no write command left in the reset", what));
      end
      ready_expect(what);
      pair_log_on = 1'b0;

      written = held_outcome(w, core_released, what);
      note($sformatf("%s: %0d write commands in the reset, %0d writes sent again, X holds its %s data", what,
                     commands_in, resent_writes(), either(written, "new", "old")));
      if (commands_in > 0) begin
        for (int i = first_event(p.sub, reset_at); i < pair_log[p.sub].size(); i++) begin
          if (pair_log[p.sub][i].kind != EV_WRITE_CMD) continue;
          note($sformatf("%s: write command of %h at edge %0d of the reset", what, pair_log[p.sub][i].addr,
                         pair_log[p.sub][i].cycle - reset_at - 1));
          break;
        end
      end
      reset_lines_settle(held);
      held_read_back(held);
    endtask

    // Two regions of a group that no line of the run has touched yet, so
    // that the DRAM holds every line of them in the paired layout
    function pair_t untouched_pair(int sub, int device);
      bit    used [256];
      pair_t p;
      foreach (used[r]) used[r] = map_copy[sub][r] != '0 || first_paired_row[sub][r] != 0;
      foreach (dram[a]) if (a[29] == 1'(sub)) used[addr_region(a)] = 1'b1;
      foreach (golden[a]) if (a[29] == 1'(sub)) used[addr_region(a)] = 1'b1;
      for (int group = 7; group >= 0; group--) begin
        for (int bank0 = 0; bank0 < 31; bank0++) begin
          for (int bank1 = 31; bank1 > bank0; bank1--) begin
            if (!used[region_of(bank0, group)] && !used[region_of(bank1, group)]) begin
              p = '{sub: sub, bank0: bank0, bank1: bank1, group: group, device: device};
              return p;
            end
          end
        end
      end
      fail($sformatf("no untouched pair of regions left in subchannel %0d", sub));
      return '{sub: sub, bank0: 0, bank1: 1, group: 0, device: device};
    endfunction

    task paired_writes_cut();
      pair_t cut [3];
      for (int i = 0; i < 3; i++) begin
        cut[i] = untouched_pair(i % 2, 1 + 3 * i);
        program_pair(cut[i], MAP_PAIRED, 0);
      end
      foreach (cut[i]) begin
        for (int variant = 0; variant < CUT_VARIANTS; variant++) begin
          paired_write_cut(cut[i], 600 + variant, 17 * variant + 5, variant);
        end
      end
    endtask

    // =========================================================================
    // Held pairs over one or two core resets
    // =========================================================================

    // Paired writes to a number of pairs in one row, alternating the written
    // half. wdone is withheld so that no entry retires, and half 1 waits at
    // the scheduler for a while, so that the reset finds some pairs with only
    // half 0 performed. The reset falls once every pair has sent its half 0
    // command, which puts every entry past its encode pass.
    task hold_writes(input pair_t p, input int row, input int count, input string what,
                     output held_write_t held [$]);
      longint start;
      int     sent;
      int     next;
      held.delete();
      pair_log[p.sub].delete();
      pair_log_on = 1'b1;
      knobs[p.sub].perform_min = 1;
      knobs[p.sub].perform_max = 1;
      knobs[p.sub].wdone_min   = 3000;
      knobs[p.sub].wdone_max   = 3000;
      knobs[p.sub].write_delay = '{0, 60};
      for (int i = 0; i < count; i++) held.push_back(held_write(p, row, 4 * i + 1, i % 2));
      start = cycle;
      sent  = 0;
      next  = 0;
      do begin
        next_cycle();
        while (next < pair_log[p.sub].size()) begin
          if (pair_log[p.sub][next].kind == EV_WRITE_CMD && !pair_log[p.sub][next].tag[0]) sent++;
          next++;
        end
        if (cycle - start > 8000) begin
          fail($sformatf("%s: only %0d of %0d pairs sent a write command", what, sent, count));
          abort();
        end
      end while (sent < count);
      core_reset_assert();
      knobs[p.sub].perform_max = 6;
      knobs[p.sub].wdone_min   = 3;
      knobs[p.sub].wdone_max   = 9;
      knobs[p.sub].write_delay = '{0, 0};
    endtask

    // Pairs whose half 1 the reset found not yet performed
    function int torn_at(held_write_t held [$], longint reset_at);
      int count;
      count = 0;
      foreach (held[i]) count += (held_events(held[i], EV_PERFORMED, 1, held[i].since, reset_at) == 0);
      return count;
    endfunction

    // Every pair is written again after the release, each half once, before
    // fe_req_ready rises. A pair whose earlier rewrite had both wdone before
    // the last reset was freed by them and is not written again.
    task rewrites_expect(held_write_t held [$], longint rewrites_from, string what);
      int count;
      int want;
      int total;
      total = 0;
      foreach (held[i]) begin
        want = 1;
        for (int h = 0; h < 2; h++) begin
          if (held_events(held[i], EV_WDONE, h, rewrites_from, core_released) > 0) want = 0;
        end
        total += 2 * want;
        for (int h = 0; h < 2; h++) begin
          count = held_events(held[i], EV_WRITE_CMD, h, core_released, fe_ready_rose + 1);
          if (count != want) begin
            fail($sformatf("%s: half %0d of the pair of %h written %0d times after the release, want %0d", what, h,
                           pair_line(held[i].p, held[i].half, held[i].row, held[i].column), count, want));
          end
        end
      end
      if (resent_writes() != total) begin
        fail($sformatf("%s: %0d writes sent again after the release, want %0d", what, resent_writes(), total));
      end
    endtask

    task held_outcomes(held_write_t held [$], string what);
      int written;
      written = 0;
      foreach (held[i]) written += held_outcome(held[i], core_released, what);
      note($sformatf("%s: %0d of %0d written lines hold their new data", what, written, held.size()));
      reset_lines_settle(held);
      held_read_back(held);
    endtask

    // Every entry of one subchannel holds a paired write at the reset (U4).
    // After the scan the 32 pairs are written again, and fe_req_ready must
    // stay low until the last of their 64 wdone.
    task many_pairs_held();
      pair_t       p;
      held_write_t held [$];
      longint      reset_at;
      string       what;
      p    = untouched_pair(1, 2);
      what = "32 paired writes held by one core reset";
      program_pair(p, MAP_PAIRED, 0);
      hold_writes(p, 700, 32, what, held);
      reset_at = cycle - 1;
      cycles(10);
      core_reset_release();
      ready_expect(what);
      pair_log_on = 1'b0;
      rewrites_expect(held, core_released, what);
      note($sformatf("%s, %0d with half 1 not performed: fe_req_ready rose at edge %0d, %0d cycles after the last of %0d wdone",
                     what, torn_at(held, reset_at), ready_edge(), fe_ready_rose - resent_last_wdone(),
                     resent_writes()));
      held_outcomes(held, what);
    endtask

    // A second core reset while the pairs held by the first are written
    // again (U2). Most of them still wait for the encode pass, and each must
    // be held again and written after the second release.
    task second_reset_in_rewrite();
      pair_t       p;
      held_write_t held [$];
      longint      reset_at;
      longint      second_at;
      longint      first_release;
      int          waiting;
      string       what;
      p = untouched_pair(0, 5);
      program_pair(p, MAP_PAIRED, 0);
      for (int variant = 0; variant < 3; variant++) begin
        case (variant)
          0:       what = "second core reset just after the scan";
          1:       what = "second core reset at the first rewrite command";
          default: what = "second core reset at the fifth rewrite command";
        endcase
        hold_writes(p, 710 + variant, 12, what, held);
        reset_at = cycle - 1;
        cycles(10);
        core_reset_release();
        first_release = core_released;

        // The second reset, shortly after the scan has ended
        case (variant)
          0:       until_cycle(core_released + 1 + WALK_CYCLES + 4);
          1:       while (resent_writes() < 1 && cycle - core_released < 2000) next_cycle();
          default: while (resent_writes() < 5 && cycle - core_released < 2000) next_cycle();
        endcase
        if (fe_ready_rose >= 0) begin
          fail($sformatf("%s: fe_req_ready rose at edge %0d, before the held pairs were written again", what,
                         ready_edge()));
        end
        waiting = 0;
        foreach (held[i]) waiting += (held_events(held[i], EV_WRITE_CMD, -1, first_release, cycle + 1) == 0);
        second_at = cycle;
        core_reset_assert();
        cycles(10);
        core_reset_release();
        ready_expect(what);
        pair_log_on = 1'b0;
        rewrites_expect(held, first_release, what);
        note($sformatf("%s (edge %0d): %0d of 12 pairs not yet written again, %0d with half 1 not performed at the first reset, %0d writes sent again after the second",
                       what, second_at - first_release - 1, waiting, torn_at(held, reset_at), resent_writes()));
        held_outcomes(held, what);
      end
    endtask

    // =========================================================================
    // Overlapping resets with a paired write held
    // =========================================================================

    // A core reset that begins in the last cycles of a fabric reset, while a
    // paired write has half 0 performed and half 1 waiting at the scheduler
    // (U3). The resets overlap, so map_valid is cleared and the walk follows.
    // Every entry must read UNPAIRED, nothing may be written again, and
    // fe_req_ready rises as after any walk. The pair may be left torn, which
    // is a known limit, so its decode is only reported.
    task overlap_with_held_write(pair_t p, int row, int lead, entry_t saved [2][256], int fault_sub,
                                 int fault_region);
      held_write_t  w;
      held_write_t  held [$];
      pair_result_t stored;
      line_t        mine;
      bit           reached;
      string        what;

      what = $sformatf("core reset %0d cycles before the end of a fabric reset, with a paired write held", lead);
      program_pair(p, MAP_PAIRED, 0);
      map_valid_on();
      pair_log[p.sub].delete();
      pair_log_on = 1'b1;
      knobs[p.sub].perform_min = 1;
      knobs[p.sub].perform_max = 1;
      knobs[p.sub].write_delay = '{0, 2000};
      w = held_write(p, row, 3, 0);
      held.push_back(w);
      held_wait(w, EV_PERFORMED, 1, what, reached);
      if (reached) held_wait(w, EV_BEATS, 2, what, reached);
      if (!reached) abort();

      // The resets overlap at the pins for lead cycles of clk and part of a
      // cycle of hclk
      next_hcycle();
      fabric_reset_req = 1'b1;
      hcycles(6);
      core_reset_assert();
      cycles(lead);
      fabric_reset_req = 1'b0;
      knobs[p.sub].write_delay = '{0, 0};
      knobs[p.sub].perform_max = 6;
      cycles(10);
      core_reset_release();
      ready_expect(what);
      pair_log_on = 1'b0;
      if (resent_writes() != 0) fail($sformatf("%s: %0d writes sent again after the walk", what, resent_writes()));

      // Walked to UNPAIRED, the stuck map bit of the soft-error case aside
      reg_expect(R_CTRL, 32'h0, CTRL_MAP_VALID, {what, ": CTRL.MAP_VALID after the resets"});
      map_expect(p.sub, region_of(p.bank0, p.group), '0, {what, ": entry of the written line"});
      map_expect(p.sub, region_of(p.bank1, p.group), '0, {what, ": entry of the other line"});
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 256; r++) begin
          if (saved[s][r] != '0 && !(s == fault_sub && r == fault_region)) map_expect(s, r, '0, {what, ": map entry"});
          map_copy[s][r] = '0;
        end
      end
      if (fault_sub >= 0) map_read(fault_sub, fault_region, map_copy[fault_sub][fault_region]);

      stored = stored_decode(p, row, 3);
      mine   = stored.line0;
      note($sformatf("%s: fe_req_ready rose at edge %0d, the pair decodes with status %0d, X %s", what, ready_edge(),
                     stored.status, either(mine == w.written, "new", either(mine == w.old_line, "old", "neither"))));

      // The pair is put back as it was before the write, and is programmed
      // again with the rest of the map at the end
      reset_lines_settle(held);
      vls_dram::put_pair(pair_line(p, 0, row, 3), 5'(p.bank1), w.old_line, w.old_other);
    endtask

    task overlapping_resets_held();
      entry_t saved [2][256];
      pair_t  trial [$];
      int     fault_sub;
      int     fault_region;
      real    from_ns;
      soft_error_fault(fault_sub, fault_region, from_ns);
      saved = map_copy;
      for (int lead = 0; lead < 4; lead++) begin
        trial.push_back(untouched_pair(lead % 2, 2 * lead + 1));
        overlap_with_held_write(trial[lead], 720, lead, saved, fault_sub, fault_region);
      end

      // The map as it was, and the pairs of the cases
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 256; r++) begin
          if (saved[s][r] != '0 && !(s == fault_sub && r == fault_region)) map_write(s, r, saved[s][r]);
        end
      end
      foreach (trial[i]) program_pair(trial[i], MAP_PAIRED, 0);
      map_valid_on();
      foreach (trial[i]) request(pair_line(trial[i], 0, 720, 3), 1'b0);
      drain();
    endtask

    // =========================================================================
    // Register accesses cut by a core reset
    // =========================================================================

    int crossing_okay  = 0;
    int crossing_error = 0;

    // Returns at the edge of hclk that takes the address phase of the access
    // just queued
    task address_phase();
      while (ahb_phase != 1) next_cycle();
      next_hcycle();
    endtask

    // A read ends with ERROR, or OKAY with the register's value
    task read_cut(logic [31:0] addr, logic [31:0] want, int delay, string what);
      int id;
      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: addr, write: 1'b0, wdata: 32'h0, size: 3'd2});
      address_phase();
      cycles(delay);
      core_reset_pulse(8, 1'b0, 1'b0);
      while (!ahb_done.exists(id)) next_hcycle();
      if (ahb_dropped[id]) begin
        fail($sformatf("%s: read of %h with a core reset %0d cycles after its address phase was dropped", what,
                       addr, delay));
      end else if (ahb_error[id]) begin
        crossing_error++;
      end else begin
        crossing_okay++;
        if (ahb_rdata[id] !== want) begin
          fail($sformatf("%s: read of %h with a core reset %0d cycles after its address phase ended OKAY with %h, want %h or ERROR",
                         what, addr, delay, ahb_rdata[id], want));
        end
      end
      ahb_done.delete(id);
      ahb_rdata.delete(id);
      ahb_error.delete(id);
      ahb_dropped.delete(id);
    endtask

    // A MAP_DATA write to an entry of the pair under conversion is dropped
    // and must end with ERROR, also when a core reset follows its
    // acknowledge. A pass-through read held at the scheduler keeps the
    // sequencer draining, so CONV_STATUS.BUSY stays 1 without a row.
    task dropped_write_cut(int delay);
      int          id;
      int          region;
      logic [31:0] data;
      string       what;
      what   = $sformatf("MAP_DATA write dropped while BUSY, with a core reset %0d cycles after its address phase",
                         delay);
      region = region_of(CONV_R.bank0, CONV_R.group);
      knobs[0].hold_all = 1'b1;
      request(random_unpaired_line(0, ROWS), 1'b0, 0, 50);
      while (!reqs[50].active || reqs[50].commands == 0) next_cycle();
      conversion_start(CONV_R, 0, int'(entry_boundary(map_copy[0][region])));
      reg_write(R_MAP_INDEX, {23'h0, 1'b0, 8'(region)});

      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: R_MAP_DATA, write: 1'b1, wdata: 32'h0, size: 3'd2});
      address_phase();
      cycles(delay);
      core_reset_pulse(8, 1'b0, 1'b0);
      knobs[0].hold_all = 1'b0;
      while (!ahb_done.exists(id)) next_hcycle();
      if (!ahb_error[id]) fail($sformatf("%s: ended OKAY", what));
      ahb_done.delete(id);
      ahb_rdata.delete(id);
      ahb_error.delete(id);
      ahb_dropped.delete(id);
      poll(R_STATUS, STATUS_WALK, 32'h0, 2000, {what, ": the scan after the reset"}, data);
      map_kept(0, region, what);
    endtask

    // Reads of CTRL and of a map entry, and a dropped MAP_DATA write, with the
    // reset swept over the crossing. The fabric clock moves by a third of a
    // core cycle between the sweeps of the reads.
    task crossing_cut_by_reset();
      int          region;
      logic [31:0] data;
      string       what;
      region = region_of(PAIR_A0.bank1, PAIR_A0.group);
      reg_expect(R_CTRL, CTRL_MAP_VALID, 32'hFFFF_FFFF, "CTRL before the reads cut by a core reset");
      for (int phase = 0; phase < 3; phase++) begin
        hclk_shift_ps = (phase == 0) ? 0 : 303;
        hcycles(2);
        what = $sformatf("fabric clock moved by %0d ps", 303 * phase);
        for (int delay = 0; delay <= 43; delay++) begin
          read_cut(R_CTRL, CTRL_MAP_VALID, delay, what);
          reg_write(R_MAP_INDEX, {23'h0, 1'b0, 8'(region)});
          poll(R_STATUS, STATUS_WALK, 32'h0, 2000, {what, ": the scan after the reset"}, data);
          read_cut(R_MAP_DATA, map_copy[0][region], delay, what);
        end
      end
      note($sformatf("reads cut by a core reset: %0d OKAY, %0d ERROR", crossing_okay, crossing_error));
      poll(R_STATUS, STATUS_WALK, 32'h0, 2000, "the scan after the last read cut by a core reset", data);
      for (int delay = 0; delay <= 43; delay++) dropped_write_cut(delay);
      reg_expect(R_CTRL, CTRL_MAP_VALID, 32'hFFFF_FFFF, "CTRL after the accesses cut by a core reset");
      map_kept(0, region, "map entry after the accesses cut by a core reset");
    endtask

    // =========================================================================
    // fabric_reset: hresetn alone in mid-traffic and during an access
    // =========================================================================

    // An access in flight is dropped by the fabric reset. The next access
    // starts either while hresetn is still asserted, with the master kept out
    // of the reset, or in the first cycle after its release. Either way it
    // waits while hreadyout is low and must then complete.
    task fabric_reset_during(logic [31:0] addr, bit write, bit started_in_reset, output longint answered);
      int     id;
      longint prior;
      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: addr, write: write, wdata: 32'h2, size: 3'd2});
      while (ahb_phase != 2) next_hcycle();
      hcycles(2);
      if (ahb_done.exists(id)) fail($sformatf("access at %h ended within two cycles of its data phase", addr));
      fabric_reset_req = 1'b1;
      prior = fe_responses;
      while (!ahb_done.exists(id)) next_hcycle();
      if (!ahb_dropped[id]) begin
        fail($sformatf("access at %h in flight over the fabric reset was not dropped", addr));
      end
      hcycles(12);
      answered = fe_responses - prior;

      ahb_queue.push_back('{id: ahb_next_id++, addr: R_CTRL, write: 1'b0, wdata: 32'h0, size: 3'd2});
      if (started_in_reset) begin
        ahb_through_reset = 1'b1;
        while (ahb_phase != 1) next_hcycle();
        hcycles(3);
      end
      fabric_reset_req = 1'b0;
    endtask

    // A default slave owns the data phase while hresetn is asserted, so hready
    // is high when the master starts a transfer to the block in the cycle
    // after edge 0, the first edge that samples hresetn high. The address
    // phase is taken at edge 1, and the block's data phase must then wait
    // and end with the transfer's own result.
    task access_after_fabric_reset(input int length, input logic [31:0] addr, input bit write,
                                   input logic [31:0] wdata, inout logic [31:0] want);
      int          id;
      logic [31:0] data;
      string       what;
      what = $sformatf("%s of %h in the cycle after a fabric reset of %0d cycles", rw(write), addr, length);
      next_hcycle();
      fabric_reset_req = 1'b1;
      hcycles(length);
      fabric_reset_req = 1'b0;
      next_hcycle();

      id = ahb_next_id++;
      ahb_queue.push_back('{id: id, addr: addr, write: write, wdata: wdata, size: 3'd2});
      while (!ahb_done.exists(id)) next_hcycle();
      if (ahb_dropped[id]) begin
        fail($sformatf("%s: the transfer was dropped", what));
      end else if (ahb_error[id]) begin
        fail($sformatf("%s: ERROR response", what));
      end else if (!write && ahb_rdata[id] !== want) begin
        fail($sformatf("%s: OKAY with %h, want %h", what, ahb_rdata[id], want));
      end
      ahb_done.delete(id);
      ahb_rdata.delete(id);
      ahb_error.delete(id);
      ahb_dropped.delete(id);

      // The register's true value, so that a lost write fails only once
      if (write) begin
        reg_read(addr, data);
        if (data !== want) fail($sformatf("%s: reads back %h, want %h", what, data, want));
        want = data;
      end
    endtask

    task accesses_after_fabric_reset();
      logic [31:0] id_value;
      logic [31:0] last_row;
      id_value = ID_VALUE;
      last_row = 32'h0A5;
      reg_write(R_CONV_LAST, last_row);
      ahb_default_slave = 1'b1;
      for (int length = 4; length <= 10; length++) begin
        access_after_fabric_reset(length, R_ID, 1'b0, 32'h0, id_value);
        access_after_fabric_reset(length, R_CONV_LAST, 1'b0, 32'h0, last_row);
        last_row = 32'h2000 + 32'(length * 37);
        access_after_fabric_reset(length, R_CONV_LAST, 1'b1, last_row, last_row);
      end
      ahb_default_slave = 1'b0;
    endtask

    task test_fabric_reset();
      longint answered;

      bring_up();
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      map_valid_on();
      device_fault = 1'b1;
      reg_write(R_CONV_LAST, 32'h1234);
      reg_write(R_MAP_INDEX, 32'h1C3);

      for (int i = 0; i < 900; i++) begin
        request(mixed_line(i % 3 != 0, i % 2),
                i % 4 == 0, cycle + 2 * i);
      end
      cycles(300);

      // During a read of a core register, with the next access started in the reset
      fabric_reset_during(R_STATUS, 1'b0, 1'b1, answered);
      if (answered == 0) fail("no front-end response while the fabric was in reset");
      check_first_access(CTRL_MAP_VALID, "CTRL read started while hresetn was asserted");
      ahb_through_reset = 1'b0;
      reg_expect(R_CTRL, CTRL_MAP_VALID, 32'hFFFF_FFFF, "CTRL after the fabric reset");
      reg_expect(R_CONV_LAST, 32'h1234, 32'hFFFF_FFFF, "CONV_LAST kept over the fabric reset");
      reg_expect(R_MAP_INDEX, 32'h1C3, 32'hFFFF_FFFF, "MAP_INDEX kept over the fabric reset");
      reg_expect(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
      reg_expect(R_CORE_RESET, 32'h0, 32'hFFFF_FFFF, "CORE_RESET after the fabric reset");

      // During a write of a core register, with the next access in the first cycle after it
      cycles(200);
      fabric_reset_during(R_MAP_INDEX, 1'b1, 1'b0, answered);
      check_first_access(CTRL_MAP_VALID, "CTRL in the first cycle after the second fabric reset");
      reg_write(R_MAP_INDEX, {23'h0, 1'b0, 8'(region_of(PAIR_A0.bank1, PAIR_A0.group))});
      reg_expect(R_MAP_DATA, map_copy[0][region_of(PAIR_A0.bank1, PAIR_A0.group)], 32'hFFFF_FFFF,
                 "map entry after the fabric resets");
      drain();

      // Accesses taken at edge 1 on a bus with a default slave
      accesses_after_fabric_reset();
      end_run();
    endtask

    // The access queued before the release is the next one to finish
    task check_first_access(logic [31:0] want, string what);
      int id;
      id = ahb_next_id - 1;
      while (!ahb_done.exists(id)) next_hcycle();
      if (ahb_error[id] || ahb_dropped[id] || (ahb_rdata[id] & 32'h7) != want) begin
        fail($sformatf("%s: error %0d, data %h", what, ahb_error[id], ahb_rdata[id]));
      end
      ahb_done.delete(id);
    endtask

    // =========================================================================
    // mbist: refused starts, a passing run, and a stuck bit when told
    // =========================================================================

    function int fault_bit(string text);
      string clean;
      string digits;
      clean = "";
      for (int i = 0; i < text.len(); i++) begin
        if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "0" && text[i] <= "9")) begin
          clean = $sformatf("%s%c", clean, text[i]);
        end
        if (text[i] >= "A" && text[i] <= "Z") clean = $sformatf("%s%c", clean, text[i] + 8'd32);
      end
      for (int bank = 0; bank < 5; bank++) begin
        if (ends_with(clean, $sformatf("uholdaubank%0dumacro", bank))) return bank;
        if (ends_with(clean, $sformatf("uholdbubank%0dumacro", bank))) return 5 + bank;
      end
      if (ends_with(clean, "usramaumacro")) return 10;
      if (ends_with(clean, "usrambumacro")) return 11;
      return -1;
    endfunction

    function bit ends_with(string text, string tail);
      if (tail.len() > text.len()) return 1'b0;
      return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    // A run clears MAP_VALID at its start. A second start is refused while
    // it runs, and a MAP_DATA read during the run waits until the run, with
    // its map walk, has ended.
    task bist_run(output logic [31:0] status, input bit map_read_during = 1'b0);
      entry_t e;
      reg_write(R_BIST_CTRL, 32'h1);
      reg_expect(R_BIST_STATUS, 32'h1, 32'h9, "BIST_STATUS while running");
      reg_expect(R_STATUS, STATUS_BIST, STATUS_BIST, "STATUS.BIST_BUSY while running");
      reg_expect(R_CTRL, 32'h0, CTRL_MAP_VALID, "CTRL.MAP_VALID while BIST runs");
      if (map_read_during) begin
        reg_write(R_BIST_CTRL, 32'h1);
        reg_expect(R_BIST_STATUS, 32'h9, 32'h9, "second BIST start refused while the run is busy");
        reg_read(R_MAP_DATA, e);
        if (e !== 32'h0) fail($sformatf("MAP_DATA read during BIST returned %h, want the walked entry 0", e));
        reg_expect(R_BIST_STATUS, 32'h2, 32'h3, "BIST_STATUS after a MAP_DATA read that waited for the run");
      end
      poll(R_BIST_STATUS, 32'h1, 32'h0, 60000, "BIST run", status);
      if (!status[1]) fail($sformatf("BIST_STATUS %h after the run, want DONE", status));
    endtask

    task bist_refused(string what);
      reg_write(R_BIST_CTRL, 32'h1);
      reg_expect(R_BIST_STATUS, 32'h8, 32'h9, {"BIST start refused ", what});
    endtask

    task test_mbist();
      string       fault;
      real         until_ns;
      int          expected;
      logic [31:0] status;
      longint      mark;
      entry_t      e;

      expected = -1;
      if ($value$plusargs("sram_fault=%s", fault)) expected = fault_bit(fault);
      bring_up();

      if (expected >= 0) begin
        reg_write(R_CTRL, CTRL_OFFLINE);
        poll(R_STATUS, STATUS_IDLE, STATUS_IDLE, 2000, "STATUS.IDLE before BIST", status);
        bist_run(status);
        if (status[2]) fail("BIST passes with a stuck bit in one macro");
        reg_expect(R_BIST_FAIL, 32'h1 << expected, 32'hFFF, "BIST_FAIL with a stuck bit");

        // A fault that goes away: the next run must not report the last one's fail flags
        if ($value$plusargs("sram_fault_until_ns=%f", until_ns)) begin
          if ($realtime >= until_ns) fail("the first BIST run ended after the fault went away");
          while ($realtime < until_ns) next_cycle();
          bist_run(status);
          if (!status[2]) fail($sformatf("BIST_STATUS %h after the fault went away, want PASS", status));
          reg_expect(R_BIST_FAIL, 32'h0, 32'hFFF, "BIST_FAIL after the fault went away");
        end
        end_run();
      end

      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      program_pair(CONV_M, MAP_CONVERTING, 300);
      map_valid_on();
      device_fault = 1'b1;

      // Refused online with no traffic
      bist_refused("online and idle");

      // Refused while traffic is present, online and then offline
      for (int s = 0; s < 2; s++) begin
        knobs[s].read_latency_min = 300;
        knobs[s].read_latency_max = 400;
      end
      for (int i = 0; i < 20; i++) request(fresh_pair_line(i % 2), 1'b0);
      while (fe_queue.size() > 0 || fe_busy) next_cycle();
      bist_refused("with traffic, online");
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_OFFLINE);
      request(random_unpaired_line(0, ROWS), 1'b0);
      bist_refused("with traffic, offline");
      while (active_count() > 0) next_cycle();
      for (int s = 0; s < 2; s++) begin
        knobs[s].read_latency_min = 6;
        knobs[s].read_latency_max = 14;
      end
      cycles(40);
      if (!fe_busy) fail("a request was taken while CTRL.OFFLINE is set");

      // Refused offline while a conversion runs
      conversion_running = 1'b1;
      conversion_start(CONV_M, 0, 301);
      reg_expect(R_STATUS, STATUS_CONV, STATUS_CONV, "STATUS.CONV_BUSY for a conversion while offline");
      bist_refused("while a conversion runs");
      wait_done(40000, "conversion while offline", status);
      conversion_running = 1'b0;
      conversion_entries(CONV_M, MAP_CONVERTING, 302, "after the conversion while offline");

      // A passing run leaves the map UNPAIRED and map_valid clear
      poll(R_STATUS, STATUS_IDLE, STATUS_IDLE, 2000, "STATUS.IDLE before BIST", status);
      reg_write(R_MAP_INDEX, {23'h0, 1'b0, 8'(region_of(PAIR_A0.bank0, PAIR_A0.group))});
      mark = last_activity;
      bist_run(status, 1'b1);
      if (!status[2]) fail($sformatf("BIST_STATUS %h after a clean run, want PASS", status));
      reg_expect(R_BIST_FAIL, 32'h0, 32'hFFF, "BIST_FAIL after a clean run");
      if (last_activity != mark) fail("a core port moved during BIST");
      poll(R_STATUS, STATUS_WALK, 32'h0, 2000, "walk after BIST", status);
      reg_expect(R_CTRL, CTRL_OFFLINE, 32'hFFFF_FFFF, "CTRL after BIST");
      foreach (pairs[i]) begin
        map_read(pairs[i].sub, region_of(pairs[i].bank0, pairs[i].group), e);
        if (e !== 32'h0) fail($sformatf("map entry after BIST reads %h, want UNPAIRED", e));
      end
      map_read(CONV_M.sub, region_of(CONV_M.bank1, CONV_M.group), e);
      if (e !== 32'h0) fail($sformatf("converting entry after BIST reads %h, want UNPAIRED", e));

      // A core reset with map_valid clear walks the map, and a start during
      // the walk is refused
      core_reset_pulse(10, 1'b0, 1'b0);
      reg_write(R_CTRL, CTRL_OFFLINE);
      reg_write(R_BIST_CTRL, 32'h1);
      reg_read(R_STATUS, status);
      if (!status[1]) fail($sformatf("STATUS %h: the walk after the core reset ended before the BIST start", status));
      reg_expect(R_BIST_STATUS, 32'h8, 32'h9, "BIST start refused during the walk");
      poll(R_STATUS, STATUS_WALK, 32'h0, 2000, "walk after the core reset", status);
      map_reset_copy();
      pairs.delete();

      // Map programmed again, then online
      program_pair(PAIR_A0, MAP_PAIRED, 0);
      program_pair(PAIR_B0, MAP_PAIRED, 0);
      program_pair(CONV_M, MAP_CONVERTING, 302);
      reg_write(R_CTRL, CTRL_MAP_VALID);
      for (int i = 0; i < 120; i++) begin
        request(mixed_line(i % 3 != 0, i % 2), i % 4 == 0);
      end
      for (int i = 0; i < 8; i++) request(pair_line(CONV_M, i % 2, 298 + i, 5 * i), i % 3 == 0);
      drain();
      end_run();
    endtask

    // =========================================================================
    // conv_restart: a core reset or a flagged burst inside a conversion row
    // =========================================================================

    longint reset_asserted = 0;

    function bit pair_holds(pair_t p, addr_t a);
      return a[29] == 1'(p.sub) && a[23:21] == 3'(p.group) &&
             (a[28:24] == 5'(p.bank0) || a[28:24] == 5'(p.bank1));
    endfunction

    function int line_position(addr_t a);
      return int'(addr_row(a)) * WINDOWS + int'(addr_column(a)) / WINDOW_SIZE;
    endfunction

    function string position_text(int position);
      return $sformatf("row %0d window %0d", position / WINDOWS, position % WINDOWS);
    endfunction

    function addr_t window_line(pair_t p, int half, int position, int column);
      return pair_line(p, half, position / WINDOWS, (position % WINDOWS) * WINDOW_SIZE + column);
    endfunction

    function entry_t entry_at(pair_t p, int half, int position, bit pending);
      return make_entry(MAP_CONVERTING, 5'(half == 0 ? p.bank1 : p.bank0), 4'(p.device),
                        14'(position / WINDOWS), 3'(position % WINDOWS), pending);
    endfunction

    function string entry_text(entry_t e);
      return $sformatf("%h (row %0d window %0d pending %0d)", e, entry_boundary(e), entry_window(e),
                       entry_pending(e));
    endfunction

    // The bench's view: lines below the position are paired
    function void paired_below(pair_t p, int position);
      for (int h = 0; h < 2; h++) begin
        first_paired_row[p.sub][region_of(h == 0 ? p.bank0 : p.bank1, p.group)]    = position / WINDOWS;
        first_paired_window[p.sub][region_of(h == 0 ? p.bank0 : p.bank1, p.group)] = position % WINDOWS;
      end
    endfunction

    // =========================================================================
    // Pair-tag events at the ports
    // =========================================================================

    function int first_event(int sub, longint since);
      int low;
      int high;
      int middle;
      low  = 0;
      high = pair_log[sub].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (pair_log[sub][middle].cycle < since) low = middle + 1;
        else                                     high = middle;
      end
      return low;
    endfunction

    // Events of a kind for the pair from one cycle up to another, in one
    // window, or in every window when the position is negative
    function int events_in(pair_t p, int kind, int position, longint since, longint ending = -1);
      int count;
      count = 0;
      for (int i = first_event(p.sub, since); i < pair_log[p.sub].size(); i++) begin
        if (ending >= 0 && pair_log[p.sub][i].cycle >= ending) break;
        if (pair_log[p.sub][i].kind != kind || !pair_holds(p, pair_log[p.sub][i].addr)) continue;
        if (position >= 0 && line_position(pair_log[p.sub][i].addr) != position) continue;
        count++;
      end
      return count;
    endfunction

    // Cycle of the last event of a kind in a window, or -1
    function longint last_event(pair_t p, int kind, int position, longint since);
      longint at;
      at = -1;
      for (int i = first_event(p.sub, since); i < pair_log[p.sub].size(); i++) begin
        if (pair_log[p.sub][i].kind == kind && pair_holds(p, pair_log[p.sub][i].addr) &&
            line_position(pair_log[p.sub][i].addr) == position) at = pair_log[p.sub][i].cycle;
      end
      return at;
    endfunction

    // Conversion reads of the pair below a position, or beyond another
    function int reads_outside(pair_t p, int lowest, int highest, longint since, string what);
      int     count;
      int     position;
      addr_t  a;
      count = 0;
      for (int i = first_event(p.sub, since); i < pair_log[p.sub].size(); i++) begin
        a = pair_log[p.sub][i].addr;
        if (pair_log[p.sub][i].kind != EV_READ_CMD || pair_log[p.sub][i].raw || !pair_holds(p, a)) continue;
        position = line_position(a);
        if (position < lowest || position > highest) begin
          count++;
          if (count <= 2) fail($sformatf("%s: conversion read of %h (%s) outside %s to %s", what, a,
                                         position_text(position), position_text(lowest), position_text(highest)));
        end
      end
      return count;
    endfunction

    // Write commands of a window after a cycle: each of its 32 halves once,
    // with raw 1 and the tag of entry c mod 32 and its half
    function int window_writes(pair_t p, int position, longint since, string what);
      bit         seen [WINDOW_SIZE][2];
      int         count;
      int         column;
      int         half;
      addr_t      a;
      logic [6:0] tag;
      count = 0;
      for (int c = 0; c < WINDOW_SIZE; c++) seen[c] = '{1'b0, 1'b0};
      for (int i = first_event(p.sub, since); i < pair_log[p.sub].size(); i++) begin
        a = pair_log[p.sub][i].addr;
        if (pair_log[p.sub][i].kind != EV_WRITE_CMD || !pair_holds(p, a) || line_position(a) != position) continue;
        column = int'(addr_column(a));
        half   = (int'(addr_bank(a)) == p.bank0) ? 0 : 1;
        tag    = pair_log[p.sub][i].tag;
        if (!pair_log[p.sub][i].raw || tag[6] != 1'b1 || int'(tag[5:1]) != conversion_entry(7'(column)) ||
            int'(tag[0]) != half) begin
          fail($sformatf("%s: conversion write of %h with tag %h raw %0d, want entry %0d half %0d and raw 1",
                         what, a, tag, pair_log[p.sub][i].raw, conversion_entry(7'(column)), half));
        end
        if (seen[column % WINDOW_SIZE][half]) begin
          fail($sformatf("%s: second write of %h in %s", what, a, position_text(position)));
        end else begin
          seen[column % WINDOW_SIZE][half] = 1'b1;
          count++;
        end
      end
      return count;
    endfunction

    // Waits until a window shows a number of events of a kind, or of columns
    // with both halves in such events, counting from a cycle on
    task wait_trigger(input pair_t p, input int trigger, input int kind, input int position, input int count,
                      input longint since, input string what, output bit reached);
      bit     seen [WINDOW_SIZE][2];
      int     found;
      int     next;
      int     column;
      longint start;
      addr_t  a;
      for (int c = 0; c < WINDOW_SIZE; c++) seen[c] = '{1'b0, 1'b0};
      found   = 0;
      next    = first_event(p.sub, since);
      start   = cycle;
      reached = 1'b0;
      while (!reached) begin
        while (next < pair_log[p.sub].size()) begin
          a = pair_log[p.sub][next].addr;
          if (pair_log[p.sub][next].kind == kind && pair_holds(p, a) && line_position(a) == position) begin
            if (trigger == TRIGGER_EVENTS) begin
              found++;
            end else begin
              column = int'(addr_column(a)) % WINDOW_SIZE;
              seen[column][(int'(addr_bank(a)) == p.bank0) ? 0 : 1] = 1'b1;
              if (seen[column][0] && seen[column][1]) begin
                seen[column] = '{1'b0, 1'b0};
                found++;
              end
            end
          end
          next++;
        end
        if (found >= count) begin
          reached = 1'b1;
        end else if (cycle - start > 30000) begin
          fail($sformatf("%s: %s never showed %0d of the awaited events", what, position_text(position), count));
          return;
        end else begin
          next_cycle();
        end
      end
    endtask

    // =========================================================================
    // Entries
    // =========================================================================

    task entries_read(input pair_t p, input int named, output entry_t named_entry, output entry_t buddy_entry);
      map_read(p.sub, region_of(named == 0 ? p.bank0 : p.bank1, p.group), named_entry);
      map_read(p.sub, region_of(named == 0 ? p.bank1 : p.bank0, p.group), buddy_entry);
    endtask

    function int entries_class(pair_t p, int named, entry_t named_entry, entry_t buddy_entry,
                               output int position);
      int buddy;
      buddy    = 1 - named;
      position = int'(entry_boundary(named_entry)) * WINDOWS + int'(entry_window(named_entry));
      if (named_entry == entry_at(p, named, position, 1'b0) && buddy_entry == entry_at(p, buddy, position, 1'b0)) begin
        return ENTRIES_IDLE;
      end
      if (named_entry == entry_at(p, named, position, 1'b1) && buddy_entry == entry_at(p, buddy, position, 1'b1)) begin
        return ENTRIES_MARKED;
      end
      if (named_entry == entry_at(p, named, position, 1'b1) && buddy_entry == entry_at(p, buddy, position, 1'b0)) begin
        return ENTRIES_MARK_HALF;
      end
      if (named_entry == entry_at(p, named, position, 1'b1) &&
          buddy_entry == entry_at(p, buddy, position + 1, 1'b0)) begin
        return ENTRIES_RECOVERY_HALF;
      end
      if (position > 0 && named_entry == entry_at(p, named, position, 1'b0) &&
          buddy_entry == entry_at(p, buddy, position - 1, 1'b1)) begin
        position = position - 1;
        return ENTRIES_COMMIT_HALF;
      end
      return ENTRIES_BAD;
    endfunction

    function string class_text(int kind);
      case (kind)
        ENTRIES_IDLE:          return "both unmarked";
        ENTRIES_MARKED:        return "both pending";
        ENTRIES_MARK_HALF:     return "named pending, buddy unmarked";
        ENTRIES_COMMIT_HALF:   return "named committed, buddy pending";
        ENTRIES_RECOVERY_HALF: return "buddy committed, named pending";
        default:               return "inconsistent";
      endcase
    endfunction

    // Both entries at a position without pending, taken into the bench's copy
    task entries_expect(pair_t p, int position, string what);
      entry_t e;
      for (int h = 0; h < 2; h++) begin
        map_read(p.sub, region_of(h == 0 ? p.bank0 : p.bank1, p.group), e);
        if (e !== entry_at(p, h, position, 1'b0)) begin
          fail($sformatf("%s: entry of half %0d reads %s, want %s", what, h, entry_text(e),
                         entry_text(entry_at(p, h, position, 1'b0))));
        end
        map_copy[p.sub][region_of(h == 0 ? p.bank0 : p.bank1, p.group)] = e;
      end
    endtask

    // =========================================================================
    // Core reset inside a row, and the release after it
    // =========================================================================

    // A conversion start and a BIST start while the scan or the recovery
    // holds CONV_STATUS.BUSY. CTRL.OFFLINE is set so that only BUSY can
    // refuse the BIST start.
    task starts_refused(pair_t p, int named, bit scan, string what);
      logic [31:0] status;
      reg_write(R_CTRL, CTRL_MAP_VALID | CTRL_OFFLINE);
      reg_write(R_BIST_CTRL, 32'h1);
      reg_write(R_CONV_CTRL, {22'h0, 8'(region_of(named == 0 ? p.bank1 : p.bank0, p.group)), 1'(p.sub), 1'b1});
      reg_read(R_STATUS, status);
      if (status[2] !== 1'b1 || status[1] !== scan) begin
        fail($sformatf("%s: STATUS %h after the starts, want CONV_BUSY and WALK_BUSY %0d", what, status, scan));
      end
      reg_expect(R_BIST_STATUS, 32'h8, 32'h9, {"BIST start refused ", what});
      reg_expect(R_CONV_STATUS, 32'h1, 32'h7, {"conversion start ignored ", what});
      reg_write(R_CTRL, CTRL_MAP_VALID);
    endtask

    // A MAP_DATA write to an entry of the pair while BUSY is dropped
    task map_write_refused(pair_t p, int half, string what);
      entry_t      e;
      logic [31:0] unused;
      bit          error;
      bit          dropped;
      reg_write(R_MAP_INDEX, {23'h0, 1'(p.sub), 8'(region_of(half == 0 ? p.bank0 : p.bank1, p.group))});
      ahb(R_MAP_DATA, 1'b1, 32'h0, 3'd2, unused, error, dropped);
      if (!error) fail($sformatf("%s: MAP_DATA write to the entry of half %0d ended without ERROR", what, half));
      reg_read(R_MAP_DATA, e);
      if (entry_state(e) != MAP_CONVERTING) begin
        fail($sformatf("%s: MAP_DATA write to the entry of half %0d took effect, entry %s", what, half, entry_text(e)));
      end
    endtask

    // Asserts rst_n now and releases it with the scheduler holding every
    // command, so that a recovery waits for its writes while the bench reads
    // both entries. Writes of the window that the entries show unmarked must
    // not have been sent since the given cycle (a negative one skips it).
    task reset_in_row(input pair_t p, input int named, input longint since, input bit starts,
                      input string what, output int kind, output int position);
      entry_t      named_entry;
      entry_t      buddy_entry;
      logic [31:0] data;
      logic [31:0] status;
      int          writes;

      core_reset_req = 1'b1;
      do next_cycle(); while (rst_n_drive);
      reset_asserted = cycle;
      vls_scoreboard::core_reset();
      strays_bursts = 0;
      strays_beats  = 0;
      fe_queue.delete();
      knobs[p.sub].hold_all    = 1'b1;
      knobs[p.sub].hold_writes = 1'b0;
      cycles(RESTART_RESET_CYCLES);
      knobs[p.sub].reset_keep     = KEEP_NONE;
      knobs[p.sub].reset_wr_ready = 1'b0;
      core_reset_req = 1'b0;
      do next_cycle(); while (!rst_n_drive);
      reg_read(R_CORE_RESET, data);
      while (data[0] && cycle - core_released < 2000) reg_read(R_CORE_RESET, data);
      if (data[0]) fail($sformatf("%s: CORE_RESET still reads 1", what));

      // Scan: BUSY reads 1 while it runs
      reg_read(R_CONV_STATUS, data);
      reg_read(R_STATUS, status);
      if (status[1] && data[0] !== 1'b1) fail($sformatf("%s: CONV_STATUS %h during the scan, want BUSY", what, data));
      if (!status[1]) note($sformatf("%s: the scan had ended %0d cycles after the release", what, cycle - core_released));
      if (starts) starts_refused(p, named, 1'b1, {what, ", scan"});

      // Register reads of the map wait for the scan
      entries_read(p, named, named_entry, buddy_entry);
      kind = entries_class(p, named, named_entry, buddy_entry, position);
      note($sformatf("%s: %s, named %s, buddy %s", what, class_text(kind), entry_text(named_entry),
                     entry_text(buddy_entry)));
      if (kind == ENTRIES_BAD) begin
        fail($sformatf("%s: entries named %s and buddy %s differ other than while one is pending", what,
                       entry_text(named_entry), entry_text(buddy_entry)));
        return;
      end

      // No write of a window before both entries are marked
      if (since >= 0 && (kind == ENTRIES_IDLE || kind == ENTRIES_MARK_HALF)) begin
        writes = events_in(p, EV_WRITE_CMD, position, since, core_released);
        if (writes > 0) begin
          fail($sformatf("%s: %0d writes of %s sent, but the entries show it %s", what, writes,
                         position_text(position), class_text(kind)));
        end
      end

      // The recovery holds BUSY and the front end until its last commit write
      if (kind != ENTRIES_IDLE) begin
        reg_read(R_CONV_STATUS, data);
        if (data[0] !== 1'b1) fail($sformatf("%s: CONV_STATUS %h while the recovery waits, want BUSY", what, data));
        if (fe_ready_rose >= 0) fail($sformatf("%s: fe_req_ready rose before the recovery of %s", what,
                                               position_text(position)));
        if (starts) begin
          starts_refused(p, named, 1'b0, {what, ", recovery"});
          map_write_refused(p, 1 - named, {what, ", recovery"});
        end
      end
    endtask

    // Lets the recovery run, if the entries asked for one, and checks what
    // the ports saw. Returns the position that the entries name after it.
    task recovery_finish(input pair_t p, input int kind, input int position, input string what,
                         output int target);
      logic [31:0] data;
      bit          recovering;
      int          writes;
      int          wdones;
      int          others;
      longint      last_wdone;

      recovering = kind != ENTRIES_IDLE;
      target     = recovering ? position + 1 : position;

      // The first requests after the release see the entries after the recovery
      conversion_running = 1'b0;
      paired_below(p, target);
      request(window_line(p, 0, position, 5), 1'b0);
      request(window_line(p, 1, position, 11), 1'b0);
      knobs[p.sub].hold_all = 1'b0;
      poll(R_CONV_STATUS, 32'h1, 32'h0, 8000, {what, ": CONV_STATUS.BUSY after the release"}, data);
      if (recovering && (data[2:0] != 3'b000 || data[29:16] != 14'(target / WINDOWS) ||
                         data[6:4] != 3'(target % WINDOWS))) begin
        fail($sformatf("%s: CONV_STATUS %h after the recovery, want %s and BUSY, DONE and ERROR clear", what, data,
                       position_text(target)));
      end
      if (!recovering && data != 32'h0) fail($sformatf("%s: CONV_STATUS %h after the scan, want zero", what, data));
      wdones = events_in(p, EV_WDONE, position, core_released);
      writes = window_writes(p, position, core_released, what);
      others = events_in(p, EV_WRITE_CMD, -1, core_released) - events_in(p, EV_WRITE_CMD, position, core_released) +
               events_in(p, EV_READ_CMD, -1, core_released, fe_ready_rose);
      if (others > 0) fail($sformatf("%s: %0d other commands to the pair after the release", what, others));
      if (recovering) begin
        if (writes != 2 * WINDOW_SIZE) begin
          fail($sformatf("%s: recovery of %s sent %0d of its 32 writes", what, position_text(position), writes));
        end
        if (wdones != 2 * WINDOW_SIZE) begin
          fail($sformatf("%s: BUSY fell after %0d of the recovery's 32 wdone", what, wdones));
        end
        last_wdone = last_event(p, EV_WDONE, position, core_released);
        if (fe_ready_rose >= 0 && fe_ready_rose <= last_wdone) begin
          fail($sformatf("%s: fe_req_ready rose in cycle %0d, before the recovery's last wdone in cycle %0d", what,
                         fe_ready_rose, last_wdone));
        end
      end else if (writes > 0) begin
        fail($sformatf("%s: %0d writes of %s after the release without a pending entry", what, writes,
                       position_text(position)));
      end
      if (fe_ready_rose >= 0 && fe_ready_rose - core_released < WALK_CYCLES) begin
        fail($sformatf("%s: fe_req_ready rose %0d cycles after the release, before the scan could end", what,
                       fe_ready_rose - core_released));
      end
      entries_expect(p, target, {what, ", after the release"});
      drain();
      if (fe_ready_rose < 0) fail($sformatf("%s: fe_req_ready never rose after the release", what));
    endtask

    // =========================================================================
    // Starting again, running to the end and reading back
    // =========================================================================

    task resume(input pair_t p, input int named, input int last_row, output longint since);
      conversion_running = 1'b1;
      since = cycle;
      conversion_start(p, named, last_row);
    endtask

    // Runs from the entries' position to the end of the last row. The
    // sequencer never reads below where it resumed.
    task run_to_done(pair_t p, int named, int last_row, int position, string what);
      longint      since;
      logic [31:0] data;
      resume(p, named, last_row, since);
      wait_done(60000, what, data);
      if (data[29:16] != 14'(last_row + 1) || data[6:4] != 3'd0) begin
        fail($sformatf("%s: CONV_STATUS %h after the run, want row %0d window 0", what, data, last_row + 1));
      end
      void'(reads_outside(p, position, (last_row + 1) * WINDOWS - 1, since, what));
      entries_expect(p, (last_row + 1) * WINDOWS, {what, ", after the run"});
      conversion_running = 1'b0;
      paired_below(p, (last_row + 1) * WINDOWS);
    endtask

    // Every line of the rows, in the layout that the bench's view gives it
    task audit_pair_rows(pair_t p, int first, int last);
      addr_t a;
      for (int r = first; r <= last; r++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          for (int h = 0; h < 2; h++) begin
            a = pair_line(p, h, r, column);
            vls_scoreboard::audit_line(a, line_converted(a), 5'(h == 0 ? p.bank1 : p.bank0));
          end
        end
      end
    endtask

    // Reads every line of the rows through the front end
    task read_back(pair_t p, int first, int last);
      conversion_running = 1'b0;
      for (int r = first; r <= last; r++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          request(pair_line(p, 0, r, column), 1'b0);
          request(pair_line(p, 1, r, column), 1'b0);
        end
      end
      drain();
      audit_pair_rows(p, first, last);
    endtask

    // Rows below the position are read back whole, and a row that the
    // position splits is run to its end first
    task finish_case(pair_t p, int named, int first_row, int position, string what);
      int last;
      last = position / WINDOWS;
      if (position % WINDOWS != 0) run_to_done(p, named, last, position, what);
      else                         last = last - 1;
      read_back(p, first_row, last);
    endtask

    // =========================================================================
    // The cases
    // =========================================================================

    // Reset once the first column of a row is written back, with a
    // conversion start and a BIST start during the scan and the recovery
    task restart_first_column();
      pair_t  p;
      int     row;
      int     kind;
      int     position;
      int     target;
      longint since;
      bit     reached;
      string  what;
      p    = RESTART_FIRST;
      row  = 1000;
      what = "reset after the first column of a row";
      pair_log[p.sub].delete();
      resume(p, 0, row, since);
      wait_trigger(p, TRIGGER_COLUMNS, EV_PERFORMED, row * WINDOWS, 1, since, what, reached);
      if (!reached) abort();
      reset_in_row(p, 0, since, 1'b1, what, kind, position);
      if (kind != ENTRIES_MARKED || position != row * WINDOWS) begin
        fail($sformatf("%s: entries %s at %s, want both pending at %s", what, class_text(kind),
                       position_text(position), position_text(row * WINDOWS)));
      end
      recovery_finish(p, kind, position, what, target);
      reg_expect(R_CONV_STATUS, 32'h0, 32'h7, {what, ": the starts during the scan and the recovery were taken"});
      finish_case(p, 1, row, target, what);
    endtask

    // Reset in the middle of a window's write-back. The scheduler performs
    // every write whose beats have arrived, also beats taken up to edge 3.
    task restart_mid_window();
      pair_t  p;
      int     row;
      int     kind;
      int     position;
      int     target;
      longint since;
      bit     reached;
      string  what;
      p    = RESTART_MID;
      row  = 2000;
      what = "reset in the write-back of window 3";
      pair_log[p.sub].delete();
      resume(p, 1, row, since);
      wait_trigger(p, TRIGGER_EVENTS, EV_PERFORMED, row * WINDOWS + 3, 4, since, what, reached);
      if (!reached) abort();

      // Later writes wait at the scheduler, so that some are kept over the reset
      knobs[p.sub].perform_min = 20;
      knobs[p.sub].perform_max = 40;
      map_write_refused(p, 0, what);
      wait_trigger(p, TRIGGER_EVENTS, EV_PERFORMED, row * WINDOWS + 3, WINDOW_SIZE, since, what, reached);
      if (!reached) abort();
      knobs[p.sub].perform_min    = 1;
      knobs[p.sub].perform_max    = 6;
      knobs[p.sub].reset_keep     = KEEP_ALL;
      knobs[p.sub].reset_wr_ready = 1'b1;
      reset_in_row(p, 1, since, 1'b0, what, kind, position);
      note($sformatf("%s: %0d commands kept over the reset, %0d dropped", what,
                     events_in(p, EV_RESET_KEPT, -1, reset_asserted), events_in(p, EV_RESET_DROP, -1, reset_asserted)));
      if (events_in(p, EV_RESET_KEPT, -1, reset_asserted) == 0) fail($sformatf("%s: no write was kept over the reset", what));
      if (kind != ENTRIES_MARKED || position != row * WINDOWS + 3) begin
        fail($sformatf("%s: entries %s at %s, want both pending at %s", what, class_text(kind),
                       position_text(position), position_text(row * WINDOWS + 3)));
      end
      recovery_finish(p, kind, position, what, target);
      finish_case(p, 0, row, target, what);
    endtask

    // Reset with one column of the row left to write, and the next row after it
    task restart_before_row_end();
      pair_t  p;
      int     row;
      int     kind;
      int     position;
      int     target;
      longint since;
      bit     reached;
      string  what;
      p    = RESTART_END;
      row  = 3000;
      what = "reset one column before the end of a row";
      pair_log[p.sub].delete();
      resume(p, 0, row, since);
      wait_trigger(p, TRIGGER_COLUMNS, EV_PERFORMED, row * WINDOWS + 7, WINDOW_SIZE - 1, since, what, reached);
      if (!reached) abort();
      reset_in_row(p, 0, since, 1'b0, what, kind, position);
      if (kind != ENTRIES_MARKED || position != row * WINDOWS + 7) begin
        fail($sformatf("%s: entries %s at %s, want both pending at %s", what, class_text(kind),
                       position_text(position), position_text(row * WINDOWS + 7)));
      end
      recovery_finish(p, kind, position, what, target);
      run_to_done(p, 1, row + 1, target, {what, ", next row"});
      read_back(p, row, row + 1);
    endtask

    // Reset while both writes of a column wait at the scheduler, which then
    // performs the one of the given half and drops the other. The pair is
    // then written and read through the front end.
    task reset_one_half(pair_t p, int named, int position, int keep, output int target);
      int     kind;
      int     seen;
      int     split;
      int     column;
      longint since;
      bit     reached;
      bit     paired [2];
      string  what;
      what = $sformatf("reset in a column's writes of %s, the scheduler keeping half %0d", position_text(position),
                       keep == KEEP_HALF0 ? 0 : 1);
      resume(p, named, position / WINDOWS, since);
      wait_trigger(p, TRIGGER_EVENTS, EV_WRITE_CMD, position, 1, since, what, reached);
      if (!reached) abort();
      knobs[p.sub].hold_writes = 1'b1;
      wait_trigger(p, TRIGGER_COLUMNS, EV_BEATS, position, 1, since, what, reached);
      if (!reached) abort();
      knobs[p.sub].reset_keep = keep;
      reset_in_row(p, named, since, 1'b0, what, kind, seen);

      // Columns with one half written and the other not
      split  = 0;
      column = -1;
      for (int c = 0; c < WINDOW_SIZE; c++) begin
        for (int h = 0; h < 2; h++) paired[h] = !vls_dram::is_unpaired(vls_dram::get(window_line(p, h, position, c)));
        if (paired[0] != paired[1]) begin
          split++;
          if (paired[keep == KEEP_HALF0 ? 0 : 1]) column = c;
        end
      end
      if (column < 0) fail($sformatf("%s: no column with only the kept half in the paired layout", what));
      note($sformatf("%s: %0d columns with one half written", what, split));
      if (kind != ENTRIES_MARKED || seen != position) begin
        fail($sformatf("%s: entries %s at %s, want both pending at %s", what, class_text(kind),
                       position_text(seen), position_text(position)));
      end
      recovery_finish(p, kind, seen, what, target);
      if (column < 0) return;

      // A write that the scheduler dropped must not come back over these
      request(window_line(p, 0, position, column), 1'b1);
      request(window_line(p, 1, position, column), 1'b1);
      request(window_line(p, 1, position, column), 1'b0);
      request(window_line(p, 0, position, column), 1'b0);
      drain();
    endtask

    task restart_one_half();
      pair_t p;
      int    row;
      int    target;
      p   = RESTART_HALF;
      row = 4000;
      pair_log[p.sub].delete();
      reset_one_half(p, 0, row * WINDOWS + 2, KEEP_HALF1, target);
      reset_one_half(p, 1, target + 3, KEEP_HALF0, target);
      finish_case(p, 0, row, target, "resets in a column's writes");
    endtask

    // Second resets at growing delays after the last wdone of a recovery
    // that began between the mark writes, until one falls between its two
    // commit writes. Its first commit write must go to the entry that had
    // no pending set, here the buddy's.
    task recovery_commits(input pair_t p, input int position, inout int delay, output bit split,
                          output int target);
      int    kind;
      int    seen;
      bit    reached;
      string what;
      split  = 1'b0;
      target = position;
      for (int attempt = 0; attempt < RESTART_ATTEMPTS; attempt++) begin
        what = $sformatf("second reset %0d cycles after the recovery's last wdone in %s", delay,
                         position_text(position));
        knobs[p.sub].hold_all = 1'b0;
        wait_trigger(p, TRIGGER_EVENTS, EV_WDONE, position, 2 * WINDOW_SIZE, core_released, what, reached);
        if (!reached) abort();
        cycles(delay);
        reset_in_row(p, 0, -1, 1'b0, what, kind, seen);
        if (kind == ENTRIES_MARK_HALF && seen == position) begin
          delay++;
          continue;
        end
        if (kind == ENTRIES_RECOVERY_HALF && seen == position) split = 1'b1;
        else if (!(kind == ENTRIES_IDLE && seen == position + 1)) begin
          fail($sformatf("%s: entries %s at %s", what, class_text(kind), position_text(seen)));
        end
        if (kind == ENTRIES_IDLE && delay > 0) delay--;
        recovery_finish(p, kind, seen, what, target);
        return;
      end
      fail("second resets never passed the recovery's commit writes");
      abort();
    endtask

    // Resets at growing delays after the reads of window 0, until one falls
    // between the two mark writes, then the second resets above
    task restart_between_marks();
      pair_t  p;
      int     row;
      int     kind;
      int     position;
      int     target;
      int     delay;
      int     second;
      int     attempt;
      bit     marks_split;
      bit     commits_split;
      bit     split;
      bit     reached;
      longint since;
      string  what;
      p             = RESTART_MARK;
      row           = 5000;
      delay         = 0;
      second        = 0;
      marks_split   = 1'b0;
      commits_split = 1'b0;
      pair_log[p.sub].delete();
      attempt       = 0;
      // The outcome is judged inside the loop, because one simulator read the
      // flags' first values once the loop had ended
      forever begin
        if (attempt == RESTART_ATTEMPTS) begin
          if (!marks_split) fail("no reset fell between the two mark writes");
          if (!commits_split) fail("no second reset fell between the recovery's two commit writes");
          break;
        end
        attempt++;
        what = $sformatf("reset %0d cycles after the last read of %s", delay, position_text(row * WINDOWS));
        resume(p, 0, row, since);
        wait_trigger(p, TRIGGER_EVENTS, EV_READ_BACK, row * WINDOWS, 2 * WINDOW_SIZE, since, what, reached);
        if (!reached) abort();
        cycles(delay);
        reset_in_row(p, 0, since, 1'b0, what, kind, position);
        if (position != row * WINDOWS || kind == ENTRIES_BAD || kind == ENTRIES_COMMIT_HALF ||
            kind == ENTRIES_RECOVERY_HALF) begin
          fail($sformatf("%s: entries %s at %s", what, class_text(kind), position_text(position)));
          abort();
        end
        if (kind == ENTRIES_IDLE) begin
          recovery_finish(p, kind, position, what, target);
          delay++;
          continue;
        end
        if (kind == ENTRIES_MARK_HALF) begin
          marks_split = 1'b1;
          recovery_commits(p, position, second, split, target);
          commits_split = split;
        end else begin
          recovery_finish(p, kind, position, what, target);
          if (delay > 0) delay--;
        end
        run_to_done(p, 1, row, target, what);
        row++;
        if (commits_split) break;
      end
      read_back(p, 5000, row - 1);
    endtask

    // Resets at growing delays after the last wdone of a window, until one
    // falls between the two commit writes
    task restart_between_commits();
      pair_t  p;
      int     position;
      int     kind;
      int     seen;
      int     target;
      int     delay;
      int     attempt;
      bit     split;
      bit     reached;
      longint since;
      string  what;
      p        = RESTART_COMMIT;
      position = 6000 * WINDOWS;
      delay    = 0;
      split = 1'b0;
      pair_log[p.sub].delete();
      attempt  = 0;
      forever begin
        if (attempt == RESTART_ATTEMPTS) begin
          fail("no reset fell between the two commit writes");
          break;
        end
        attempt++;
        what = $sformatf("reset %0d cycles after the last wdone of %s", delay, position_text(position));
        resume(p, 1, 6007, since);
        wait_trigger(p, TRIGGER_EVENTS, EV_WDONE, position, 2 * WINDOW_SIZE, since, what, reached);
        if (!reached) abort();
        cycles(delay);
        reset_in_row(p, 1, since, 1'b0, what, kind, seen);
        if (kind == ENTRIES_COMMIT_HALF && seen == position) begin
          split = 1'b1;
        end else if (kind == ENTRIES_MARKED && seen == position) begin
          delay++;
        end else if (seen == position + 1 &&
                     (kind == ENTRIES_IDLE || kind == ENTRIES_MARK_HALF || kind == ENTRIES_MARKED)) begin
          if (delay > 0) delay--;
        end else begin
          fail($sformatf("%s: entries %s at %s", what, class_text(kind), position_text(seen)));
          abort();
        end
        recovery_finish(p, kind, seen, what, target);
        position = target;
        if (split) break;
      end
      finish_case(p, 1, 6000, position, "resets after a window's last wdone");
    endtask

    // A flagged burst stops the row. The entries and CONV_STATUS name the
    // flagged window, or the one before it when that was not yet marked.
    // Requests then see each line as stored, and a start resumes there.
    task flag_in_row(input pair_t p, input int named, input int row, input int column, input int half,
                     output int position);
      addr_t       flagged;
      logic [31:0] data;
      entry_t      named_entry;
      entry_t      buddy_entry;
      int          kind;
      int          window;
      longint      since;
      longint      flag_at;
      int          late;
      string       what;
      flagged = pair_line(p, half, row, column);
      window  = row * WINDOWS + column / WINDOW_SIZE;
      what    = $sformatf("flagged read of %h in %s", flagged, position_text(window));
      rd_err_once[flagged] = 1'b1;

      // Credits come back slowly, so that the flag returns while the
      // window's reads are still being sent
      knobs[p.sub].credit_gap_pct = 60;
      knobs[p.sub].credit_gap_max = 12;
      resume(p, named, row, since);
      poll(R_CONV_STATUS, 32'h1, 32'h0, 40000, what, data);
      knobs[p.sub].credit_gap_pct = 0;
      knobs[p.sub].credit_gap_max = 0;
      conversion_running = 1'b0;
      vls_scoreboard::conversion_restart(p.sub);
      entries_read(p, named, named_entry, buddy_entry);
      kind = entries_class(p, named, named_entry, buddy_entry, position);
      note($sformatf("%s: CONV_STATUS %h, entries %s at %s", what, data, class_text(kind), position_text(position)));
      if (kind != ENTRIES_IDLE || (position != window && position != window - 1) || position < row * WINDOWS) begin
        fail($sformatf("%s: entries named %s and buddy %s, want both unmarked at the flagged window or the one before",
                       what, entry_text(named_entry), entry_text(buddy_entry)));
      end
      if (data[2:0] != 3'b100 || data[29:16] != 14'(position / WINDOWS) || data[6:4] != 3'(position % WINDOWS)) begin
        fail($sformatf("%s: CONV_STATUS %h, want ERROR alone at %s", what, data, position_text(position)));
      end
      reg_expect(R_ERR_LOG_INFO, 32'h8000_0003, 32'h8000_0003, {what, ": ERR_LOG_INFO"});
      reg_expect(R_ERR_LOG_ADDR, {2'b00, flagged}, 32'h3FFF_FFFF, {what, ": ERR_LOG_ADDR"});

      // No write from the named window on, no read beyond the flagged one,
      // and no read after the flag beyond those already queued
      for (int w = position; w <= window + 1; w++) begin
        if (events_in(p, EV_WRITE_CMD, w, since) > 0) begin
          fail($sformatf("%s: writes of %s, which the entries show unconverted", what, position_text(w)));
        end
      end
      void'(reads_outside(p, row * WINDOWS, window, since, what));
      flag_at = -1;
      for (int i = first_event(p.sub, since); i < pair_log[p.sub].size(); i++) begin
        if (pair_log[p.sub][i].kind == EV_READ_BACK && pair_log[p.sub][i].err && pair_log[p.sub][i].addr == flagged) begin
          flag_at = pair_log[p.sub][i].cycle;
        end
      end
      late = events_in(p, EV_READ_CMD, -1, flag_at + 2);
      note($sformatf("%s: %0d reads of %s sent, %0d after the flagged burst", what, events_in(p, EV_READ_CMD, window, since),
                     position_text(window), late));
      if (flag_at < 0) fail($sformatf("%s: the flagged burst was never sent", what));
      else if (late > 5) fail($sformatf("%s: %0d reads sent after the flagged burst", what, late));
      entries_expect(p, position, what);
      poll(R_STATUS, STATUS_IDLE, STATUS_IDLE, 2000, {what, ": STATUS.IDLE after the stop"}, data);

      // Requests between the stop and the restart
      paired_below(p, position);
      request(pair_line(p, 0, row, 9), 1'b1);
      request(pair_line(p, 1, row, column), 1'b1);
      request(pair_line(p, 0, row, 127), 1'b1);
      request(pair_line(p, 1, row, 40), 1'b1);
      drain();
      read_back(p, row, row);
    endtask

    task restart_after_flag();
      pair_t p;
      int    position;
      p = RESTART_FLAG;
      pair_log[p.sub].delete();
      flag_in_row(p, 0, 7000, 64, 0, position);
      run_to_done(p, 1, 7000, position, "start after a flagged read in row 7000");
      read_back(p, 7000, 7000);
      flag_in_row(p, 1, 7001, 3, 0, position);
      run_to_done(p, 0, 7001, position, "start after a flagged read in row 7001");
      read_back(p, 7001, 7001);
    endtask

    // Firmware lowers CONV_LAST below the boundary while row b + 1 converts.
    // The run must end with DONE at the end of that row, the first at or
    // beyond CONV_LAST, and later requests are classified by the entries.
    // A sequencer that runs on is stopped by a core reset, so that the rest
    // of the run sees settled entries.
    task conversion_last_lowered();
      pair_t       p;
      int          row;
      int          kind;
      int          position;
      int          target;
      longint      since;
      longint      start;
      logic [31:0] data;
      string       what;
      p    = untouched_pair(0, 6);
      row  = 40;
      what = $sformatf("CONV_LAST lowered to %0d while row %0d converts", row - 1, row + 1);
      program_pair(p, MAP_CONVERTING, row);
      pair_log[p.sub].delete();
      resume(p, 0, row + 1, since);
      start = cycle;
      while (!conv_row_first[p.sub].exists(row + 1)) begin
        next_cycle();
        if (cycle - start > 8000) begin
          fail($sformatf("%s: row %0d never started", what, row + 1));
          abort();
        end
      end
      reg_write(R_CONV_LAST, row - 1);
      while (!conv_row_last[p.sub].exists(row + 1)) begin
        next_cycle();
        if (cycle - start > 12000) begin
          fail($sformatf("%s: row %0d never ended", what, row + 1));
          abort();
        end
      end
      until_cycle(conv_row_last[p.sub][row + 1] + 200);
      reg_read(R_CONV_STATUS, data);

      if (data[0]) begin
        fail($sformatf("%s: CONV_STATUS %h, still BUSY 200 cycles after the last wdone of row %0d", what, data,
                       row + 1));
        if (conv_row_first[p.sub].exists(row + 2)) fail($sformatf("%s: row %0d started", what, row + 2));
        reset_in_row(p, 0, -1, 1'b0, what, kind, position);
        recovery_finish(p, kind, position, what, target);
      end else begin
        if (data[2:0] != 3'b010) fail($sformatf("%s: CONV_STATUS %h, want DONE alone", what, data));
        target = (row + 2) * WINDOWS;
        entries_expect(p, target, {what, ", after the run"});
        conversion_running = 1'b0;
        paired_below(p, target);
      end

      // Requests on both sides of the entries' boundary
      for (int i = 0; i < 8; i++) request(pair_line(p, i % 2, row + 1 + (i / 2) % 2, (19 * i) % COLUMNS), 1'b1);
      drain();
      read_back(p, row + 1, row + 2);
    endtask

    task conv_restart_cases();
      logic [6:0] cases;
      pair_log_on  = 1'b1;

      // One case alone with +cases=MASK, bit 0 for the first
      if (!$value$plusargs("cases=%d", cases)) cases = 7'h7F;
      if (cases[0]) restart_first_column();
      if (cases[1]) restart_mid_window();
      if (cases[2]) restart_before_row_end();
      if (cases[3]) restart_one_half();
      if (cases[4]) restart_between_marks();
      if (cases[5]) restart_between_commits();
      if (cases[6]) restart_after_flag();

      // Converted lines are never read again with raw 0
      if (paired_conversion_reads != 0) begin
        fail($sformatf("%0d conversion reads with raw 0 found the paired layout", paired_conversion_reads));
      end
      for (int i = 0; i < 60; i++) request(fresh_pair_line(i % 2), i % 4 == 0);
      drain();
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================

    task run();
      longint unsigned seed;
      if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
      trace = $test$plusargs("trace");
      seed = 64'h5EED_0000_0000_0001;
      for (int i = 0; i < test_name.len(); i++) seed = mix64(seed ^ longint'(test_name[i]));
      rng_seed(seed);
      for (int s = 0; s < 2; s++) begin
        wr_beat_first[s]  = -1;
        wr_beat_last[s]   = -1;
        wr_split[s]       = 0;
        commands[s]       = 0;
        rd_beats[s]       = 0;
        wr_beats[s]       = 0;
        rd_stalled[s]     = 0;
        rd_idle[s]        = 0;
        credit_empty[s]   = 0;
        duplicate_next[s] = 0;
        sched_backlog[s]  = 0;
        dp_sending[s]     = 1'b0;
        dram_reads[s]     = 0;
        dram_writes[s]    = 0;
        conv_last_held[s] = 1'b0;
      end
      knobs_default();
      map_reset_copy();
      vls_scoreboard::reset();
      $display("NOTE test %s", test_name);
      case (test_name)
        "full_load":    test_full_load();
        "partial_load": test_partial_load();
        "idle":         test_idle();
        "latency":      test_latency();
        "rmw":          test_rmw();
        "convert":      test_convert();
        "errors":       test_errors();
        "backpressure": test_backpressure();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "mbist":        test_mbist();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          abort();
        end
      endcase
    endtask

  endclass

endpackage

