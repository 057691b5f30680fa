// ============================================================================
// vls_conv.sv : conversion sequencer, one row of a region pair at a time
// ============================================================================

module vls_conv
  import vls_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Control and status
  input  logic         start,
  input  logic         start_sub,
  input  logic [7:0]   start_region,
  input  logic [13:0]  last_row,
  output logic         busy,
  output logic         done,
  output logic         error,
  output logic [13:0]  row,

  // Map access
  output logic         seq_valid,
  output logic         seq_write,
  output logic [8:0]   seq_index,
  output logic [30:0]  seq_wdata,
  input  logic         seq_grant,
  input  logic [31:0]  seq_rdata,
  output logic         flush,

  // Intake hold
  output logic         hold,
  output logic         hold_sub,
  output logic [7:0]   hold_region,
  output logic [7:0]   hold_buddy_region,
  input  logic [1:0]   pass_busy,

  // Column requests
  output logic         req_valid,
  output logic [16:0]  req_row,
  output logic [6:0]   req_column,
  output logic [4:0]   req_bank_low,
  output logic [4:0]   req_bank_high,
  input  logic         req_accept,
  input  logic [1:0]   retire,
  input  logic [1:0]   fail
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ_OWN,
    S_TAKE_OWN,
    S_READ_BUDDY,
    S_TAKE_BUDDY,
    S_CHECK,
    S_HOLD,
    S_DRAIN_PT,
    S_ISSUE,
    S_DRAIN,
    S_WRITE_OWN,
    S_WRITE_BUDDY,
    S_GAP
  } state_t;

  // Requests held at the intake get this many cycles between rows to be
  // looked up again and dispatched
  localparam int GAP_CYCLES = 16;

  state_t      state;
  logic [31:0] own_q;
  logic [31:0] buddy_q;
  logic [6:0]  column_q;
  logic [6:0]  outstanding_q;
  logic        accepted_q;
  logic        retired_q;
  logic        failed_one_q;
  logic        drained;
  logic        failed_q;
  logic [4:0]  gap_q;
  logic [4:0]  own_bank;
  logic [4:0]  buddy_bank;
  logic [13:0] next_row;
  logic        final_row;
  logic [1:0]  new_state;
  logic        sub_retire;
  logic        sub_fail;

  assign own_bank    = hold_region[7:3];
  assign buddy_bank  = own_q[MAP_BUDDY_LO +: 5];
  assign new_state   = final_row ? MAP_PAIRED : MAP_CONVERTING;
  assign sub_retire  = retire[hold_sub];
  assign sub_fail    = fail[hold_sub];

  assign busy = state != S_IDLE;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_IDLE;
      done              <= 1'b0;
      error             <= 1'b0;
      row               <= '0;
      hold              <= 1'b0;
      hold_sub          <= 1'b0;
      hold_region       <= '0;
      hold_buddy_region <= '0;
      column_q          <= '0;
      failed_q          <= 1'b0;
      gap_q             <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state       <= S_READ_OWN;
            done        <= 1'b0;
            error       <= 1'b0;
            failed_q    <= 1'b0;
            hold_sub    <= start_sub;
            hold_region <= start_region;
          end
        end

        S_READ_OWN: begin
          if (seq_grant) begin
            state <= S_TAKE_OWN;
          end
        end

        S_TAKE_OWN: begin
          state             <= S_READ_BUDDY;
          hold_buddy_region <= {seq_rdata[MAP_BUDDY_LO +: 5], hold_region[2:0]};
        end

        S_READ_BUDDY: begin
          if (seq_grant) begin
            state <= S_TAKE_BUDDY;
          end
        end

        S_TAKE_BUDDY: begin
          state <= S_CHECK;
        end

        // Both entries must be sound and the region must be converting
        S_CHECK: begin
          row <= own_q[MAP_BOUNDARY_LO +: 14];
          if ((^own_q) || (^buddy_q) || own_q[1:0] != MAP_CONVERTING || buddy_bank == own_bank) begin
            state <= S_IDLE;
            error <= 1'b1;
          end else if (own_q[MAP_BOUNDARY_LO +: 14] > last_row) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end else begin
            state <= S_HOLD;
          end
        end

        // The hold is seen by the intake from the next cycle on
        S_HOLD: begin
          hold     <= 1'b1;
          column_q <= '0;
          state    <= S_DRAIN_PT;
        end

        S_DRAIN_PT: begin
          if (!pass_busy[hold_sub]) begin
            state <= S_ISSUE;
          end
        end

        S_ISSUE: begin
          if (sub_fail) begin
            state <= S_DRAIN;
          end else if (req_accept) begin
            column_q <= column_q + 7'd1;
            if (column_q == 7'd127) begin
              state <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (drained) begin
            if (failed_q || sub_fail) begin
              state <= S_IDLE;
              hold  <= 1'b0;
              error <= 1'b1;
            end else begin
              state <= S_WRITE_OWN;
            end
          end
        end

        S_WRITE_OWN: begin
          if (seq_grant) begin
            state <= S_WRITE_BUDDY;
          end
        end

        S_WRITE_BUDDY: begin
          if (seq_grant) begin
            hold <= 1'b0;
            if (final_row || row == last_row) begin
              state <= S_IDLE;
              done  <= 1'b1;
            end else begin
              state <= S_GAP;
              row   <= next_row;
              gap_q <= 5'(GAP_CYCLES - 1);
            end
          end
        end

        S_GAP: begin
          gap_q <= gap_q - 5'd1;
          if (gap_q == 5'd0) begin
            state <= S_HOLD;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (sub_fail) begin
        failed_q <= 1'b1;
      end
    end
  end

  // The next boundary is taken as the row starts and used only at its end,
  // so that no adder sits in front of the map's write data
  always_ff @(posedge clk) begin
    if (state == S_HOLD) begin
      next_row  <= row + 14'd1;
      final_row <= row == 14'h3FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE_OWN) begin
      own_q <= seq_rdata;
    end
    if (state == S_TAKE_BUDDY) begin
      buddy_q <= seq_rdata;
    end
  end

  // Conversion entries in flight. Every change is counted a cycle later,
  // which keeps the late acceptance and retirement off the adder, so the
  // drain also waits for a column taken in the cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q    <= 1'b0;
      retired_q     <= 1'b0;
      failed_one_q  <= 1'b0;
      outstanding_q <= '0;
    end else begin
      accepted_q    <= req_valid & req_accept;
      retired_q     <= sub_retire;
      failed_one_q  <= sub_fail;
      outstanding_q <= outstanding_q + 7'(accepted_q) - 7'(retired_q) - 7'(failed_one_q);
    end
  end

  assign drained = (outstanding_q == 7'd0) & ~accepted_q;

  // --------------------------------------------------------------------------
  // Map access
  // --------------------------------------------------------------------------

  // The boundary moves to the next row in both entries, and the state turns
  // PAIRED after the last row of the region
  always_comb begin
    seq_valid = 1'b0;
    seq_write = 1'b0;
    seq_index = {hold_sub, hold_region};
    seq_wdata = '0;
    case (state)
      S_READ_OWN: begin
        seq_valid = 1'b1;
      end
      S_READ_BUDDY: begin
        seq_valid = 1'b1;
        seq_index = {hold_sub, hold_buddy_region};
      end
      S_WRITE_OWN: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        seq_wdata = {6'b0, next_row, own_q[MAP_DEVICE_LO +: 4], own_q[MAP_BUDDY_LO +: 5], new_state};
      end
      S_WRITE_BUDDY: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        seq_index = {hold_sub, hold_buddy_region};
        seq_wdata = {6'b0, next_row, buddy_q[MAP_DEVICE_LO +: 4], buddy_q[MAP_BUDDY_LO +: 5], new_state};
      end
      default: begin
      end
    endcase
  end

  assign flush = seq_valid & seq_write & seq_grant;

  // --------------------------------------------------------------------------
  // Column requests
  // --------------------------------------------------------------------------

  // A failure stops the columns from the next cycle on; a column taken in
  // the same cycle is drained with the others
  assign req_valid     = (state == S_ISSUE) & ~failed_q;
  assign req_row       = {hold_region[2:0], row};
  assign req_column    = column_q;
  assign req_bank_low  = (own_bank < buddy_bank) ? own_bank : buddy_bank;
  assign req_bank_high = (own_bank < buddy_bank) ? buddy_bank : own_bank;

endmodule
