// ============================================================================
// vls_conv.sv : conversion sequencer, windows of a region pair, and recovery
// ============================================================================

module vls_conv
  import vls_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Control and status
  input  logic              start,
  input  logic              start_sub,
  input  logic [7:0]        start_region,
  input  logic [13:0]       last_row,
  output logic              busy,
  output logic              active,
  output logic              recovering,
  output logic              done,
  output logic              error,
  output logic [13:0]       row,
  output logic [2:0]        window,

  // Scan of both maps after a core reset
  input  logic              scan_busy,
  output logic              scan_again,
  input  logic              scan_valid,
  input  logic [7:0]        scan_index,
  input  logic [31:0]       scan_entry_a,
  input  logic [31:0]       scan_entry_b,

  // Map access
  output logic              seq_valid,
  output logic              seq_write,
  output logic [8:0]        seq_index,
  output logic [30:0]       seq_wdata,
  input  logic              seq_grant,
  input  logic [31:0]       seq_rdata,
  output logic              flush,

  // Intake hold
  output logic              hold,
  output logic              hold_sub,
  output logic [7:0]        hold_region,
  output logic [7:0]        hold_buddy_region,
  input  logic [1:0]        pass_busy,
  input  logic [1:0]        entries_busy,

  // Columns, and the entries of their windows
  output logic              req_valid,
  output logic              req_recover,
  output logic [16:0]       req_row,
  output logic [6:0]        req_column,
  output logic [4:0]        req_bank_low,
  output logic [4:0]        req_bank_high,
  input  logic              req_accept,
  output logic [1:0]        entries_owned,
  output logic [1:0]        release_window,
  output logic [1:0]        free_window,
  output logic              window_half,
  input  logic [1:0]        stored,
  input  logic [1:0]        retire,
  input  logic [1:0]        fail,

  // Pending entries that the recovery refuses
  output logic              log_valid,
  output logic [ADDR_W-1:0] log_addr
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_READ_OWN,
    S_TAKE_OWN,
    S_READ_BUDDY,
    S_TAKE_BUDDY,
    S_CHECK,
    S_HOLD,
    S_DRAIN,
    S_READ,
    S_MARK_OWN,
    S_MARK_BUDDY,
    S_WRITE,
    S_COMMIT_FIRST,
    S_COMMIT_SECOND,
    S_STOP,
    S_GAP,
    S_PARTNER_READ,
    S_PARTNER_TAKE,
    S_PARTNER_CHECK,
    S_RESCAN
  } state_t;

  // Requests held at the intake get this many cycles between rows to be
  // looked up again and dispatched
  localparam int GAP_CYCLES = 16;

  state_t      state;
  logic [31:0] own_q;
  logic [31:0] buddy_q;
  logic        owned_q;
  logic        recovering_q;
  logic        candidate_q;
  logic        marked_q;
  logic        failed_q;
  logic [4:0]  gap_q;
  logic [16:0] next_position_q;
  logic        final_q;
  logic [4:0]  own_bank;
  logic [4:0]  buddy_bank;
  logic [13:0] own_boundary;
  logic [2:0]  own_window;
  logic        row_end;
  logic        sub_stored;
  logic        sub_retire;
  logic        sub_fail;

  assign own_bank     = hold_region[7:3];
  assign buddy_bank   = own_q[MAP_BUDDY_LO +: 5];
  assign own_boundary = own_q[MAP_BOUNDARY_LO +: 14];
  assign own_window   = own_q[MAP_WINDOW_LO +: 3];
  assign row_end      = window == 3'd7;
  assign sub_stored   = stored[hold_sub];
  assign sub_retire   = retire[hold_sub];
  assign sub_fail     = fail[hold_sub];

  assign active        = state != S_IDLE;
  assign busy          = active | scan_busy;
  assign recovering    = recovering_q | (state == S_PARTNER_READ) | (state == S_PARTNER_TAKE)
                       | (state == S_PARTNER_CHECK) | (state == S_RESCAN);
  assign entries_owned = {2{owned_q}} & {hold_sub, ~hold_sub};

  // --------------------------------------------------------------------------
  // Counts of the window being read and of the window being written
  // --------------------------------------------------------------------------

  // Every change is counted a cycle later, which keeps the late acceptance
  // off the adders. Reads of a window end with its 16 entries stored, its
  // write-back with 16 entries retired at their second wdone.
  logic       accepted_q;
  logic       stored_q;
  logic       retire_q;
  logic [4:0] issued_count;
  logic [4:0] stored_count;
  logic [4:0] retire_count;
  logic       window_start;
  logic       all_stored;
  logic       all_retired;
  logic       drained;

  assign all_stored  = stored_count == 5'd16;
  assign all_retired = retire_count == 5'd16;
  assign drained     = (stored_count == issued_count) & ~accepted_q & ~stored_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q   <= 1'b0;
      stored_q     <= 1'b0;
      retire_q     <= 1'b0;
      issued_count <= '0;
      stored_count <= '0;
      retire_count <= '0;
    end else begin
      accepted_q <= req_valid & req_accept;
      stored_q   <= sub_stored;
      retire_q   <= sub_retire;
      if (window_start) begin
        issued_count <= '0;
        stored_count <= '0;
        retire_count <= '0;
      end else begin
        if (accepted_q) begin
          issued_count <= issued_count + 5'd1;
        end
        if (stored_q) begin
          stored_count <= stored_count + 5'd1;
        end
        if (retire_q) begin
          retire_count <= retire_count + 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan after a core reset
  // --------------------------------------------------------------------------

  // Entries are taken in the order of the index, map A before map B. The
  // first sound pending entry becomes the candidate, and the first other
  // one, unless it is the partner naming the candidate back, is kept as
  // well. A pending entry with bad parity, or not CONVERTING, or naming its
  // own bank, is refused and logged at once. When the candidate's partner
  // fails the check and another sound entry was seen, the scan runs again
  // from behind the candidate, so that every pending entry is judged by its
  // own partner.
  logic             skip_q;
  logic             skip_sub_q;
  logic [7:0]       skip_index_q;
  logic             other_q;
  logic             other_sub_q;
  logic [7:0]       other_index_q;
  logic [1:0]       scan_pending;
  logic [1:0]       scan_sound;
  logic [1:0]       scan_after;
  logic [1:0]       scan_partner;
  logic [1:0]       scan_take;
  logic [1:0]       scan_other;
  logic [1:0]       scan_refuse;
  logic [1:0][31:0] scan_entry;
  logic             scan_last;

  assign scan_entry = {scan_entry_b, scan_entry_a};
  assign scan_last  = scan_valid & (scan_index == 8'd255);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      scan_pending[m] = scan_valid & scan_entry[m][MAP_PENDING];
      scan_sound[m]   = ~(^scan_entry[m]) & (scan_entry[m][MAP_STATE_LO +: 2] == MAP_CONVERTING)
                      & (scan_entry[m][MAP_BUDDY_LO +: 5] != scan_index[7:3]);
      scan_after[m]   = ~skip_q | (scan_index > skip_index_q)
                      | ((scan_index == skip_index_q) & (1'(m) > skip_sub_q));
      scan_partner[m] = candidate_q & (hold_sub == 1'(m)) & (scan_index == hold_buddy_region)
                      & (scan_entry[m][MAP_BUDDY_LO +: 5] == own_bank);
    end
    scan_take[0]   = scan_pending[0] & scan_sound[0] & scan_after[0] & ~candidate_q;
    scan_take[1]   = scan_pending[1] & scan_sound[1] & scan_after[1] & ~candidate_q & ~scan_take[0];
    scan_other[0]  = scan_pending[0] & scan_sound[0] & scan_after[0] & ~scan_take[0] & ~scan_partner[0];
    scan_other[1]  = scan_pending[1] & scan_sound[1] & scan_after[1] & ~scan_take[1] & ~scan_partner[1];
    scan_refuse[0] = scan_pending[0] & ~scan_sound[0] & ~skip_q;
    scan_refuse[1] = scan_pending[1] & ~scan_sound[1] & ~skip_q;
  end

  // The partner names the candidate back and holds its window, the next
  // window with pending clear, or PAIRED after the last window of the region
  logic partner_same;
  logic partner_ahead;
  logic partner_paired;
  logic partner_ok;

  assign partner_same   = (buddy_q[MAP_STATE_LO +: 2] == MAP_CONVERTING)
                        & (buddy_q[MAP_BOUNDARY_LO +: 14] == own_boundary)
                        & (buddy_q[MAP_WINDOW_LO +: 3] == own_window);
  assign partner_ahead  = (buddy_q[MAP_STATE_LO +: 2] == MAP_CONVERTING) & ~buddy_q[MAP_PENDING]
                        & ({buddy_q[MAP_BOUNDARY_LO +: 14], buddy_q[MAP_WINDOW_LO +: 3]} == next_position_q);
  assign partner_paired = (buddy_q[MAP_STATE_LO +: 2] == MAP_PAIRED) & final_q;
  assign partner_ok     = ~(^buddy_q) & (buddy_q[MAP_BUDDY_LO +: 5] == own_bank)
                        & (partner_same | partner_ahead | partner_paired);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic start_bad;

  assign start_bad = (^own_q) | (^buddy_q)
                   | (own_q[MAP_STATE_LO +: 2] != MAP_CONVERTING) | (buddy_q[MAP_STATE_LO +: 2] != MAP_CONVERTING)
                   | (buddy_bank == own_bank) | (buddy_q[MAP_BUDDY_LO +: 5] != own_bank)
                   | (buddy_q[MAP_BOUNDARY_LO +: 14] != own_boundary)
                   | (buddy_q[MAP_WINDOW_LO +: 3] != own_window)
                   | own_q[MAP_PENDING] | buddy_q[MAP_PENDING];

  assign window_start = ((state == S_READ) & ~failed_q & all_stored)
                      | ((state == S_DRAIN) & ~pass_busy[hold_sub] & ~entries_busy[hold_sub])
                      | ((state == S_PARTNER_CHECK) & partner_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_IDLE;
      done              <= 1'b0;
      error             <= 1'b0;
      row               <= '0;
      window            <= '0;
      hold              <= 1'b0;
      hold_sub          <= 1'b0;
      hold_region       <= '0;
      hold_buddy_region <= '0;
      owned_q           <= 1'b0;
      recovering_q      <= 1'b0;
      candidate_q       <= 1'b0;
      skip_q            <= 1'b0;
      other_q           <= 1'b0;
      scan_again        <= 1'b0;
      marked_q          <= 1'b0;
      failed_q          <= 1'b0;
      gap_q             <= '0;
      release_window    <= '0;
      free_window       <= '0;
      window_half       <= 1'b0;
      log_valid         <= 1'b0;
    end else begin
      release_window <= '0;
      free_window    <= '0;
      log_valid      <= 1'b0;
      scan_again     <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            state       <= S_READ_OWN;
            done        <= 1'b0;
            error       <= 1'b0;
            failed_q    <= 1'b0;
            hold_sub    <= start_sub;
            hold_region <= start_region;
          end else if (scan_last && (candidate_q || (|scan_take))) begin
            state <= S_PARTNER_READ;
          end
        end

        // Start checks of both entries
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

        S_CHECK: begin
          row    <= own_boundary;
          window <= own_window;
          if (start_bad) begin
            state <= S_IDLE;
            error <= 1'b1;
          end else if (own_boundary > last_row) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end else begin
            state <= S_HOLD;
          end
        end

        // Row start. The hold is seen by the intake from the next cycle on.
        S_HOLD: begin
          hold    <= 1'b1;
          owned_q <= 1'b1;
          state   <= S_DRAIN;
        end

        S_DRAIN: begin
          if (!pass_busy[hold_sub] && !entries_busy[hold_sub]) begin
            state <= S_READ;
          end
        end

        // Step 1, read
        S_READ: begin
          if (failed_q) begin
            state <= S_STOP;
          end else if (all_stored) begin
            state <= S_MARK_OWN;
          end
        end

        // Step 2, mark
        S_MARK_OWN: begin
          if (seq_grant) begin
            state    <= S_MARK_BUDDY;
            marked_q <= 1'b1;
          end
        end

        S_MARK_BUDDY: begin
          if (seq_grant) begin
            state                    <= S_WRITE;
            release_window[hold_sub] <= 1'b1;
            window_half              <= window[0];
          end
        end

        // Step 3, write-back
        S_WRITE: begin
          if (all_retired) begin
            state <= S_COMMIT_FIRST;
          end
        end

        // Step 4, commit
        S_COMMIT_FIRST: begin
          if (seq_grant) begin
            state <= S_COMMIT_SECOND;
          end
        end

        S_COMMIT_SECOND: begin
          if (seq_grant) begin
            marked_q              <= 1'b0;
            free_window[hold_sub] <= 1'b1;
            window_half           <= window[0];
            row                   <= next_position_q[16:3];
            window                <= next_position_q[2:0];
            if (recovering_q) begin
              state        <= S_IDLE;
              recovering_q <= 1'b0;
              owned_q      <= 1'b0;
            end else if (row_end) begin
              hold    <= 1'b0;
              owned_q <= 1'b0;
              if (final_q || row >= last_row) begin
                state <= S_IDLE;
                done  <= 1'b1;
              end else begin
                state <= S_GAP;
                gap_q <= 5'(GAP_CYCLES - 1);
              end
            end else if (failed_q) begin
              state <= S_STOP;
            end else begin
              state <= S_READ;
            end
          end
        end

        // A flagged window is freed without a write once its reads are in
        S_STOP: begin
          if (drained) begin
            state                 <= S_IDLE;
            free_window[hold_sub] <= 1'b1;
            window_half           <= window[0];
            hold                  <= 1'b0;
            owned_q               <= 1'b0;
            error                 <= 1'b1;
          end
        end

        S_GAP: begin
          gap_q <= gap_q - 5'd1;
          if (gap_q == 5'd0) begin
            state <= S_HOLD;
          end
        end

        // Partner check of the recovery
        S_PARTNER_READ: begin
          if (seq_grant) begin
            state <= S_PARTNER_TAKE;
          end
        end

        S_PARTNER_TAKE: begin
          state <= S_PARTNER_CHECK;
        end

        S_PARTNER_CHECK: begin
          candidate_q <= 1'b0;
          other_q     <= 1'b0;
          if (partner_ok) begin
            state        <= S_WRITE;
            row          <= own_boundary;
            window       <= own_window;
            recovering_q <= 1'b1;
            owned_q      <= 1'b1;
            skip_q       <= 1'b0;
            if (other_q) begin
              error     <= 1'b1;
              log_valid <= 1'b1;
              log_addr  <= {other_sub_q, other_index_q, 21'd0};
            end
          end else begin
            error        <= 1'b1;
            log_valid    <= 1'b1;
            log_addr     <= {hold_sub, hold_region, 21'd0};
            skip_q       <= other_q;
            skip_sub_q   <= hold_sub;
            skip_index_q <= hold_region;
            scan_again   <= other_q;
            state        <= other_q ? S_RESCAN : S_IDLE;
          end
        end

        S_RESCAN: begin
          if (scan_last) begin
            state  <= (candidate_q || (|scan_take)) ? S_PARTNER_READ : S_IDLE;
            skip_q <= 1'b0;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (sub_fail && owned_q) begin
        failed_q <= 1'b1;
      end

      // Scan results, taken while the sequencer is idle or scans again
      if ((|scan_other) && !other_q) begin
        other_q       <= 1'b1;
        other_sub_q   <= ~scan_other[0];
        other_index_q <= scan_index;
      end
      if (|scan_take) begin
        candidate_q       <= 1'b1;
        hold_sub          <= scan_take[1];
        hold_region       <= scan_index;
        hold_buddy_region <= {scan_entry[scan_take[1]][MAP_BUDDY_LO +: 5], scan_index[2:0]};
      end
      if (|scan_refuse) begin
        error     <= 1'b1;
        log_valid <= 1'b1;
        log_addr  <= {scan_refuse[1] & ~scan_refuse[0], scan_index, 21'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAKE_OWN) begin
      own_q <= seq_rdata;
    end else if (|scan_take) begin
      own_q <= scan_entry[scan_take[1]];
    end
    if (state == S_TAKE_BUDDY || state == S_PARTNER_TAKE) begin
      buddy_q <= seq_rdata;
    end
  end

  // The position after the window is taken well before the commit, so that
  // no adder sits in front of the map's write data
  always_ff @(posedge clk) begin
    if (state == S_MARK_OWN) begin
      next_position_q <= {row, window} + 17'd1;
      final_q         <= &{row, window};
    end else if (state == S_PARTNER_READ) begin
      next_position_q <= {own_boundary, own_window} + 17'd1;
      final_q         <= &{own_boundary, own_window};
    end
  end

  // --------------------------------------------------------------------------
  // Column requests
  // --------------------------------------------------------------------------

  // Reads go one window ahead only while the current window is marked, and
  // never past the row. The recovery takes the entries of its window
  // without reads. Each column is offered a cycle after the last one was
  // taken, which costs nothing, as a column fills two command places.
  logic [6:0] issue_column_q;
  logic       issue_done_q;
  logic       issue_q;
  logic       issue_state;
  logic [2:0] issue_window;
  logic       issue_next;

  assign issue_window = issue_column_q[6:4];
  assign issue_state  = recovering_q ? (state == S_WRITE)
                                     : ((state == S_READ) | (state == S_MARK_OWN) | (state == S_MARK_BUDDY)
                                        | (state == S_WRITE) | (state == S_COMMIT_FIRST)
                                        | (state == S_COMMIT_SECOND));
  assign issue_next   = issue_state & ~issue_done_q & ~failed_q
                      & ((issue_window == window) | (marked_q & (issue_window == window + 3'd1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q        <= 1'b0;
      issue_done_q   <= 1'b0;
      issue_column_q <= '0;
    end else begin
      issue_q <= issue_next & ~(req_valid & req_accept);
      if (state == S_DRAIN) begin
        issue_column_q <= {window, 4'd0};
        issue_done_q   <= 1'b0;
      end else if (state == S_PARTNER_CHECK) begin
        issue_column_q <= {own_window, 4'd0};
        issue_done_q   <= 1'b0;
      end else if (req_valid && req_accept) begin
        issue_column_q <= issue_column_q + 7'd1;
        issue_done_q   <= issue_column_q == 7'd127;
      end
    end
  end

  // A failure stops the columns from the next cycle on; a column taken in
  // the same cycle is drained with the others
  assign req_valid     = issue_q & ~failed_q;
  assign req_recover   = recovering_q;
  assign req_row       = {hold_region[2:0], row};
  assign req_column    = issue_column_q;
  assign req_bank_low  = (own_bank < buddy_bank) ? own_bank : buddy_bank;
  assign req_bank_high = (own_bank < buddy_bank) ? buddy_bank : own_bank;

  // --------------------------------------------------------------------------
  // Map access
  // --------------------------------------------------------------------------

  // A mark sets pending with the window itself. A commit writes the next
  // window with pending clear, and PAIRED after the last window of the
  // region. The recovery commits the partner first, because the candidate
  // has pending set and must keep it until the partner is written.
  function automatic logic [30:0] fields(input logic [31:0] entry, input logic [1:0] state_bits,
                                         input logic [13:0] boundary, input logic [2:0] window_bits,
                                         input logic pending_bit);
    return {2'b00, pending_bit, window_bits, boundary, entry[MAP_DEVICE_LO +: 4], entry[MAP_BUDDY_LO +: 5],
            state_bits};
  endfunction

  logic [1:0]  commit_state;
  logic [30:0] mark_own;
  logic [30:0] mark_buddy;
  logic [30:0] commit_own;
  logic [30:0] commit_buddy;

  assign commit_state = final_q ? MAP_PAIRED : MAP_CONVERTING;
  assign mark_own     = fields(own_q,   MAP_CONVERTING, row, window, 1'b1);
  assign mark_buddy   = fields(buddy_q, MAP_CONVERTING, row, window, 1'b1);
  assign commit_own   = fields(own_q,   commit_state, next_position_q[16:3], next_position_q[2:0], 1'b0);
  assign commit_buddy = fields(buddy_q, commit_state, next_position_q[16:3], next_position_q[2:0], 1'b0);

  // The own entry is read a second time while it is taken, so that no
  // register write reaches the map before the buddy region is known
  always_comb begin
    seq_valid = 1'b0;
    seq_write = 1'b0;
    seq_index = {hold_sub, hold_region};
    seq_wdata = '0;
    case (state)
      S_READ_OWN,
      S_TAKE_OWN: begin
        seq_valid = 1'b1;
      end
      S_READ_BUDDY,
      S_PARTNER_READ: begin
        seq_valid = 1'b1;
        seq_index = {hold_sub, hold_buddy_region};
      end
      S_MARK_OWN: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        seq_wdata = mark_own;
      end
      S_MARK_BUDDY: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        seq_index = {hold_sub, hold_buddy_region};
        seq_wdata = mark_buddy;
      end
      S_COMMIT_FIRST: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        if (recovering_q) begin
          seq_index = {hold_sub, hold_buddy_region};
          seq_wdata = commit_buddy;
        end else begin
          seq_wdata = commit_own;
        end
      end
      S_COMMIT_SECOND: begin
        seq_valid = 1'b1;
        seq_write = 1'b1;
        if (recovering_q) begin
          seq_wdata = commit_own;
        end else begin
          seq_index = {hold_sub, hold_buddy_region};
          seq_wdata = commit_buddy;
        end
      end
      default: begin
      end
    endcase
  end

  assign flush = seq_valid & seq_write & seq_grant;

endmodule
