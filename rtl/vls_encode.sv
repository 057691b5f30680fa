// ============================================================================
// vls_encode.sv : encode pass and write-out of paired writes
// ============================================================================

module vls_encode
  import vls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // Entries waiting for the encode pass, and their progress
  input  logic [1:0][ENTRIES-1:0]        ready,
  output logic [1:0]                     start,
  output logic [4:0]                     start_entry,
  output logic [1:0]                     finish,
  output logic [1:0][4:0]                finish_entry,
  output logic [1:0]                     busy,

  // Holding-buffer reads, taken in the gaps of the lanes' reads
  output logic [1:0]                     rd_req,
  output logic [1:0][6:0]                rd_addr,
  input  logic [1:0]                     rd_grant,
  input  logic [1:0][BEAT_W-1:0]         rd_data,

  // Encoder lanes
  output logic                           enc_wake,
  output logic                           enc_valid,
  output logic [LANES-1:0][DATA_W-1:0]   enc_data,
  input  logic [LANES-1:0][CHECK_W-1:0]  enc_check,

  // Write-out into each subchannel's command queue and write beats
  input  logic [1:0][2:0]                cmd_count,
  input  logic [1:0][1:0]                beat_count,
  input  logic [1:0]                     pass_phase,
  output logic [1:0]                     cmd_push,
  output logic [1:0][4:0]                cmd_entry,
  output logic [1:0]                     beat_push,
  output logic [1:0][BEAT_W-1:0]         beat_data,
  output logic [1:0][TAG_W-1:0]          beat_tag,
  output logic [1:0]                     beat_last,
  output logic [1:0]                     write_lock
);

  typedef enum logic [1:0] {
    W_IDLE,
    W_COMMAND,
    W_BEATS
  } write_state_t;

  write_state_t [1:0]    write_state;
  logic [1:0][2:0]       write_issued_q;
  logic [1:0]            write_want;

  // --------------------------------------------------------------------------
  // Encode pass
  // --------------------------------------------------------------------------

  // One pass at a time for both subchannels: half 0 and half 1 of beat 0,
  // then of beat 1, four reads in all. A subchannel is reserved from the
  // pick of its entry until the last checks arrive, and the next pass may
  // begin while those are still on their way.
  logic                  pass_active_q;
  logic                  pass_first_q;
  logic                  pass_sub_q;
  logic [4:0]            pass_entry_q;
  logic [2:0]            pass_issued_q;
  logic                  prefer_q;
  logic [1:0]            reserved_q;
  logic [1:0][4:0]       reserved_entry_q;
  logic [1:0]            candidate;
  logic                  take_b;
  logic [1:0]            checks_free;
  logic                  pass_want;
  logic                  pass_grant;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      candidate[s] = (|ready[s]) & ~reserved_q[s];
    end
  end

  assign take_b = candidate[1] & (prefer_q | ~candidate[0]);

  // The pass may run beside the write-out of its own subchannel, which
  // still sends beats with the old checks. The read of half 1 of a beat,
  // whose checks arrive three cycles later, waits until the write-out has
  // read the last beat that uses the old checks of that beat.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      checks_free[s] = (write_state[s] == W_IDLE)
                     | ((write_state[s] == W_BEATS)
                        & (write_issued_q[s] >= (pass_issued_q[1] ? 3'd4 : 3'd3)));
    end
  end

  assign pass_want  = pass_active_q & (~pass_issued_q[0] | checks_free[pass_sub_q]);
  assign pass_grant = pass_want & rd_grant[pass_sub_q] & ~write_want[pass_sub_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active_q <= 1'b0;
      pass_first_q  <= 1'b0;
      pass_sub_q    <= 1'b0;
      pass_entry_q  <= '0;
      pass_issued_q <= '0;
      prefer_q      <= 1'b0;
    end else begin
      pass_first_q <= 1'b0;
      if (!pass_active_q) begin
        if (|candidate) begin
          pass_active_q <= 1'b1;
          pass_first_q  <= 1'b1;
          pass_sub_q    <= take_b;
          pass_issued_q <= '0;
          prefer_q      <= ~take_b;
          for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (ready[take_b][e]) begin
              pass_entry_q <= 5'(e);
            end
          end
        end
      end else if (pass_grant) begin
        pass_issued_q <= pass_issued_q + 3'd1;
        if (pass_issued_q == 3'd3) begin
          pass_active_q <= 1'b0;
        end
      end
    end
  end

  // The entry turns ENCODING a cycle after the pick, so that a buddy line
  // written back in the cycle of the pick is in the buffer before its read
  assign start       = {2{pass_first_q}} & {pass_sub_q, ~pass_sub_q};
  assign start_entry = pass_entry_q;

  // Read data, one cycle after the grant
  logic                read_q;
  logic [1:0]          read_index_q;
  logic                read_sub_q;
  logic [BEAT_W-1:0]   read_data;
  logic [LANES*64-1:0] data_low_q;
  logic [LANES*64-1:0] data_high_q;
  logic                enc_beat_q;
  logic                enc_sub_q;
  logic                check_valid_q;
  logic                check_beat_q;
  logic                check_sub_q;

  assign read_data = rd_data[read_sub_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q        <= 1'b0;
      enc_valid     <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      read_q        <= pass_grant;
      enc_valid     <= read_q & read_index_q[0];
      check_valid_q <= enc_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= pass_issued_q[1:0];
    read_sub_q   <= pass_sub_q;
    enc_beat_q   <= read_index_q[1];
    enc_sub_q    <= read_sub_q;
    check_beat_q <= enc_beat_q;
    check_sub_q  <= enc_sub_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      for (int k = 0; k < LANES; k++) begin
        if (!read_index_q[0]) begin
          data_low_q[64*k +: 64] <= read_data[80*k +: 64];
        end else begin
          data_high_q[64*k +: 64] <= read_data[80*k +: 64];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      enc_data[k] = {data_high_q[64*k +: 64], data_low_q[64*k +: 64]};
    end
  end

  // The lane gates open a cycle ahead of the first encode
  assign enc_wake = pass_active_q | read_q;

  // --------------------------------------------------------------------------
  // Write-out, one for each subchannel
  // --------------------------------------------------------------------------

  logic [1:0][1:0][LANES-1:0][CHECK_W-1:0] check_q;
  logic [1:0]                              checks_done;
  logic [1:0][4:0]                         write_entry_q;
  logic [1:0]                              write_read_q;
  logic [1:0][1:0]                         write_index_q;
  logic [1:0]                              write_grant;

  // Checks of both beats, kept until the last beat that uses them. The
  // commands go with the last checks, or later when the command queue is
  // full. The write-out is free by then.
  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      check_q[check_sub_q][check_beat_q] <= enc_check;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      checks_done[s] = reserved_q[s] & check_valid_q & check_beat_q & (check_sub_q == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        reserved_q[s] <= 1'b0;
      end else if (!pass_active_q && candidate[s] && take_b == 1'(s)) begin
        reserved_q[s] <= 1'b1;
      end else if (checks_done[s]) begin
        reserved_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pass_first_q && pass_sub_q == 1'(s)) begin
        reserved_entry_q[s] <= pass_entry_q;
      end
      if (checks_done[s]) begin
        write_entry_q[s] <= reserved_entry_q[s];
      end
    end
  end

  // The write-out reads one beat at a time into the subchannel's write-beat
  // queue, half 0 then half 1, each beat 0 then beat 1. A read is made only
  // when the beat it brings finds a place whatever the port does, and never
  // while a pass-through write waits for its second beat. It goes ahead of
  // the encode pass at the buffer's read port.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_want[s]  = (write_state[s] == W_BEATS) & (write_issued_q[s] != 3'd4) & ~pass_phase[s]
                     & ({1'b0, beat_count[s]} + {2'b0, write_read_q[s]} <= 3'd1);
      write_grant[s] = write_want[s] & rd_grant[s];
      cmd_push[s]    = ((write_state[s] == W_COMMAND) | checks_done[s]) & (cmd_count[s] <= 3'd2);
      cmd_entry[s]   = checks_done[s] ? reserved_entry_q[s] : write_entry_q[s];
      rd_req[s]      = write_want[s] | (pass_want & (pass_sub_q == 1'(s)));
      rd_addr[s]     = write_want[s]
                     ? {write_entry_q[s], write_issued_q[s][1], write_issued_q[s][0]}
                     : {pass_entry_q, pass_issued_q[0], pass_issued_q[1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        write_state[s]    <= W_IDLE;
        write_issued_q[s] <= '0;
        write_read_q[s]   <= 1'b0;
      end else begin
        write_read_q[s] <= write_grant[s];
        if (write_grant[s]) begin
          write_issued_q[s] <= write_issued_q[s] + 3'd1;
        end
        if (cmd_push[s]) begin
          write_state[s]    <= W_BEATS;
          write_issued_q[s] <= '0;
        end else if (checks_done[s]) begin
          write_state[s] <= W_COMMAND;
        end else if (finish[s]) begin
          write_state[s] <= W_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      write_index_q[s] <= write_issued_q[s][1:0];
    end
  end

  // Data devices come from the buffer, devices 8 and 9 from the new checks
  logic [1:0][LANES-1:0][15:0] beat_check;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < LANES; k++) begin
        beat_check[s][k] = check_q[s][write_index_q[s][0]][k][16*write_index_q[s][1] +: 16];
        for (int j = 0; j < 8; j++) begin
          beat_data[s][32*j + 8*k +: 8] = rd_data[s][80*k + 8*j +: 8];
        end
        beat_data[s][256 + 8*k +: 8] = beat_check[s][k][7:0];
        beat_data[s][288 + 8*k +: 8] = beat_check[s][k][15:8];
      end
      beat_push[s]    = write_read_q[s];
      beat_tag[s]     = {1'b1, write_entry_q[s], write_index_q[s][1]};
      beat_last[s]    = write_index_q[s][0];
      finish[s]       = write_read_q[s] & (write_index_q[s] == 2'd3);
      finish_entry[s] = write_entry_q[s];
      write_lock[s]   = (write_state[s] != W_IDLE) | checks_done[s];
      busy[s]         = reserved_q[s] | (write_state[s] != W_IDLE);
    end
  end

endmodule
