// ============================================================================
// vls_sched_model.sv : command scheduler of one subchannel
// ============================================================================

module vls_sched_model
  import vls_ref_pkg::*;
  import vls_tb_pkg::*;
  import vls_sb_pkg::*;
#(
  parameter int SUB = 0
) (
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic        cmd_raw,
  input  logic [28:0] cmd_addr,
  input  logic [6:0]  cmd_tag,
  output logic        credit,
  output logic        wdone_valid,
  output logic [6:0]  wdone_tag
);

  localparam int CREDITS      = 16;
  localparam int REVERSE_WAIT = 12;

  typedef struct {
    bit         write;
    bit         raw;
    addr_t      addr;
    logic [6:0] tag;
    longint     due;
  } command_t;

  typedef struct {
    logic [6:0] tag;
    addr_t      addr;
    longint     due;
  } wdone_t;

  command_t queue  [$];
  wdone_t   wdones [$];
  int       taken      = 0;
  int       owed       = 0;

  initial begin
    credit      = 1'b0;
    wdone_valid = 1'b0;
    wdone_tag   = '0;
  end

  // ==========================================================================
  // One cycle, called at the falling edge of clk
  // ==========================================================================

  function automatic void tick();
    command_t command;
    int       limit;
    int       eligible [$];
    int       pick;
    int       found;
    int       index;

    if (!rst_n_drive) begin
      queue.delete();
      wdones.delete();
      taken       = 0;
      owed        = 0;
      credit      = 1'b0;
      wdone_valid = 1'b0;
      for (int t = 0; t < 128; t++) tag_in_use[SUB][t] = 1'b0;
      exchange_reset(SUB);
      vls_scoreboard::conversion_reset(SUB);
      sched_backlog[SUB] = 0;
      return;
    end

    // Command from the block in this cycle
    if (core_live && cmd_valid === 1'b1) begin
      if ($isunknown({cmd_write, cmd_raw, cmd_addr, cmd_tag})) begin
        fail($sformatf("subchannel %0d: command with unknown fields", SUB));
      end else begin
        commands[SUB]++;
        activity();
        if (taken >= CREDITS) fail($sformatf("subchannel %0d: command sent without a credit", SUB));
        taken++;
        if (tag_in_use[SUB][cmd_tag]) begin
          fail($sformatf("subchannel %0d: command tag %h reused before its command finished", SUB, cmd_tag));
        end
        tag_in_use[SUB][cmd_tag] = 1'b1;
        command.write = cmd_write;
        command.raw   = cmd_raw;
        command.addr  = {1'(SUB), cmd_addr};
        command.tag   = cmd_tag;
        command.due   = cycle + 1 + longint'(rand_range(RNG_SCHED + SUB, knobs[SUB].perform_min,
                                                        knobs[SUB].perform_max));
        trace_line($sformatf("cmd%0d tag %h %s raw %0d %h", SUB, cmd_tag, rw(cmd_write),
                             cmd_raw, command.addr));
        index = vls_scoreboard::command(SUB, cmd_write, cmd_raw, command.addr, cmd_tag);

        // Held writes: one half of a pair, or the last writes of a conversion row
        if (cmd_write && cmd_raw && cmd_tag[6] && index < 0) begin
          command.due += longint'(knobs[SUB].write_delay[cmd_tag[0]]);
        end
        if (index >= 2 * COLUMNS - 2) command.due += longint'(knobs[SUB].conv_tail_delay);
        queue.push_back(command);
        if (cmd_write && int'(cmd_tag) == watch_write_tag[SUB] && watch_cmd_cycle[SUB] < 0) begin
          watch_cmd_cycle[SUB] = cycle;
        end
        if (cmd_write) begin
          wr_cmds_seen[SUB]++;
          wr_cmd_order[SUB].push_back(int'(cmd_tag));
          write_order_check(SUB);
        end
      end
    end

    // Perform one command from the window, in any order
    limit = (queue.size() < knobs[SUB].window) ? queue.size() : knobs[SUB].window;
    if (knobs[SUB].hold_all || !bus_ready(SUB)) limit = 0;
    for (int i = 0; i < limit; i++) begin
      if (queue[i].due <= cycle &&
          (!queue[i].write || wr_bursts[SUB].exists(int'(queue[i].tag))) &&
          !(hold_line_on && queue[i].write && !queue[i].tag[6] && queue[i].addr == hold_line)) begin
        eligible.push_back(i);
      end
    end

    // Reversed writes wait a while, so that the later write of a pair goes first
    if (knobs[SUB].writes_reversed) begin
      for (int j = eligible.size() - 1; j >= 0; j--) begin
        if (queue[eligible[j]].write && queue[eligible[j]].due + longint'(REVERSE_WAIT) > cycle) eligible.delete(j);
      end
    end
    if (eligible.size() > 0) begin
      pick = eligible[0];
      if (knobs[SUB].writes_reversed) begin
        found = -1;
        foreach (eligible[j]) if (queue[eligible[j]].write) found = eligible[j];
        pick = (found >= 0) ? found : eligible[rand_range(RNG_SCHED + SUB, 0, eligible.size() - 1)];
      end else if (!knobs[SUB].in_order) begin
        pick = eligible[rand_range(RNG_SCHED + SUB, 0, eligible.size() - 1)];
      end
      command = queue[pick];
      queue.delete(pick);
      owed++;
      bus_take(SUB);
      trace_line($sformatf("do%0d  tag %h", SUB, command.tag));
      if (command.write) begin
        dram_writes[SUB]++;
        dp_write(SUB, command.tag, command.addr, command.raw);
        wdones.push_back('{tag: command.tag, addr: command.addr,
                           due: cycle + longint'(rand_range(RNG_SCHED + SUB, knobs[SUB].wdone_min,
                                                            knobs[SUB].wdone_max))});
      end else begin
        dram_reads[SUB]++;
        dp_read(SUB, command.tag, command.addr, command.raw);
      end
    end
    sched_backlog[SUB] = queue.size() + wdones.size();
    if (taken >= CREDITS) credit_empty[SUB]++;

    // Credits, at most one a cycle
    credit = 1'b0;
    if (owed > 0 && !gap_step(GAP_CREDIT + SUB, knobs[SUB].credit_gap_pct, knobs[SUB].credit_gap_max)) begin
      credit = 1'b1;
      owed--;
      taken--;
    end

    // Write completions, one a cycle
    wdone_valid = 1'b0;
    found = -1;
    conv_last_held[SUB] = 1'b0;
    foreach (wdones[j]) begin
      if (found < 0 && wdones[j].due <= cycle) begin
        if (knobs[SUB].conv_wdone_gate && vls_scoreboard::conversion_last_wdone(SUB, wdones[j].tag)) begin
          conv_last_held[SUB] = 1'b1;
        end else begin
          found = j;
        end
      end
    end
    if (found >= 0) begin
      wdone_valid = 1'b1;
      wdone_tag   = wdones[found].tag;
      tag_in_use[SUB][wdones[found].tag] = 1'b0;
      trace_line($sformatf("wdn%0d tag %h", SUB, wdones[found].tag));
      vls_scoreboard::wdone(SUB, wdones[found].tag, wdones[found].addr, cycle);
      wdones.delete(found);
    end
  endfunction

endmodule
