// ============================================================================
// vls_fe_agent.sv : front-end request driver and response checker
// ============================================================================

module vls_fe_agent
  import vls_ref_pkg::*;
  import vls_tb_pkg::*;
  import vls_sb_pkg::*;
(
  output logic         fe_req_valid,
  input  logic         fe_req_ready,
  output logic [29:0]  fe_req_addr,
  output logic         fe_req_write,
  output logic [5:0]   fe_req_tag,
  output logic [511:0] fe_req_data,
  input  logic         fe_rsp_valid,
  output logic         fe_rsp_ready,
  input  logic [5:0]   fe_rsp_tag,
  input  logic         fe_rsp_write,
  input  logic [1:0]   fe_rsp_status,
  input  logic [511:0] fe_rsp_data
);

  bit           tag_busy [64];
  fe_req_t      current;
  bit           presenting  = 1'b0;
  int           current_tag = 0;
  bit           rsp_held    = 1'b0;
  logic [520:0] rsp_shown   = '0;
  longint       rsp_first   = 0;

  initial begin
    fe_req_valid = 1'b0;
    fe_req_addr  = '0;
    fe_req_write = 1'b0;
    fe_req_tag   = '0;
    fe_req_data  = '0;
    fe_rsp_ready = 1'b0;
    foreach (tag_busy[t]) tag_busy[t] = 1'b0;
  end

  // A write to an unpaired line waits for an earlier write to that line,
  // because the scheduler may perform the two in either order.
  function automatic bit hazard(fe_req_t request);
    kind_t kind;
    if (!request.write) return 1'b0;
    kind = kind_of(entry_of(request.addr), request.addr);
    if (kind == KIND_PAIRED || kind == KIND_MAP_ERROR) return 1'b0;
    return pending.exists(request.addr);
  endfunction

  function automatic int free_tag(int wanted);
    int start;
    if (wanted >= 0) return tag_busy[wanted] ? -1 : wanted;
    start = tags_lowest ? 0 : rand_range(RNG_FE, 0, 63);
    for (int i = 0; i < 64; i++) begin
      if (!tag_busy[(start + i) % 64]) return (start + i) % 64;
    end
    return -1;
  endfunction

  // ==========================================================================
  // One cycle, called at the falling edge of clk
  // ==========================================================================

  function automatic void tick();
    int tag;

    if (!rst_n_drive) begin
      presenting   = 1'b0;
      rsp_held     = 1'b0;
      fe_req_valid = 1'b0;
      fe_rsp_ready = 1'b0;
      foreach (tag_busy[t]) tag_busy[t] = 1'b0;
      fe_busy = 1'b0;
      return;
    end

    // Requests
    if (!presenting && fe_queue.size() > 0 && fe_queue[0].not_before <= cycle + 1 &&
        !hazard(fe_queue[0])) begin
      tag = free_tag(fe_queue[0].tag);
      if (tag >= 0) begin
        current       = fe_queue.pop_front();
        current_tag   = tag;
        tag_busy[tag] = 1'b1;
        presenting    = 1'b1;
      end
    end
    fe_req_valid = presenting;
    if (presenting) begin
      fe_req_addr  = current.addr;
      fe_req_write = current.write;
      fe_req_tag   = 6'(current_tag);
      fe_req_data  = current.data;
    end
    if (presenting && fe_req_ready !== 1'b1) req_stalled++;
    if (presenting && core_live && fe_req_ready === 1'b1) begin
      trace_line($sformatf("req  tag %0d %s %h", current_tag, rw(current.write),
                           current.addr));
      vls_scoreboard::accept(current_tag, current.addr, current.write, current.data, cycle + 1);
      fe_accepts++;
      activity();
      presenting = 1'b0;
    end
    fe_busy = presenting;

    // Responses
    fe_rsp_ready = !gap_step(GAP_RSP, rsp_gap_pct, rsp_gap_max) && !rsp_hold;
    if (!core_live) return;
    if (rsp_held && (fe_rsp_valid !== 1'b1 ||
                     {fe_rsp_tag, fe_rsp_write, fe_rsp_status, fe_rsp_data} !== rsp_shown)) begin
      fail("fe_rsp_valid or its payload changed before the transfer");
    end
    if (fe_rsp_valid === 1'b1) begin
      if ($isunknown({fe_rsp_tag, fe_rsp_write, fe_rsp_status})) begin
        fail("response with an unknown tag, write flag or status");
        return;
      end
      if (!rsp_held) rsp_first = cycle;
      if (fe_rsp_ready) begin
        trace_line($sformatf("rsp  tag %0d status %0d", fe_rsp_tag, fe_rsp_status));
        vls_scoreboard::response(int'(fe_rsp_tag), fe_rsp_write, fe_rsp_status, fe_rsp_data, rsp_first);
        tag_busy[fe_rsp_tag] = 1'b0;
        rsp_held = 1'b0;
        activity();
      end else begin
        rsp_held  = 1'b1;
        rsp_shown = {fe_rsp_tag, fe_rsp_write, fe_rsp_status, fe_rsp_data};
      end
    end else begin
      rsp_held = 1'b0;
    end
  endfunction

endmodule
