// ============================================================================
// vls_cell_tb.sv : scan flop and clock gate models against Liberty
// ============================================================================

module vls_cell_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  function automatic void fail(string what);
    failures++;
    $display("CHECK FAILED %0.3f ns: %s", $realtime, what);
  endfunction

  // ==========================================================================
  // SDFHx1 in each flavour
  // ==========================================================================

  // Liberty: ff (IQN, IQNN), clocked_on CLK,
  // next_state (!D * !SE) + (!D * !SI) + (SE * !SI), and QN = IQN
  function automatic logic flop_next(logic d, logic se, logic si);
    return (!d && !se) || (!d && !si) || (se && !si);
  endfunction

  logic       clock = 1'b0;
  logic       d     = 1'b0;
  logic       se    = 1'b0;
  logic       si    = 1'b0;
  wire  [2:0] qn;

  SDFHx1_ASAP7_75t_R  u_flop_r  (.QN(qn[0]), .D(d), .SE(se), .SI(si), .CLK(clock));
  SDFHx1_ASAP7_75t_L  u_flop_l  (.QN(qn[1]), .D(d), .SE(se), .SI(si), .CLK(clock));
  SDFHx1_ASAP7_75t_SL u_flop_sl (.QN(qn[2]), .D(d), .SE(se), .SI(si), .CLK(clock));

  task automatic check_flops();
    logic want;
    for (int pattern = 0; pattern < 8; pattern++) begin
      {d, se, si} = 3'(pattern);
      #1;
      clock = 1'b1;
      #1;
      want = flop_next(d, se, si);
      if (qn !== {3{want}}) fail($sformatf("SDFHx1 D=%b SE=%b SI=%b: QN %b, want %b", d, se, si, qn, want));

      // No edge, no change
      {d, se, si} = ~3'(pattern);
      #1;
      if (qn !== {3{want}}) fail($sformatf("SDFHx1 QN moved to %b with the clock high", qn));
      clock = 1'b0;
      #1;
      if (qn !== {3{want}}) fail($sformatf("SDFHx1 QN moved to %b at a falling edge", qn));
    end
  endtask

  // ==========================================================================
  // ICGx1
  // ==========================================================================

  // Liberty: latch_posedge_precontrol, IQ follows ENA + SE while CLK is low
  // and holds while it is high, and GCLK = CLK & IQ
  logic gate_clock = 1'b0;
  logic enable     = 1'b0;
  logic test       = 1'b0;
  wire  gated;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated), .ENA(enable), .SE(test), .CLK(gate_clock));

  task automatic check_gate();
    logic open;
    for (int pattern = 0; pattern < 4; pattern++) begin
      {enable, test} = 2'(pattern);
      open = enable | test;
      #1;
      if (gated !== 1'b0) fail($sformatf("ICGx1 GCLK %b with CLK low", gated));
      gate_clock = 1'b1;
      #1;
      if (gated !== open) fail($sformatf("ICGx1 ENA=%b SE=%b: GCLK %b, want %b", enable, test, gated, open));

      // The latch holds while CLK is high
      {enable, test} = ~2'(pattern);
      #1;
      if (gated !== open) fail($sformatf("ICGx1 GCLK followed ENA and SE to %b with CLK high", gated));
      gate_clock = 1'b0;
      #1;
      if (gated !== 1'b0) fail($sformatf("ICGx1 GCLK %b after CLK fell", gated));
    end
  endtask

  initial begin
    check_flops();
    check_gate();
    $display("FIGURE cell_model_faults %0d", failures);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
