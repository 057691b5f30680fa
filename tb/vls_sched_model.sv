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
  int       reset_edge = -1;

  initial begin
    credit      = 1'b0;
    wdone_valid = 1'b0;
    wdone_tag   = '0;
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // A command sent at edges 0 to 3 of a core reset joins the queue without
  // the scoreboard, which has dropped every request by then
  function automatic void reset_command();
    command_t command;
    if ($isunknown({cmd_write, cmd_raw, cmd_addr, cmd_tag})) begin
      fail($sformatf("subchannel %0d: command with unknown fields in a core reset", SUB));
      return;
    end
    commands[SUB]++;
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
    command.due   = cycle;
    queue.push_back(command);
    write_addr[SUB][cmd_tag] = command.addr;
    trace_line($sformatf("cmd%0d tag %h %s raw %0d %h in reset", SUB, cmd_tag, rw(cmd_write), cmd_raw,
                         command.addr));
    pair_event(SUB, cmd_write ? EV_WRITE_CMD : EV_READ_CMD, command.addr, cmd_tag, cmd_raw);
    if (cmd_write) begin
      wr_cmds_seen[SUB]++;
      wr_cmd_order[SUB].push_back(int'(cmd_tag));
      write_order_check(SUB);
    end
  endfunction

  function automatic bit kept(command_t command);
    case (knobs[SUB].reset_keep)
      KEEP_ALL:   return 1'b1;
      KEEP_HALF0: return command.tag[6] && !command.tag[0];
      KEEP_HALF1: return command.tag[6] && command.tag[0];
      default:    return 1'b0;
    endcase
  endfunction

  // Kept writes reach the DRAM now, ahead of every later command, if both
  // of their beats have arrived. Everything else is dropped with its beats.
  // A kept read has no effect that the block could see.
  function automatic void reset_settle();
    foreach (queue[i]) begin
      if (queue[i].write && kept(queue[i]) && wr_bursts[SUB].exists(int'(queue[i].tag))) begin
        trace_line($sformatf("do%0d  tag %h kept over the reset", SUB, queue[i].tag));
        pair_event(SUB, EV_RESET_KEPT, queue[i].addr, queue[i].tag, queue[i].raw);
        dram_writes[SUB]++;
        dp_write(SUB, queue[i].tag, queue[i].addr, queue[i].raw);
      end else begin
        pair_event(SUB, EV_RESET_DROP, queue[i].addr, queue[i].tag, queue[i].raw);
      end
    end
    queue.delete();
    taken = 0;
    owed  = 0;
    for (int t = 0; t < 128; t++) tag_in_use[SUB][t] = 1'b0;
    exchange_reset(SUB);
    sched_backlog[SUB] = 0;
  endfunction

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

    // Core reset: commands up to edge 3 are still taken, then the queue is
    // settled once the ports must be quiet
    if (!rst_n_drive) begin
      reset_edge++;
      if (reset_edge == 0) begin
        wdones.delete();
        credit      = 1'b0;
        wdone_valid = 1'b0;
        vls_scoreboard::conversion_reset(SUB);
      end
      if (reset_edge == 4) reset_settle();
      if (reset_edge <= 3) begin
        if (cmd_valid === 1'b1) reset_command();
      end else if (cmd_valid !== 1'b0) begin
        fail($sformatf("subchannel %0d: command valid at edge %0d of a core reset", SUB, reset_edge));
      end
      return;
    end
    if (reset_edge >= 0 && reset_edge < 4) reset_settle();
    if (reset_edge >= 0) resent_start(SUB);
    reset_edge = -1;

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
        write_addr[SUB][cmd_tag] = command.addr;
        pair_event(SUB, cmd_write ? EV_WRITE_CMD : EV_READ_CMD, command.addr, cmd_tag, cmd_raw);
        index = vls_scoreboard::command(SUB, cmd_write, cmd_raw, command.addr, cmd_tag);

        // Held writes: one half of a pair, or the last writes of a conversion row
        if (cmd_write && cmd_raw && cmd_tag[6] && index < 0) begin
          command.due += longint'(knobs[SUB].write_delay[cmd_tag[0]]);
        end
        if (index >= 0 && vls_scoreboard::conversion_writes_after(SUB, command.addr, index) < 2) begin
          command.due += longint'(knobs[SUB].conv_tail_delay);
        end
        queue.push_back(command);
        if (cmd_write && int'(cmd_tag) == watch_write_tag[SUB] && watch_cmd_cycle[SUB] < 0) begin
          watch_cmd_cycle[SUB] = cycle;
        end
        if (cmd_write) begin
          wr_cmds_seen[SUB]++;
          wr_cmd_order[SUB].push_back(int'(cmd_tag));
          write_order_check(SUB);
          resent_command(SUB, cmd_tag);
        end
      end
    end

    // Perform one command from the window, in any order
    limit = (queue.size() < knobs[SUB].window) ? queue.size() : knobs[SUB].window;
    if (knobs[SUB].hold_all || !bus_ready(SUB)) limit = 0;
    for (int i = 0; i < limit; i++) begin
      if (queue[i].due <= cycle &&
          (!queue[i].write || (wr_bursts[SUB].exists(int'(queue[i].tag)) && !knobs[SUB].hold_writes)) &&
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
      pair_event(SUB, EV_WDONE, wdones[found].addr, wdones[found].tag, 1'b1);
      vls_scoreboard::wdone(SUB, wdones[found].tag, wdones[found].addr, cycle);
      resent_done(SUB, wdones[found].tag);
      wdones.delete(found);
    end
  endfunction

endmodule
