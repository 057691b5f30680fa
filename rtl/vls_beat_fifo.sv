// ============================================================================
// vls_beat_fifo.sv : beat register and two-beat skid of a read port
// ============================================================================

module vls_beat_fifo #(
  parameter int DATA_W = 320,
  parameter int META_W = 9,
  parameter int NEXT_W = 9
) (
  input  logic              clk,
  input  logic              data_clk,
  input  logic              rst,

  // Port side
  input  logic              push_valid,
  input  logic [DATA_W-1:0] push_data,
  input  logic [META_W-1:0] push_meta,
  output logic              ready,

  // Tracker side
  input  logic              pop,
  output logic [1:0]        count,
  output logic [DATA_W-1:0] head_data,
  output logic [META_W-1:0] head_meta,
  output logic [NEXT_W-1:0] next_meta
);

  logic [DATA_W-1:0] slot_0;
  logic [DATA_W-1:0] slot_1;
  logic [DATA_W-1:0] slot_2;
  logic [1:0]        head_ptr;
  logic [1:0]        tail_ptr;
  logic              push;
  logic              ready_q;
  logic [1:0]        count_stay;
  logic [1:0]        count_push;

  function automatic logic [1:0] step(input logic [1:0] ptr);
    return (ptr == 2'd2) ? 2'd0 : ptr + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // The data has a clock of its own, which the user may stop while no beat
  // that it would read can arrive
  always_ff @(posedge data_clk) begin
    if (push && tail_ptr == 2'd0) begin
      slot_0 <= push_data;
    end
    if (push && tail_ptr == 2'd1) begin
      slot_1 <= push_data;
    end
    if (push && tail_ptr == 2'd2) begin
      slot_2 <= push_data;
    end
  end

  always_comb begin
    case (head_ptr)
      2'd1:    head_data = slot_1;
      2'd2:    head_data = slot_2;
      default: head_data = slot_0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Tags and flags
  // --------------------------------------------------------------------------

  // Tag, last and error of the beats in order, head first, so that the
  // tracker decodes the head straight from registers. Pop comes late and
  // only picks between two prepared values.
  logic [META_W-1:0] meta_q     [3];
  logic [META_W-1:0] meta_stay  [3];
  logic [META_W-1:0] meta_shift [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      meta_stay[i] = (push && count == 2'(i)) ? push_meta : meta_q[i];
    end
    meta_shift[0] = (push && count == 2'd1) ? push_meta : meta_q[1];
    meta_shift[1] = (push && count == 2'd2) ? push_meta : meta_q[2];
    meta_shift[2] = meta_q[2];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      meta_q[i] <= pop ? meta_shift[i] : meta_stay[i];
    end
  end

  assign head_meta = meta_q[0];
  assign next_meta = meta_q[1][NEXT_W-1:0];

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  // Ready is registered, so it looks at the count after this cycle: one free
  // place is enough for the beat that may arrive next cycle. The count is
  // prepared for both cases of the port's valid, which only picks one. The
  // port's ready has a twin for the logic here, so that its own flop drives
  // the port alone.
  assign push       = push_valid & ready_q;
  assign count_stay = count - {1'b0, pop};
  assign count_push = count_stay + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count    <= '0;
      ready    <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      if (push) begin
        tail_ptr <= step(tail_ptr);
      end
      if (pop) begin
        head_ptr <= step(head_ptr);
      end
      count   <= push ? count_push : count_stay;
      ready   <= push ? (count_push != 2'd3) : (count_stay != 2'd3);
      ready_q <= push ? (count_push != 2'd3) : (count_stay != 2'd3);
    end
  end

endmodule
