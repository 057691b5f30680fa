// ============================================================================
// vls_gate_edges.sv : clock edges of every clock gate in a window
// ============================================================================

module vls_gate_edges (
  input logic gclk
);

  timeunit 1ns;
  timeprecision 100fs;

  longint from_ns;
  longint to_ns;
  bit     counting;
  longint edges;
  longint run_edges;
  string  path;

  initial begin
    counting = $value$plusargs("gate_edges_from_ns=%d", from_ns)
             & $value$plusargs("gate_edges_to_ns=%d", to_ns);
    edges = 0;
    run_edges = 0;
    path = $sformatf("%m");
  end

  // Rises to and from X count too, so that an unknown gate output is not missed
  always @(posedge gclk) begin
    run_edges++;
    if (counting && $realtime >= real'(from_ns) && $realtime < real'(to_ns)) begin
      edges++;
    end
  end

  final begin
    if (counting) begin
      $display("GATE_EDGES %s from %0d to %0d ns: %0d edges, %0d in the run", path, from_ns, to_ns, edges,
               run_edges);
    end
  end

endmodule

bind vls_clock_gate vls_gate_edges u_gate_edges (
  .gclk (gclk)
);
