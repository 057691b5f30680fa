// ============================================================================
// vls_beat_fifo.sv : beat register and two-beat skid of a read port
// ============================================================================

module vls_beat_fifo #(
  parameter int WIDTH = 329
) (
  input  logic             clk,
  input  logic             rst,

  // Port side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  // Tracker side
  input  logic             pop,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] next
);

  logic [WIDTH-1:0] slot_0;
  logic [WIDTH-1:0] slot_1;
  logic [WIDTH-1:0] slot_2;
  logic [1:0]       head_ptr;
  logic [1:0]       tail_ptr;
  logic [1:0]       next_ptr;
  logic [1:0]       count_next;

  function automatic logic [1:0] step(input logic [1:0] ptr);
    return (ptr == 2'd2) ? 2'd0 : ptr + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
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

  assign next_ptr = step(head_ptr);

  always_comb begin
    case (head_ptr)
      2'd1:    head = slot_1;
      2'd2:    head = slot_2;
      default: head = slot_0;
    endcase
    case (next_ptr)
      2'd1:    next = slot_1;
      2'd2:    next = slot_2;
      default: next = slot_0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  // Ready is registered, so it looks at the count after this cycle: one free
  // place is enough for the beat that may arrive next cycle.
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count    <= '0;
      ready    <= 1'b0;
    end else begin
      if (push) begin
        tail_ptr <= step(tail_ptr);
      end
      if (pop) begin
        head_ptr <= next_ptr;
      end
      count <= count_next;
      ready <= count_next != 2'd3;
    end
  end

endmodule
