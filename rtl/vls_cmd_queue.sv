// ============================================================================
// vls_cmd_queue.sv : scheduler command queue and credit counter
// ============================================================================

module vls_cmd_queue
  import vls_pkg::*;
(
  input  logic              clk,
  input  logic              data_clk,
  input  logic              rst,

  // Up to two commands a cycle, in order: {write, raw, address, tag}. A
  // command is offered before it is known to be pushed. Only a single
  // command pushed as direct may pass the queue.
  input  logic              offer,
  input  logic              push_direct,
  input  logic              push_first,
  input  logic              push_second,
  input  logic [CMD_W+8:0]  first_command,
  input  logic [CMD_W+8:0]  second_command,
  output logic [2:0]        count,
  output logic              write_sent,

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
  logic             bypass;
  logic             direct;
  logic             stored_first;
  logic             queue_send;
  logic             send;
  logic [CMD_W+8:0] head;
  logic [CMD_W+8:0] out_command;

  // A command that finds the queue empty and a credit free goes straight to
  // the port register, so that it leaves in the cycle after its push like
  // the write beat pushed with it
  assign bypass       = (count == 3'd0) & (credits != 5'd0);
  assign direct       = push_direct & bypass;
  assign stored_first = push_first & ~direct;
  assign queue_send   = (count != 3'd0) & (credits != 5'd0);
  assign send         = queue_send | direct;
  assign second_ptr   = tail_ptr + 2'd1;
  assign head         = slot[head_ptr];
  assign out_command  = bypass ? first_command : head;
  assign write_sent   = send & out_command[CMD_W+8];

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // The free places after the tail take an offered command whether it is
  // pushed or not, so that the late push moves only the pointers. A second
  // command always follows a first one that is stored.
  always_ff @(posedge data_clk) begin
    if (offer && count <= 3'd3) begin
      slot[tail_ptr] <= first_command;
    end
    if (offer && count <= 3'd2) begin
      slot[second_ptr] <= second_command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count    <= '0;
    end else begin
      tail_ptr <= tail_ptr + {1'b0, stored_first} + {1'b0, push_second};
      if (queue_send) begin
        head_ptr <= head_ptr + 2'd1;
      end
      count <= count + {2'b0, stored_first} + {2'b0, push_second} - {2'b0, queue_send};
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
        cmd_write <= out_command[CMD_W+8];
        cmd_raw   <= out_command[CMD_W+7];
      end
    end
  end

  // The address and tag load on an offered command too, so that the late
  // push reaches only valid, write and raw
  always_ff @(posedge data_clk) begin
    if (queue_send || (bypass && offer)) begin
      cmd_addr <= out_command[CMD_W+6:TAG_W];
      cmd_tag  <= out_command[TAG_W-1:0];
    end
  end

endmodule
