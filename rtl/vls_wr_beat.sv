// ============================================================================
// vls_wr_beat.sv : write-beat output register and one-beat buffer
// ============================================================================

module vls_wr_beat
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst,

  // One beat a cycle while the count is at most one, or both beats of a
  // burst into an empty queue. A beat is offered before it is known to be
  // taken.
  input  logic               offer,
  input  logic               push,
  input  logic               push_both,
  input  logic [BEAT_W-1:0]  push_data,
  input  logic [BEAT_W-1:0]  second_data,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic               push_last,
  output logic [1:0]         count,

  // A write command leaves the command queue
  input  logic               write_sent,

  // Data-path write port
  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [BEAT_W-1:0]  wr_data,
  output logic [TAG_W-1:0]   wr_tag,
  output logic               wr_last
);

  // The buffer holds a beat only while the output register holds one
  logic              output_full;
  logic              output_armed;
  logic              buffer_valid;
  logic              buffer_armed;
  logic [BEAT_W-1:0] buffer_data;
  logic [TAG_W-1:0]  buffer_tag;
  logic              buffer_last;
  logic              empty;
  logic [2:0]        sent_q;
  logic              sent_any;
  logic              arm_output;
  logic              arm_buffer;
  logic              arm_push;
  logic              arm;
  logic              output_armed_now;
  logic              buffer_armed_now;
  logic              push_armed;
  logic              pop;
  logic              output_free;
  logic              output_fill;
  logic              output_full_next;
  logic              output_armed_next;
  logic              output_take;
  logic              buffer_take;

  assign empty = ~output_full;
  assign count = {1'b0, output_full} + {1'b0, buffer_valid};

  // --------------------------------------------------------------------------
  // Command order
  // --------------------------------------------------------------------------

  // The first beat of a burst waits, with valid low, until its write command
  // has left, so that no beat goes ahead of its command. Commands and bursts
  // leave in the same order, so a count of commands sent and not yet matched
  // is enough. At most one first beat waits at a time, and it is armed where
  // it stands, which keeps wr_ready off the count.
  assign sent_any   = (sent_q != 3'd0) | write_sent;
  assign arm_output = sent_any & output_full & ~output_armed;
  assign arm_buffer = sent_any & buffer_valid & ~buffer_armed;
  assign arm_push   = sent_any & push & ~push_last & ~(output_full & ~output_armed)
                    & ~(buffer_valid & ~buffer_armed);

  assign arm              = arm_output | arm_buffer | arm_push;
  assign output_armed_now = output_armed | arm_output;
  assign buffer_armed_now = buffer_armed | arm_buffer;
  assign push_armed       = push_last | arm_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= '0;
    end else begin
      sent_q <= sent_q + 3'(write_sent) - 3'(arm);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // wr_ready drives the output load enable directly, so that the port can
  // move one beat in every cycle. The port's valid has a twin for the logic
  // here, so that its own flop drives the port alone.
  assign pop         = output_full & output_armed & wr_ready;
  assign output_free = ~output_full | pop;
  assign output_fill = output_free & (buffer_valid | push);

  always_comb begin
    if (!output_free) begin
      output_full_next  = 1'b1;
      output_armed_next = output_armed_now;
    end else if (buffer_valid) begin
      output_full_next  = 1'b1;
      output_armed_next = buffer_armed_now;
    end else begin
      output_full_next  = push;
      output_armed_next = push_armed;
    end
  end

  // The data registers load on an offered beat as well, whether it is taken
  // or not, so that the late acceptance reaches only the valid flags. Both
  // beats of a burst go into an empty queue, beat 1 into the buffer.
  assign output_take = output_free & (buffer_valid | offer);
  assign buffer_take = offer & (empty | (buffer_valid ? output_free : ~output_free));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid     <= 1'b0;
      output_full  <= 1'b0;
      output_armed <= 1'b0;
      wr_last      <= 1'b0;
    end else begin
      output_full  <= output_full_next;
      output_armed <= output_armed_next;
      wr_valid     <= output_full_next & output_armed_next;
      if (output_fill) begin
        wr_last <= buffer_valid ? buffer_last : push_last;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (output_take) begin
      wr_data <= buffer_valid ? buffer_data : push_data;
      wr_tag  <= buffer_valid ? buffer_tag  : push_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      buffer_armed <= 1'b0;
    end else if (empty) begin
      buffer_valid <= push_both;
      buffer_armed <= 1'b1;
    end else if (buffer_valid && !output_free) begin
      buffer_armed <= buffer_armed_now;
    end else begin
      buffer_valid <= push & (buffer_valid | ~output_free);
      buffer_armed <= push_armed;
    end
  end

  always_ff @(posedge data_clk) begin
    if (buffer_take) begin
      buffer_data <= empty ? second_data : push_data;
      buffer_tag  <= push_tag;
      buffer_last <= empty | push_last;
    end
  end

endmodule
