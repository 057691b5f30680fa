// ============================================================================
// vls_intake.sv : request queue, map lookup and classification
// ============================================================================

module vls_intake
  import vls_pkg::*;
(
  input  logic                clk,
  input  logic                traffic_clk,
  input  logic                rst,
  input  logic                walk_busy,
  input  logic                offline,

  // Front-end requests
  input  logic                fe_req_valid,
  output logic                fe_req_ready,
  input  logic [ADDR_W-1:0]   fe_req_addr,
  input  logic                fe_req_write,
  input  logic [FE_TAG_W-1:0] fe_req_tag,
  input  logic [LINE_W-1:0]   fe_req_data,

  // Map lookup
  output logic                lookup_valid,
  output logic [8:0]          lookup_index,
  input  logic                lookup_grant,
  input  logic [31:0]         lookup_entry,
  input  logic                flush,

  // Conversion hold of one subchannel
  input  logic                hold,
  input  logic                hold_sub,

  // Head request
  output logic                req_valid,
  output logic [2:0]          req_kind,
  output logic                req_sub,
  output logic [CMD_W-1:0]    req_addr,
  output logic [FE_TAG_W-1:0] req_tag,
  output logic [16:0]         req_row,
  output logic [6:0]          req_column,
  output logic [4:0]          req_bank_low,
  output logic [4:0]          req_bank_high,
  output logic                req_half,
  output logic [1:0][33:0]    req_cam_key,
  output logic [1:0][9:0]     req_cam_banks,
  output logic                req_second_row,
  output logic [3:0]          req_device,
  output logic [LINE_W-1:0]   req_data,
  input  logic                req_accept,
  input  logic                req_whole,

  // Map errors, answered at once
  output logic                map_error,
  output logic [FE_TAG_W-1:0] map_error_tag,
  output logic                map_error_write,
  output logic [ADDR_W-1:0]   map_error_addr,

  // Status
  output logic [1:0]          paired_pending,
  output logic                empty
);

  // Request kinds, as the subchannels decode them
  localparam logic [2:0] KIND_PT_READ    = 3'd0;
  localparam logic [2:0] KIND_PT_WRITE   = 3'd1;
  localparam logic [2:0] KIND_PAIR_READ  = 3'd2;
  localparam logic [2:0] KIND_PAIR_WRITE = 3'd3;
  localparam logic [2:0] KIND_PAIR_DATA  = 3'd4;
  localparam logic [2:0] KIND_PT_DATA    = 3'd6;

  localparam int SLOTS_IN = 4;
  localparam int BUFFERS  = 2;

  // --------------------------------------------------------------------------
  // Request slots and data buffers
  // --------------------------------------------------------------------------

  logic [ADDR_W-1:0]   slot_addr   [SLOTS_IN];
  logic                slot_write  [SLOTS_IN];
  logic [FE_TAG_W-1:0] slot_tag    [SLOTS_IN];
  logic                slot_buffer [SLOTS_IN];
  logic [31:0]         slot_entry  [SLOTS_IN];
  logic [SLOTS_IN-1:0] slot_looked;
  logic [LINE_W-1:0]   buffer_data [BUFFERS];
  logic [BUFFERS-1:0]  buffer_busy;

  logic [2:0] head_ptr;
  logic [2:0] tail_ptr;
  logic [2:0] look_ptr;
  logic [1:0] head_slot;
  logic [1:0] tail_slot;
  logic [1:0] look_slot;
  logic [2:0] count;
  logic       push;
  logic       ready_q;
  logic       pop;
  logic       push_buffer;
  logic       free_buffer;
  logic [2:0] count_stay;
  logic [2:0] count_push;
  logic [1:0] busy_stay;
  logic [1:0] busy_write;
  logic       ready_none;
  logic       ready_read;
  logic       ready_write;

  // A write takes a data buffer at its arrival. Ready asks for a free buffer
  // whatever comes next, so that reads never wait for one.
  // Pointers carry one wrap bit: the lookup pointer runs from the head to
  // the tail, ahead of it every slot has been looked up or is in flight
  assign head_slot   = head_ptr[1:0];
  assign tail_slot   = tail_ptr[1:0];
  assign look_slot   = look_ptr[1:0];
  assign count       = tail_ptr - head_ptr;
  assign push        = fe_req_valid & ready_q;
  assign push_buffer = buffer_busy[0] ? 1'b1 : 1'b0;

  // Slots and buffers in use after this cycle, for each case of the request
  // at the port, so that valid and write only pick the result
  assign count_stay  = count - {2'b0, pop};
  assign count_push  = count_stay + 3'd1;
  assign busy_stay   = {1'b0, buffer_busy[0]} + {1'b0, buffer_busy[1]} - {1'b0, free_buffer};
  assign busy_write  = busy_stay + 2'd1;
  assign ready_none  = (count_stay != 3'd4) & (busy_stay != 2'd2);
  assign ready_read  = (count_push != 3'd4) & (busy_stay != 2'd2);
  assign ready_write = (count_push != 3'd4) & (busy_write != 2'd2);

  // The port's ready has a twin for the logic here, so that its own flop
  // drives the port alone
  logic ready_next;

  assign ready_next = ~walk_busy & ~offline & (push ? (fe_req_write ? ready_write : ready_read) : ready_none);

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_req_ready <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      fe_req_ready <= ready_next;
      ready_q      <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_addr[tail_slot]   <= fe_req_addr;
      slot_write[tail_slot]  <= fe_req_write;
      slot_tag[tail_slot]    <= fe_req_tag;
      slot_buffer[tail_slot] <= push_buffer;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (push && fe_req_write && push_buffer == 1'(b)) begin
        buffer_data[b] <= fe_req_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map lookup, in arrival order, one a cycle
  // --------------------------------------------------------------------------

  logic       inflight_q;
  logic [1:0] inflight_slot_q;

  assign lookup_valid = ~flush & (look_ptr != tail_ptr);
  assign lookup_index = {slot_addr[look_slot][29], slot_addr[look_slot][28:21]};

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_q      <= 1'b0;
      inflight_slot_q <= '0;
    end else begin
      inflight_q      <= lookup_valid & lookup_grant;
      inflight_slot_q <= look_slot;
    end
  end

  // The entry leaves the macro in the cycle after the grant and is
  // registered in its slot before any use
  always_ff @(posedge traffic_clk) begin
    if (inflight_q && !flush) begin
      slot_entry[inflight_slot_q] <= lookup_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Head copy
  // --------------------------------------------------------------------------

  // The head slot is kept again in registers of its own, so that the
  // classification and the dispatch start from flops. They load the next
  // cycle's head as it stands after this cycle's writes, and the late pop
  // only picks the current head or the one behind it. The entry copy skips
  // the flush, because the flush clears the looked-up flag that guards it.
  logic [SLOTS_IN-1:0] looked_next;
  logic [1:0]          behind_slot;
  logic                head_valid_q;
  logic                head_looked_q;
  logic [ADDR_W-1:0]   head_addr_q;
  logic                head_write_q;
  logic [FE_TAG_W-1:0] head_tag_q;
  logic                head_buffer_q;
  logic [31:0]         head_entry_q;

  // Looked-up flags after this cycle, without the pop and the flush
  always_comb begin
    looked_next = slot_looked;
    if (inflight_q) begin
      looked_next[inflight_slot_q] = 1'b1;
    end
    if (push) begin
      looked_next[tail_slot] = 1'b0;
    end
  end

  // The copies take the port's request whenever their slot is the free one
  // and the port is ready, valid or not. Only a request that was pushed is
  // ever seen there, so the late valid stays out of these paths.
  logic [SLOTS_IN-1:0] looked_copy;

  always_comb begin
    looked_copy = slot_looked;
    if (inflight_q) begin
      looked_copy[inflight_slot_q] = 1'b1;
    end
    if (ready_q) begin
      looked_copy[tail_slot] = 1'b0;
    end
  end

  assign behind_slot = head_slot + 2'd1;

  logic [1:0]          copy_slot   [2];
  logic [ADDR_W-1:0]   copy_addr   [2];
  logic                copy_write  [2];
  logic [FE_TAG_W-1:0] copy_tag    [2];
  logic                copy_buffer [2];
  logic [31:0]         copy_entry  [2];
  logic [33:0]         copy_key    [2];

  assign copy_slot[0] = head_slot;
  assign copy_slot[1] = behind_slot;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      copy_addr[c]   = slot_addr[copy_slot[c]];
      copy_write[c]  = slot_write[copy_slot[c]];
      copy_tag[c]    = slot_tag[copy_slot[c]];
      copy_buffer[c] = slot_buffer[copy_slot[c]];
      copy_entry[c]  = slot_entry[copy_slot[c]];
      if (ready_q && tail_slot == copy_slot[c]) begin
        copy_addr[c]   = fe_req_addr;
        copy_write[c]  = fe_req_write;
        copy_tag[c]    = fe_req_tag;
        copy_buffer[c] = push_buffer;
      end
      if (inflight_q && inflight_slot_q == copy_slot[c]) begin
        copy_entry[c] = lookup_entry;
      end
      copy_key[c] = {copy_addr[c][23:7], copy_addr[c][6:0], copy_addr[c][28:24],
                     copy_entry[c][MAP_BUDDY_LO +: 5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      head_looked_q <= 1'b0;
    end else begin
      head_valid_q  <= push | (count_stay != 3'd0);
      head_looked_q <= ~flush & (pop ? looked_copy[behind_slot] : looked_copy[head_slot]);
    end
  end

  always_ff @(posedge clk) begin
    head_addr_q   <= pop ? copy_addr[1]   : copy_addr[0];
    head_write_q  <= pop ? copy_write[1]  : copy_write[0];
    head_tag_q    <= pop ? copy_tag[1]    : copy_tag[0];
    head_buffer_q <= pop ? copy_buffer[1] : copy_buffer[0];
    head_entry_q  <= pop ? copy_entry[1]  : copy_entry[0];
  end

  // More copies of the pair key (row, column, own bank and buddy), one for
  // each subchannel's entry compare and a second of the banks, which are
  // compared in both orders, keep the fan-out of each flop low
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      req_cam_key[s]   <= pop ? copy_key[1]      : copy_key[0];
      req_cam_banks[s] <= pop ? copy_key[1][9:0] : copy_key[0][9:0];
    end
  end

  // --------------------------------------------------------------------------
  // Classification of the head
  // --------------------------------------------------------------------------

  logic [ADDR_W-1:0] head_addr;
  logic [31:0]       head_entry;
  logic              head_write;
  logic              head_valid;
  logic              head_ready;
  logic              phase_q;
  logic              phase_pass_q;
  logic              phase_row_q;
  logic              two_cycles;
  logic [1:0]        state;
  logic [4:0]        buddy;
  logic [4:0]        own;
  logic [3:0]        device;
  logic [13:0]       boundary;
  logic [2:0]        window;
  logic              pair_state;
  logic              bad;
  logic              paired;
  logic              held;

  assign head_addr  = head_addr_q;
  assign head_entry = head_entry_q;
  assign head_write = head_write_q;
  assign head_valid = head_valid_q;
  assign head_ready = head_valid & head_looked_q;

  assign state      = head_entry[MAP_STATE_LO +: 2];
  assign buddy      = head_entry[MAP_BUDDY_LO +: 5];
  assign device     = head_entry[MAP_DEVICE_LO +: 4];
  assign boundary   = head_entry[MAP_BOUNDARY_LO +: 14];
  assign window     = head_entry[MAP_WINDOW_LO +: 3];
  assign own        = head_addr[28:24];

  // State 3 reads as UNPAIRED. The buddy check applies where the buddy is used.
  assign pair_state = (state == MAP_PAIRED) | (state == MAP_CONVERTING);
  assign bad        = (^head_entry) | (pair_state & (buddy == own));
  assign paired     = (state == MAP_PAIRED)
                    | ((state == MAP_CONVERTING) & (head_addr[20:4] < {boundary, window}));
  assign held       = hold & (head_addr[29] == hold_sub);

  always_comb begin
    if (phase_q) begin
      req_kind = phase_pass_q ? KIND_PT_DATA : KIND_PAIR_DATA;
    end else if (paired) begin
      req_kind = head_write ? KIND_PAIR_WRITE : KIND_PAIR_READ;
    end else begin
      req_kind = head_write ? KIND_PT_WRITE : KIND_PT_READ;
    end
  end

  assign req_valid      = phase_q | (head_ready & ~held & ~bad);
  assign req_sub        = head_addr[29];
  assign req_addr       = head_addr[CMD_W-1:0];
  assign req_tag        = head_tag_q;
  assign req_row        = head_addr[23:7];
  assign req_column     = head_addr[6:0];
  assign req_bank_low   = (own < buddy) ? own : buddy;
  assign req_bank_high  = (own < buddy) ? buddy : own;
  assign req_half       = own > buddy;
  assign req_device     = (device > 4'd9) ? 4'd9 : device;
  assign req_data       = buffer_data[head_buffer_q];

  assign req_second_row = phase_row_q;

  assign map_error       = ~phase_q & head_ready & ~held & bad;
  assign map_error_tag   = head_tag_q;
  assign map_error_write = head_write;
  assign map_error_addr  = head_addr;

  // A write stays at the head for a second cycle, which takes the second
  // half of its data: a paired write's second buffer row, or a pass-through
  // write's beat 1 unless both beats went at once
  assign two_cycles  = head_write & (paired | ~req_whole);
  assign pop         = map_error | (req_accept & (phase_q | ~two_cycles));
  assign free_buffer = pop & head_write;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr     <= '0;
      tail_ptr     <= '0;
      look_ptr     <= '0;
      phase_q      <= 1'b0;
      phase_pass_q <= 1'b0;
      phase_row_q  <= 1'b0;
      slot_looked  <= '0;
      buffer_busy  <= '0;
    end else begin
      // The copy selects the second half of the data on its way to the
      // holding buffer or the write beats, a wide fan-out kept apart from
      // the control
      if (req_accept && !phase_q && two_cycles) begin
        phase_q      <= 1'b1;
        phase_pass_q <= ~paired;
        phase_row_q  <= 1'b1;
      end else if (req_accept && phase_q) begin
        phase_q      <= 1'b0;
        phase_row_q  <= 1'b0;
      end

      // A sequencer write to the map may change any looked-up entry, so
      // every lookup is made again, except for a head that has already been
      // dispatched
      if (flush) begin
        look_ptr <= (pop || req_accept || phase_q) ? head_ptr + 3'd1 : head_ptr;
      end else if (lookup_valid && lookup_grant) begin
        look_ptr <= look_ptr + 3'd1;
      end else if (pop && look_ptr == head_ptr) begin
        look_ptr <= look_ptr + 3'd1;
      end

      slot_looked <= flush ? '0 : looked_next;
      if (pop) begin
        head_ptr <= head_ptr + 3'd1;
        slot_looked[head_slot] <= 1'b0;
      end
      if (push) begin
        tail_ptr <= tail_ptr + 3'd1;
      end

      if (push && fe_req_write) begin
        buffer_busy[push_buffer] <= 1'b1;
      end
      if (free_buffer) begin
        buffer_busy[head_buffer_q] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // Paired requests in the slots, and a paired entry leaving the macro, open
  // the gates one cycle ahead of the first use. The state bits of the raw
  // entry pass two gates before the enable registers; nothing else reads the
  // entry before it is registered.
  function automatic logic pair_state_of(input logic [1:0] state_bits);
    return (state_bits == MAP_PAIRED) | (state_bits == MAP_CONVERTING);
  endfunction

  always_comb begin
    paired_pending = '0;
    for (int i = 0; i < SLOTS_IN; i++) begin
      if (slot_looked[i] && pair_state_of(slot_entry[i][1:0])) begin
        paired_pending[slot_addr[i][29]] = 1'b1;
      end
    end
    if (inflight_q && pair_state_of(lookup_entry[1:0])) begin
      paired_pending[slot_addr[inflight_slot_q][29]] = 1'b1;
    end
  end

  assign empty = count == 3'd0;

endmodule
