// ============================================================================
// vls_tb_pkg.sv : testbench state, knobs, DRAM contents and reporting
// ============================================================================

package vls_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vls_ref_pkg::*;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  longint cycle            = 0;
  longint hcycle           = 0;
  int     failures         = 0;
  bit     core_live        = 1'b0;
  bit     fabric_live      = 1'b0;
  bit     rst_n_drive      = 1'b0;
  bit     hresetn_drive    = 1'b0;
  bit     core_reset_req   = 1'b1;
  bit     fabric_reset_req = 1'b1;
  bit     trace            = 1'b0;
  string  test_name        = "";

  // Later failures of a broken run are counted, not printed
  localparam int FAILURES_SHOWN = 200;

  int failures_shown = 0;

  function automatic void fail(string what);
    failures++;
    if (failures_shown < FAILURES_SHOWN) begin
      failures_shown++;
      $display("CHECK FAILED %0.3f ns cycle %0d: %s", $realtime, cycle, what);
    end
  endfunction

  // A failure that repeats in every burst is printed a few times, then counted
  int repeats [string];

  function automatic void fail_repeated(string key, string what);
    if (!repeats.exists(key)) repeats[key] = 0;
    repeats[key]++;
    if (repeats[key] <= 3) fail(what);
    else                   failures++;
  endfunction

  function automatic void repeats_report();
    foreach (repeats[key]) begin
      if (repeats[key] > 3) $display("CHECK FAILED %0d times in all: %s", repeats[key], key);
    end
  endfunction

  function automatic void trace_line(string what);
    if (trace) $display("TRACE %0d %s", cycle, what);
  endfunction

  // Words for messages, chosen by a statement so that both simulators print
  // them alike
  function automatic string rw(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string either(bit flag, string when_set, string when_clear);
    if (flag) return when_set;
    return when_clear;
  endfunction

  function automatic void note(string what);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, what);
  endfunction

  // ==========================================================================
  // Random streams (own generator, so both simulators see one sequence)
  // ==========================================================================

  localparam int RNG_TEST  = 0;
  localparam int RNG_FE    = 1;
  localparam int RNG_SCHED = 2;
  localparam int RNG_DP    = 4;
  localparam int RNG_DATA  = 6;
  localparam int RNG_GAPS  = 7;
  localparam int STREAMS   = 12;

  longint unsigned rng_state [STREAMS];
  bit              rng_ready = 1'b0;

  function automatic void rng_seed(longint unsigned seed);
    for (int s = 0; s < STREAMS; s++) begin
      rng_state[s] = seed ^ (64'h9E37_79B9_7F4A_7C15 * (longint'(s) + 1));
      if (rng_state[s] == 0) rng_state[s] = 64'h1;
    end
    rng_ready = 1'b1;
  endfunction

  function automatic int unsigned rand32(int stream);
    longint unsigned x;
    if (!rng_ready) rng_seed(64'h5EED_0000_0000_0001);
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(rand32(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return (rand32(stream) % 100) < unsigned'(percent);
  endfunction

  function automatic line_t rand_line(int stream);
    line_t value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = rand32(stream);
    return value;
  endfunction

  // Fixed pseudo-random data from an address
  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t init_line(addr_t a);
    line_t value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = mix64({30'h0, a, 4'(i)} ^ 64'h1CE5_EED0);
    return value;
  endfunction

  // ==========================================================================
  // Knobs
  // ==========================================================================

  // Random stretches of a low ready, a held credit or an idle port, one
  // counter for each link
  localparam int GAP_RSP    = 0;
  localparam int GAP_CREDIT = 1;
  localparam int GAP_BURST  = 3;
  localparam int GAP_WRITE  = 5;
  localparam int GAPS       = 7;

  int gap_left [GAPS];

  function automatic bit gap_step(int gap, int percent, int longest);
    if (gap_left[gap] > 0) begin
      gap_left[gap]--;
      return 1'b1;
    end
    if (percent > 0 && chance(RNG_GAPS, percent)) begin
      gap_left[gap] = rand_range(RNG_GAPS, 1, longest) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  typedef struct {
    int perform_min;
    int perform_max;
    int window;
    bit writes_reversed;
    int read_latency_min;
    int read_latency_max;
    int wdone_min;
    int wdone_max;
    int credit_gap_pct;
    int credit_gap_max;
    int burst_gap_pct;
    int burst_gap_max;
    int wr_ready_gap_pct;
    int wr_ready_gap_max;
    int half_delay [2];
    int write_delay [2];
    bit in_order;
    bit hold_all;
    bit hold_writes;
    bit peak_rate;
    int conv_tail_delay;
    bit conv_wdone_gate;
    int reset_keep;
    bit reset_wr_ready;
  } sub_knobs_t;

  // Commands that the scheduler still holds when a core reset quiets the
  // ports are performed ahead of everything after the reset, or never
  localparam int KEEP_NONE  = 0;
  localparam int KEEP_ALL   = 1;
  localparam int KEEP_HALF0 = 2;
  localparam int KEEP_HALF1 = 3;

  sub_knobs_t  knobs [2];
  int          rsp_gap_pct        = 0;
  int          rsp_gap_max        = 0;
  bit          rsp_hold           = 1'b0;
  bit          device_fault       = 1'b0;
  bit          hold_line_on       = 1'b0;
  logic [29:0] hold_line          = '0;
  bit          ahb_through_reset  = 1'b0;
  bit          ahb_default_slave  = 1'b0;
  int          core_reset_lead_ps = 0;
  int          hclk_shift_ps      = 0;

  function automatic void knobs_default();
    for (int s = 0; s < 2; s++) begin
      knobs[s].perform_min      = 1;
      knobs[s].perform_max      = 6;
      knobs[s].window           = 8;
      knobs[s].writes_reversed  = 1'b0;
      knobs[s].read_latency_min = 6;
      knobs[s].read_latency_max = 14;
      knobs[s].wdone_min        = 3;
      knobs[s].wdone_max        = 9;
      knobs[s].credit_gap_pct   = 0;
      knobs[s].credit_gap_max   = 0;
      knobs[s].burst_gap_pct    = 0;
      knobs[s].burst_gap_max    = 0;
      knobs[s].wr_ready_gap_pct = 0;
      knobs[s].wr_ready_gap_max = 0;
      knobs[s].half_delay       = '{0, 0};
      knobs[s].write_delay      = '{0, 0};
      knobs[s].in_order         = 1'b0;
      knobs[s].hold_all         = 1'b0;
      knobs[s].hold_writes      = 1'b0;
      knobs[s].peak_rate        = 1'b0;
      knobs[s].conv_tail_delay  = 0;
      knobs[s].conv_wdone_gate  = 1'b0;
      knobs[s].reset_keep       = KEEP_NONE;
      knobs[s].reset_wr_ready   = 1'b0;
    end
    for (int g = 0; g < GAPS; g++) gap_left[g] = 0;
    rsp_gap_pct  = 0;
    rsp_gap_max  = 0;
    rsp_hold     = 1'b0;
    hold_line_on = 1'b0;
  endfunction

  // ==========================================================================
  // Region map as programmed
  // ==========================================================================

  entry_t      map_copy [2][256];
  int          first_paired_row [2][256];
  int          first_paired_window [2][256];
  logic [4:0]  first_buddy      [2][256];
  int          failed_device    [2][256];
  bit          conversion_running = 1'b0;

  function automatic void map_reset_copy();
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 256; r++) begin
        map_copy[s][r]         = '0;
        first_paired_row[s][r] = 0;
        first_paired_window[s][r] = 0;
        first_buddy[s][r]      = '0;
        failed_device[s][r]    = -1;
      end
    end
  endfunction

  function automatic entry_t entry_of(addr_t a);
    return map_copy[a[29]][addr_region(a)];
  endfunction

  // A line below the boundary row, or in it below the boundary window
  function automatic bit line_converted(addr_t a);
    int row;
    row = int'(addr_row(a));
    return row < first_paired_row[a[29]][addr_region(a)] ||
           (row == first_paired_row[a[29]][addr_region(a)] &&
            int'(addr_column(a)) < WINDOW_SIZE * first_paired_window[a[29]][addr_region(a)]);
  endfunction

  // ==========================================================================
  // DRAM contents, one burst for every line address
  // ==========================================================================

  burst_t dram [addr_t];
  bit     injected [addr_t];

  // Static methods of a class, so that the simulator keeps each one as a
  // single routine rather than copying it into every caller.
  class vls_dram;

    // The data path's own code, as far as the block can see it
    static function logic [63:0] private_check(logic [255:0] data);
      logic [63:0] value;
      value = 64'hA5C3_5A3C_0FF0_9669;
      for (int i = 0; i < 4; i++) value = {value[62:0], value[63]} ^ data[64*i +: 64];
      return value;
    endfunction

    static function burst_t unpaired(line_t line);
      return line_burst(line, private_check(line[255:0]), private_check(line[511:256]));
    endfunction

    // A burst in the unpaired layout carries the data path's own check
    static function bit is_unpaired(burst_t value);
      return value[256 +: 64] == private_check(value[0 +: 256]) &&
             value[576 +: 64] == private_check(value[320 +: 256]);
    endfunction

    static function burst_t paired(addr_t a, logic [4:0] buddy, line_t mine, line_t other);
      burst_t half0;
      burst_t half1;
      if (half_of(a, buddy) == 0) begin
        vls_code::pair_encode(mine, other, half0, half1);
        return half0;
      end
      vls_code::pair_encode(other, mine, half0, half1);
      return half1;
    endfunction

    static function burst_t first_value(addr_t a);
      logic [4:0] buddy;
      if (line_converted(a)) begin
        buddy = first_buddy[a[29]][addr_region(a)];
        return paired(a, buddy, init_line(a), init_line(other_bank(a, buddy)));
      end
      return unpaired(init_line(a));
    endfunction

    static function burst_t get(addr_t a);
      if (!dram.exists(a)) dram[a] = first_value(a);
      return dram[a];
    endfunction

    static function void put(addr_t a, burst_t value);
      dram[a] = value;
      if (injected.exists(a)) injected.delete(a);
    endfunction

    // Backdoor store of both halves of a pair from the data of its lines
    static function void put_pair(addr_t a, logic [4:0] buddy, line_t mine, line_t other);
      addr_t b;
      b = other_bank(a, buddy);
      put(a, paired(a, buddy, mine, other));
      put(b, paired(b, addr_bank(a), other, mine));
    endfunction

    // Stored symbol error: beat, device and symbol within the line's burst
    static function void corrupt(addr_t a, int beat, int device, int k, sym_t value);
      burst_t stored;
      stored = get(a);
      stored[320*beat + 32*device + 8*k +: 8] ^= value;
      dram[a]     = stored;
      injected[a] = 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Scheduler and data-path exchange, one set for each subchannel
  // ==========================================================================

  typedef struct {
    logic [6:0] tag;
    addr_t      addr;
    bit         raw;
    burst_t     data;
    bit         err;
    int         beats;
    longint     ready;
    bit         stray;
    bit         dirty;
  } rd_burst_t;

  rd_burst_t  rd_pending      [2][$];
  bit         tag_in_use      [2][128];
  addr_t      write_addr      [2][128];
  int         sched_backlog   [2];
  bit         dp_sending      [2];
  burst_t     wr_bursts       [2][int];
  int         wr_cmd_order    [2][$];
  int         wr_beat_order   [2][$];
  longint     wr_cmds_seen    [2];
  longint     wr_bursts_begun [2];
  bit         conv_last_held  [2];
  bit         rd_err_once     [addr_t];
  int         duplicate_next  [2];
  int         paired_conversion_reads = 0;
  int         strays_bursts           = 0;
  int         strays_beats            = 0;

  // Pair-tag traffic at the ports, kept while a test asks for it
  localparam int EV_READ_CMD    = 0;
  localparam int EV_WRITE_CMD   = 1;
  localparam int EV_READ_BACK   = 2;
  localparam int EV_BEATS       = 3;
  localparam int EV_PERFORMED   = 4;
  localparam int EV_WDONE       = 5;
  localparam int EV_RESET_KEPT  = 6;
  localparam int EV_RESET_DROP  = 7;

  typedef struct {
    longint     cycle;
    int         kind;
    addr_t      addr;
    logic [6:0] tag;
    bit         raw;
    bit         err;
  } pair_event_t;

  bit          pair_log_on = 1'b0;
  pair_event_t pair_log [2][$];

  function automatic void pair_event(int sub, int kind, addr_t a, logic [6:0] tag, bit raw, bit err = 1'b0);
    if (!pair_log_on || !tag[6]) return;
    pair_log[sub].push_back('{cycle: cycle, kind: kind, addr: a, tag: tag, raw: raw, err: err});
  endfunction

  // DRAM bus of each subchannel: at DDR5-6400 a BL16 burst, read or write,
  // takes 2.5 ns, which is 2.75 cycles of clk.
  localparam real PEAK_BURST_CYCLES = 2.75;

  real        bus_free    [2];
  longint     dram_reads  [2];
  longint     dram_writes [2];

  function automatic bit bus_ready(int sub);
    return !knobs[sub].peak_rate || real'(cycle) >= bus_free[sub];
  endfunction

  // Bursts start on whole cycles, so the fraction of a slot carries over
  // while the bus stays busy and is dropped only when it has been idle.
  function automatic void bus_take(int sub);
    if (real'(cycle) < bus_free[sub] + 1.0) bus_free[sub] = bus_free[sub] + PEAK_BURST_CYCLES;
    else                                    bus_free[sub] = real'(cycle) + PEAK_BURST_CYCLES;
  endfunction

  function automatic void exchange_reset(int sub);
    rd_pending[sub].delete();
    wr_bursts[sub].delete();
    wr_cmd_order[sub].delete();
    wr_beat_order[sub].delete();
    wr_cmds_seen[sub]    = 0;
    wr_bursts_begun[sub] = 0;
    duplicate_next[sub]  = 0;
    bus_free[sub]        = 0.0;
  endfunction

  // Write bursts leave in the order of their commands
  function automatic void write_order_check(int sub);
    int command_tag;
    int beat_tag;
    while (wr_cmd_order[sub].size() > 0 && wr_beat_order[sub].size() > 0) begin
      command_tag = wr_cmd_order[sub].pop_front();
      beat_tag    = wr_beat_order[sub].pop_front();
      if (command_tag != beat_tag) begin
        fail($sformatf("subchannel %0d: write burst with tag %h where command order wants %h",
                       sub, beat_tag, command_tag));
      end
    end
  endfunction

  // A read performed by the scheduler: data leaves the DRAM now
  function automatic void dp_read(int sub, logic [6:0] tag, addr_t a, bit raw);
    rd_burst_t item;
    entry_t    e;
    int        device;
    int        half;
    item.tag      = tag;
    item.addr     = a;
    item.raw      = raw;
    item.data     = vls_dram::get(a);
    item.err      = 1'b0;
    item.beats    = 2;
    item.stray    = 1'b0;
    item.dirty    = injected.exists(a);
    item.ready    = cycle + longint'(rand_range(RNG_DP + sub, knobs[sub].read_latency_min,
                                                knobs[sub].read_latency_max));
    e = entry_of(a);
    if (raw) begin
      if (vls_dram::is_unpaired(item.data)) begin
        fail($sformatf("raw read of %h tag %h found the unpaired layout", a, tag));
      end
      half = half_of(a, entry_buddy(e));
      item.ready += longint'(knobs[sub].half_delay[half]);
      if (device_fault) begin
        device = entry_device(e);
        for (int b = 0; b < 2; b++) item.data[320*b + 32*device +: 32] = rand32(RNG_DP + sub);
      end

      // A failed device that the map does not name shows as two errors
      device = failed_device[sub][addr_region(a)];
      if (device >= 0) begin
        for (int b = 0; b < 2; b++) item.data[320*b + 32*device +: 32] = rand32(RNG_DP + sub);
        item.dirty = 1'b1;
      end
    end else begin

      // The data path's own code flags a line that holds the paired layout.
      // A conversion meets one only if it reads a converted column again.
      if (!vls_dram::is_unpaired(item.data)) begin
        item.err = 1'b1;
        if (!tag[6]) begin
          fail($sformatf("pass-through read of %h tag %h found the paired layout", a, tag));
        end else begin
          paired_conversion_reads++;
          if (paired_conversion_reads <= 2) begin
            note($sformatf("conversion read of %h tag %h with raw 0 found the paired layout", a, tag));
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        item.data[320*b + 256 +: 32] = rand32(RNG_DP + sub);
        item.data[320*b + 288 +: 32] = rand32(RNG_DP + sub);
      end
      if (rd_err_once.exists(a)) begin
        item.err = 1'b1;
        rd_err_once.delete(a);
      end
    end
    rd_pending[sub].push_back(item);
    if (raw && duplicate_next[sub] > 0) begin
      duplicate_next[sub]--;
      item.stray = 1'b1;
      item.ready = item.ready + 1;
      rd_pending[sub].push_back(item);
      strays_bursts++;
      strays_beats += 2;
    end
  endfunction

  // A write performed by the scheduler: its beats must have arrived
  function automatic void dp_write(int sub, logic [6:0] tag, addr_t a, bit raw);
    burst_t beats;
    beats = wr_bursts[sub][int'(tag)];
    wr_bursts[sub].delete(int'(tag));
    pair_event(sub, EV_PERFORMED, a, tag, raw);
    if (raw) begin
      vls_dram::put(a, beats);
    end else begin
      if (beats[256 +: 64] != '0 || beats[576 +: 64] != '0) begin
        fail($sformatf("unpaired write %h tag %h has nonzero check positions", a, tag));
      end
      if (!vls_dram::is_unpaired(vls_dram::get(a))) begin
        fail($sformatf("write of %h tag %h with raw 0 over a line in the paired layout", a, tag));
      end
      vls_dram::put(a, vls_dram::unpaired(burst_line(beats)));
    end
  endfunction

  // Stray bursts sent by the data path as told
  function automatic void dp_stray(int sub, logic [6:0] tag, int beats);
    rd_burst_t item;
    item.tag      = tag;
    item.addr     = '0;
    item.raw      = 1'b0;
    item.data     = {rand_line(RNG_DP + sub), 128'h0};
    item.err      = 1'b0;
    item.beats    = beats;
    item.ready    = cycle;
    item.stray    = 1'b1;
    item.dirty    = 1'b0;
    rd_pending[sub].push_back(item);
    strays_bursts++;
    strays_beats += beats;
  endfunction

  // ==========================================================================
  // Front-end requests and AHB operations waiting to be driven
  // ==========================================================================

  typedef struct {
    addr_t  addr;
    bit     write;
    line_t  data;
    longint not_before;
    int     tag;
  } fe_req_t;

  fe_req_t fe_queue [$];
  bit      fe_busy = 1'b0;

  typedef struct {
    int          id;
    logic [31:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  int          ahb_next_id = 0;
  bit          ahb_done    [int];
  bit          ahb_error   [int];
  bit          ahb_dropped [int];
  logic [31:0] ahb_rdata   [int];

  // ==========================================================================
  // Port activity
  // ==========================================================================

  longint fe_accepts  = 0;
  longint fe_responses = 0;
  longint commands    [2];
  longint rd_beats    [2];
  longint wr_beats    [2];
  longint last_activity = 0;
  longint wr_beat_first [2];
  longint wr_beat_last  [2];
  longint wr_split      [2];
  bit     tags_lowest   = 1'b0;
  bit     fe_ready_now = 1'b0;
  longint rd_stalled    [2];
  longint rd_idle       [2];
  longint credit_empty  [2];
  longint req_stalled   = 0;
  int     ahb_phase    = 0;

  function automatic void activity();
    last_activity = cycle;
  endfunction

  // Cycle in which rst_n last rose, and the first cycle after it with
  // fe_req_ready high
  longint core_released = -1;
  longint fe_ready_rose = -1;

  // Writes that the block sends after the release of a core reset, up to the
  // cycle in which fe_req_ready rises. No request has been taken by then, so
  // each of them rewrites a held pair or recovers a conversion window.
  bit     resent_open    [2][128];
  int     resent_count   [2];
  int     resent_pending [2];
  longint resent_first   [2];
  longint resent_wdone   [2];

  function automatic void resent_start(int sub);
    for (int t = 0; t < 128; t++) resent_open[sub][t] = 1'b0;
    resent_count[sub]   = 0;
    resent_pending[sub] = 0;
    resent_first[sub]   = -1;
    resent_wdone[sub]   = -1;
  endfunction

  // A command seen in the cycle in which fe_req_ready rose left with it
  function automatic void resent_command(int sub, logic [6:0] tag);
    if (core_released < 0 || (fe_ready_rose >= 0 && fe_ready_rose != cycle)) return;
    if (resent_first[sub] < 0) resent_first[sub] = cycle;
    resent_count[sub]++;
    resent_pending[sub]++;
    resent_open[sub][tag] = 1'b1;
  endfunction

  function automatic void resent_done(int sub, logic [6:0] tag);
    if (!resent_open[sub][tag]) return;
    resent_open[sub][tag] = 1'b0;
    resent_pending[sub]--;
    resent_wdone[sub] = cycle;
  endfunction

  // Cycles in which one watched write first shows its command and its beat 0
  int     watch_write_tag  [2] = '{-1, -1};
  longint watch_cmd_cycle  [2];
  longint watch_beat_cycle [2];

endpackage
