// ============================================================================
// vls_cmd_queue.sv : scheduler command queue and credit counter
// ============================================================================

module vls_cmd_queue
  import vls_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Up to two commands a cycle, in order: {write, raw, address, tag}
  input  logic              push_first,
  input  logic              push_second,
  input  logic [CMD_W+8:0]  first_command,
  input  logic [CMD_W+8:0]  second_command,
  output logic [2:0]        count,

  // Scheduler
  input  logic              credit,
  output logic              cmd_valid,
  output logic              cmd_write,
  output logic              cmd_raw,
  output logic [CMD_W-1:0]  cmd_addr,
  output logic [TAG_W-1:0]  cmd_tag
);

  localparam int DEPTH = 4;

  logic [CMD_W+8:0] slot [DEPTH];
  logic [1:0]       head_ptr;
  logic [1:0]       tail_ptr;
  logic [1:0]       second_ptr;
  logic [4:0]       credits;
  logic             credit_q;
  logic             send;
  logic [CMD_W+8:0] head;

  assign second_ptr = push_first ? tail_ptr + 2'd1 : tail_ptr;
  assign send       = (count != 3'd0) & (credits != 5'd0);
  assign head       = slot[head_ptr];

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push_first) begin
      slot[tail_ptr] <= first_command;
    end
    if (push_second) begin
      slot[second_ptr] <= second_command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count    <= '0;
    end else begin
      tail_ptr <= tail_ptr + {1'b0, push_first} + {1'b0, push_second};
      if (send) begin
        head_ptr <= head_ptr + 2'd1;
      end
      count <= count + {2'b0, push_first} + {2'b0, push_second} - {2'b0, send};
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits  <= 5'(CREDITS);
    end else begin
      credit_q <= credit;
      credits  <= credits + {4'b0, credit_q} - {4'b0, send};
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  // Write and raw are control outputs, so they see reset like valid
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_raw   <= 1'b0;
    end else begin
      cmd_valid <= send;
      if (send) begin
        cmd_write <= head[CMD_W+8];
        cmd_raw   <= head[CMD_W+7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cmd_addr  <= head[CMD_W+6:TAG_W];
      cmd_tag   <= head[TAG_W-1:0];
    end
  end

endmodule
