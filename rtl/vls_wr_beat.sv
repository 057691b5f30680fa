// ============================================================================
// vls_wr_beat.sv : write-beat output register and one-beat buffer
// ============================================================================

module vls_wr_beat
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Producers: a pass-through write pushes both beats into an empty queue,
  // the write-out pushes one beat while the buffer is free. A pair is offered
  // before it is known to be taken.
  input  logic               pair_offered,
  input  logic               push_pair,
  input  logic               push_single,
  input  logic [BEAT_W-1:0]  first_data,
  input  logic [BEAT_W-1:0]  second_data,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic               single_last,
  output logic [1:0]         count,

  // Data-path write port
  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [BEAT_W-1:0]  wr_data,
  output logic [TAG_W-1:0]   wr_tag,
  output logic               wr_last
);

  logic              buffer_valid;
  logic [BEAT_W-1:0] buffer_data;
  logic [TAG_W-1:0]  buffer_tag;
  logic              buffer_last;
  logic              pop;
  logic              output_load;
  logic              output_valid;
  logic              buffer_load;
  logic              output_take;
  logic              buffer_take;

  assign pop   = output_valid & wr_ready;
  assign count = {1'b0, output_valid} + {1'b0, buffer_valid};

  // wr_ready drives the output load enable directly, so that the port can
  // move one beat in every cycle. The port's valid has a twin for the logic
  // here, so that its own flop drives the port alone.
  assign output_load = ~output_valid | wr_ready;
  assign buffer_load = push_pair | (push_single & output_valid & ~pop);

  // The data registers load on an offered pair as well, whether it is taken
  // or not, so that the late acceptance reaches only the valid flags. They
  // load only where they hold no beat.
  assign output_take = output_load & (buffer_valid | pair_offered | push_single);
  assign buffer_take = (pair_offered & ~buffer_valid) | (push_single & output_valid & ~pop);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid     <= 1'b0;
      output_valid <= 1'b0;
      wr_last      <= 1'b0;
    end else if (output_load) begin
      wr_valid     <= buffer_valid | push_pair | push_single;
      output_valid <= buffer_valid | push_pair | push_single;
      if (buffer_valid) begin
        wr_last <= buffer_last;
      end else if (push_pair || push_single) begin
        wr_last <= single_last & push_single;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_take) begin
      wr_data <= buffer_valid ? buffer_data : first_data;
      wr_tag  <= buffer_valid ? buffer_tag  : push_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (output_load) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_take) begin
      buffer_data <= push_single ? first_data  : second_data;
      buffer_tag  <= push_tag;
      buffer_last <= push_single ? single_last : 1'b1;
    end
  end

endmodule
