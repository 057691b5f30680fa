// ============================================================================
// vls_encode.sv : encode pass and write-out of one pair at a time
// ============================================================================

module vls_encode
  import vls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // Entries waiting for the encode pass
  input  logic [1:0][ENTRIES-1:0]        ready,
  output logic                           start,
  output logic                           finish,
  output logic                           busy,
  output logic                           sub,
  output logic [4:0]                     entry,

  // Key of the entry, from its subchannel
  input  logic [16:0]                    key_row,
  input  logic [6:0]                     key_column,
  input  logic [4:0]                     key_bank_low,
  input  logic [4:0]                     key_bank_high,

  // Holding-buffer reads, taken in the gaps of the lanes' reads
  output logic [1:0]                     rd_req,
  output logic [6:0]                     rd_addr,
  input  logic [1:0]                     rd_grant,
  input  logic [1:0][BEAT_W-1:0]         rd_data,

  // Encoder lanes
  output logic                           enc_wake,
  output logic                           enc_valid,
  output logic [LANES-1:0][DATA_W-1:0]   enc_data,
  input  logic [LANES-1:0][CHECK_W-1:0]  enc_check,

  // Write-out into the subchannel's command queue and write beats
  input  logic [1:0][2:0]                cmd_count,
  input  logic [1:0][1:0]                beat_count,
  output logic [1:0]                     cmd_push,
  output logic [CMD_W+8:0]               cmd,
  output logic [1:0]                     beat_push,
  output logic [BEAT_W-1:0]              beat_data,
  output logic [TAG_W-1:0]               beat_tag,
  output logic                           beat_last,
  output logic [1:0]                     write_lock
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_KEY,
    S_ENCODE,
    S_COMMAND,
    S_WRITE
  } state_t;

  state_t      state;
  logic        prefer_q;
  logic [16:0] row_q;
  logic [6:0]  column_q;
  logic [4:0]  low_q;
  logic [4:0]  high_q;
  logic [2:0]  issued_q;
  logic        half_q;
  logic        pending_q;
  logic [1:0]  pending_index_q;
  logic        check_valid_q;
  logic        check_beat_q;
  logic        enc_beat_q;
  logic [1:0][LANES-1:0][CHECK_W-1:0] check_q;
  logic [LANES*64-1:0] data_low_q;
  logic [LANES*64-1:0] data_high_q;
  logic [BEAT_W-1:0]   read_data;
  logic                granted;
  logic                take_b;

  assign busy      = state != S_IDLE;
  assign enc_wake  = state == S_ENCODE;
  assign start     = state == S_KEY;
  assign read_data = rd_data[sub];
  assign granted   = rd_grant[sub];
  assign take_b    = (|ready[1]) & (prefer_q | ~(|ready[0]));

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= S_IDLE;
      prefer_q <= 1'b0;
      sub      <= 1'b0;
      entry    <= '0;
      issued_q <= '0;
      half_q   <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (|ready[0] || |ready[1]) begin
            state    <= S_KEY;
            sub      <= take_b;
            prefer_q <= ~take_b;
            for (int e = ENTRIES - 1; e >= 0; e--) begin
              if (ready[take_b][e]) begin
                entry <= 5'(e);
              end
            end
          end
        end

        S_KEY: begin
          state    <= S_ENCODE;
          issued_q <= '0;
        end

        S_ENCODE: begin
          if (rd_req[sub] && granted) begin
            issued_q <= issued_q + 3'd1;
          end
          if (check_valid_q && check_beat_q) begin
            state  <= S_COMMAND;
            half_q <= 1'b0;
          end
        end

        S_COMMAND: begin
          if (cmd_push[sub]) begin
            state    <= S_WRITE;
            issued_q <= '0;
          end
        end

        S_WRITE: begin
          if (rd_req[sub] && granted) begin
            issued_q <= issued_q + 3'd1;
          end
          if (pending_q && pending_index_q[0]) begin
            half_q <= 1'b1;
            state  <= half_q ? S_IDLE : S_COMMAND;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_KEY) begin
      row_q    <= key_row;
      column_q <= key_column;
      low_q    <= key_bank_low;
      high_q   <= key_bank_high;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // The encode pass reads half 0 and half 1 of beat 0, then of beat 1. The
  // write-out reads one beat at a time into an empty write-beat queue.
  logic read_wanted;

  always_comb begin
    read_wanted = 1'b0;
    rd_addr     = {entry, issued_q[0], issued_q[1]};
    if (state == S_ENCODE) begin
      read_wanted = issued_q != 3'd4;
    end else if (state == S_WRITE) begin
      read_wanted = (issued_q != 3'd2) & ~pending_q & (beat_count[sub] == 2'd0);
      rd_addr     = {entry, half_q, issued_q[0]};
    end
  end

  assign rd_req = {read_wanted & sub, read_wanted & ~sub};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q       <= 1'b0;
      pending_index_q <= '0;
    end else begin
      pending_q       <= read_wanted & granted;
      pending_index_q <= issued_q[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Encoder lanes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == S_ENCODE && pending_q) begin
      for (int k = 0; k < LANES; k++) begin
        if (!pending_index_q[0]) begin
          data_low_q[64*k +: 64] <= read_data[80*k +: 64];
        end else begin
          data_high_q[64*k +: 64] <= read_data[80*k +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_valid     <= 1'b0;
      enc_beat_q    <= 1'b0;
      check_valid_q <= 1'b0;
      check_beat_q  <= 1'b0;
    end else begin
      enc_valid     <= (state == S_ENCODE) & pending_q & pending_index_q[0];
      enc_beat_q    <= pending_index_q[1];
      check_valid_q <= enc_valid;
      check_beat_q  <= enc_beat_q;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      enc_data[k] = {data_high_q[64*k +: 64], data_low_q[64*k +: 64]};
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      check_q[check_beat_q] <= enc_check;
    end
  end

  // --------------------------------------------------------------------------
  // Write-out
  // --------------------------------------------------------------------------

  logic write_start;

  // Data devices come from the buffer, devices 8 and 9 from the new checks
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat_data[32*j + 8*k +: 8] = read_data[80*k + 8*j +: 8];
      end
      beat_data[256 + 8*k +: 8] = check_q[pending_index_q[0]][k][16*half_q +: 8];
      beat_data[288 + 8*k +: 8] = check_q[pending_index_q[0]][k][16*half_q + 8 +: 8];
    end
  end

  assign write_start = (state == S_COMMAND) & (cmd_count[sub] <= 3'd3) & (beat_count[sub] == 2'd0);
  assign cmd_push    = {write_start & sub, write_start & ~sub};
  assign cmd         = {1'b1, 1'b1, half_q ? high_q : low_q, row_q, column_q, 1'b1, entry, half_q};
  assign beat_push   = {2{(state == S_WRITE) & pending_q}} & {sub, ~sub};
  assign beat_tag    = {1'b1, entry, half_q};
  assign beat_last   = pending_index_q[0];
  assign finish      = (state == S_WRITE) & pending_q & pending_index_q[0] & half_q;
  assign write_lock  = {2{(state == S_COMMAND) | (state == S_WRITE)}} & {sub, ~sub};

endmodule
