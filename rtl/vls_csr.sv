// ============================================================================
// vls_csr.sv : core-domain registers and core half of the crossing
// ============================================================================

module vls_csr
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Register crossing from the fabric domain
  input  logic               xreq,
  input  logic [9:0]         xaddr,
  input  logic               xwrite,
  input  logic [31:0]        xwdata,
  output logic               xack,
  output logic [31:0]        xrdata,
  input  logic               fab_in_reset,
  input  logic               fab_map_valid,

  // Control
  output logic               offline,
  output logic               map_valid,
  output logic               parity_invert,

  // Status
  input  logic               idle,
  input  logic               walk_busy,

  // Map access
  output logic               map_valid_req,
  output logic               map_write,
  output logic [8:0]         map_index,
  output logic [30:0]        map_wdata,
  input  logic               map_grant,
  input  logic               map_dropped,
  input  logic [31:0]        map_rdata,

  // Conversion
  output logic               conv_start,
  output logic               conv_sub,
  output logic [7:0]         conv_region,
  output logic [13:0]        conv_last,
  input  logic               conv_busy,
  input  logic               conv_done,
  input  logic               conv_error,
  input  logic [13:0]        conv_row,
  input  logic [2:0]         conv_window,

  // Error events, one bit for each subchannel, and the log record
  input  logic [1:0]         ev_corrected,
  input  logic [1:0]         ev_uncorrectable,
  input  logic [1:0]         ev_stray,
  input  logic               ev_parity,
  input  logic               log_valid,
  input  logic [1:0]         log_kind,
  input  logic [ADDR_W-1:0]  log_addr,
  input  logic [TAG_W-1:0]   log_tag,

  // Memory BIST
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [11:0]        bist_fail,
  input  logic               bist_clear_map_valid
);

  // Word offsets
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_STATUS        = 10'h002;
  localparam logic [9:0] REG_MAP_INDEX     = 10'h004;
  localparam logic [9:0] REG_MAP_DATA      = 10'h005;
  localparam logic [9:0] REG_CONV_CTRL     = 10'h008;
  localparam logic [9:0] REG_CONV_LAST     = 10'h009;
  localparam logic [9:0] REG_CONV_STATUS   = 10'h00A;
  localparam logic [9:0] REG_ERR_CORRECTED = 10'h00C;
  localparam logic [9:0] REG_ERR_UNCORR    = 10'h00D;
  localparam logic [9:0] REG_ERR_STRAY     = 10'h00E;
  localparam logic [9:0] REG_ERR_PARITY    = 10'h00F;
  localparam logic [9:0] REG_ERR_LOG_ADDR  = 10'h010;
  localparam logic [9:0] REG_ERR_LOG_INFO  = 10'h011;
  localparam logic [9:0] REG_BIST_CTRL     = 10'h014;
  localparam logic [9:0] REG_BIST_STATUS   = 10'h015;
  localparam logic [9:0] REG_BIST_FAIL     = 10'h016;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ACCESS,
    S_MAP_GRANT,
    S_MAP_READ,
    S_ACK
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        fab_reset_sync;
  logic        fab_map_valid_sync;
  logic        armed;
  logic [9:0]  address;
  logic        write;
  logic [31:0] wdata;
  logic        write_access;

  // --------------------------------------------------------------------------
  // Synchronizers from the fabric domain
  // --------------------------------------------------------------------------

  // Never reset, so that they keep tracking the fabric while the core is in
  // reset and the reload of map_valid sees the fabric copy.
  vls_sync u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (xreq),
    .q   (request_sync)
  );

  vls_sync u_sync_fab_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (fab_in_reset),
    .q   (fab_reset_sync)
  );

  vls_sync u_sync_map_valid (
    .clk (clk),
    .rst (1'b0),
    .d   (fab_map_valid),
    .q   (fab_map_valid_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A request that is already high when a reset ends belongs to an abandoned
  // transfer, so a new one is taken only after the request has been seen low.
  always_ff @(posedge clk) begin
    if (rst || fab_reset_sync) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fab_reset_sync) begin
      state         <= S_IDLE;
      xack          <= 1'b0;
      map_valid_req <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (request_sync && armed) begin
            state <= S_ACCESS;
          end
        end

        S_ACCESS: begin
          if (address == REG_MAP_DATA) begin
            state         <= S_MAP_GRANT;
            map_valid_req <= 1'b1;
          end else begin
            state <= S_ACK;
            xack  <= 1'b1;
          end
        end

        S_MAP_GRANT: begin
          if (map_grant) begin
            map_valid_req <= 1'b0;
            if (write) begin
              state <= S_ACK;
              xack  <= 1'b1;
            end else begin
              state <= S_MAP_READ;
            end
          end
        end

        S_MAP_READ: begin
          state <= S_ACK;
          xack  <= 1'b1;
        end

        S_ACK: begin
          if (!request_sync) begin
            state <= S_IDLE;
            xack  <= 1'b0;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Crossing data, stable while the request is high
  always_ff @(posedge clk) begin
    if (state == S_IDLE && request_sync) begin
      address <= xaddr;
      write   <= xwrite;
      wdata   <= xwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_write <= 1'b0;
    end else if (state == S_ACCESS && address == REG_MAP_DATA) begin
      map_write <= write;
    end
  end

  // The block makes the parity and clears the pending bit
  always_ff @(posedge clk) begin
    if (state == S_ACCESS && address == REG_MAP_DATA) begin
      map_wdata <= {wdata[30:MAP_PENDING + 1], 1'b0, wdata[MAP_PENDING - 1:0]};
    end
  end

  assign write_access = (state == S_ACCESS) & write;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic bist_accept;

  assign bist_accept = offline & idle & ~bist_busy & ~walk_busy & ~conv_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      offline       <= 1'b0;
      parity_invert <= 1'b0;
      map_index     <= '0;
      conv_last     <= '0;
    end else if (write_access) begin
      if (address == REG_CTRL) begin
        offline       <= wdata[0];
        parity_invert <= wdata[2];
      end
      if (address == REG_MAP_INDEX) begin
        map_index <= wdata[8:0];
      end
      if (address == REG_CONV_LAST) begin
        conv_last <= wdata[13:0];
      end
    end
  end

  // On a core reset the core copy reloads from the fabric copy. A BIST run
  // clears it as it starts, so that a core reset during the run still walks
  // the map instead of keeping the March data.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= map_valid & fab_map_valid_sync & ~fab_reset_sync;
    end else if (bist_clear_map_valid | bist_start) begin
      map_valid <= 1'b0;
    end else if (write_access && address == REG_CTRL) begin
      map_valid <= wdata[1];
    end
  end

  // A start is ignored while the sequencer, the scan or the recovery is busy
  logic conv_accept;

  assign conv_accept = write_access & (address == REG_CONV_CTRL) & wdata[0] & ~conv_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      conv_start  <= 1'b0;
      conv_sub    <= 1'b0;
      conv_region <= '0;
    end else begin
      conv_start <= conv_accept;
      if (conv_accept) begin
        conv_sub    <= wdata[1];
        conv_region <= wdata[9:2];
      end
    end
  end

  logic bist_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start   <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= write_access & (address == REG_BIST_CTRL) & wdata[0] & bist_accept;
      if (write_access && address == REG_BIST_CTRL && wdata[0]) begin
        bist_refused <= ~bist_accept;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error counters and log
  // --------------------------------------------------------------------------

  // The counters and the log reset from a copy of the core reset, one cycle
  // behind it, because synthesis gates no register that the synchronizer's
  // output resets and these load only on an event, a clear or a record. No
  // event is lost at the release, since the tracker's events come from its
  // own copy of the reset, which is just as late.
  logic rst_data;

  always_ff @(posedge clk) begin
    rst_data <= rst;
  end

  logic [1:0]  corrected_events;
  logic [1:0]  uncorrectable_events;
  logic [1:0]  stray_events;
  logic        parity_event;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_stray;
  logic [31:0] count_parity;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic        clear_stray;
  logic        clear_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_events     <= '0;
      uncorrectable_events <= '0;
      stray_events         <= '0;
      parity_event         <= 1'b0;
    end else begin
      corrected_events     <= ev_corrected;
      uncorrectable_events <= ev_uncorrectable;
      stray_events         <= ev_stray;
      parity_event         <= ev_parity;
    end
  end

  // Adds zero, one or two events and stops at the largest value
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [1:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + {31'd0, events[1] & events[0], events[1] ^ events[0]};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  assign clear_corrected     = write_access & (address == REG_ERR_CORRECTED);
  assign clear_uncorrectable = write_access & (address == REG_ERR_UNCORR);
  assign clear_stray         = write_access & (address == REG_ERR_STRAY);
  assign clear_parity        = write_access & (address == REG_ERR_PARITY);

  // A write clears the counter, and events of that cycle still count. Each
  // counter loads only on a clear or an event.
  always_ff @(posedge clk) begin
    if (rst_data) begin
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      count_stray         <= '0;
      count_parity        <= '0;
    end else begin
      if (clear_corrected || corrected_events != 2'b00) begin
        count_corrected <= count_up(clear_corrected ? '0 : count_corrected, corrected_events);
      end
      if (clear_uncorrectable || uncorrectable_events != 2'b00) begin
        count_uncorrectable <= count_up(clear_uncorrectable ? '0 : count_uncorrectable, uncorrectable_events);
      end
      if (clear_stray || stray_events != 2'b00) begin
        count_stray <= count_up(clear_stray ? '0 : count_stray, stray_events);
      end
      if (clear_parity || parity_event) begin
        count_parity <= count_up(clear_parity ? '0 : count_parity, {1'b0, parity_event});
      end
    end
  end

  logic [ADDR_W-1:0] log_address;
  logic [1:0]        log_info_kind;
  logic [TAG_W-1:0]  log_info_tag;
  logic              log_info_valid;

  always_ff @(posedge clk) begin
    if (rst_data) begin
      log_address    <= '0;
      log_info_kind  <= '0;
      log_info_tag   <= '0;
      log_info_valid <= 1'b0;
    end else if (log_valid) begin
      log_address    <= log_addr;
      log_info_kind  <= log_kind;
      log_info_tag   <= log_tag;
      log_info_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (address)
      REG_CTRL:          read_value = {29'd0, parity_invert, map_valid, offline};
      REG_STATUS:        read_value = {28'd0, bist_busy, conv_busy, walk_busy, idle};
      REG_MAP_INDEX:     read_value = {23'd0, map_index};
      REG_CONV_LAST:     read_value = {18'd0, conv_last};
      REG_CONV_STATUS:   read_value = {2'd0, conv_row, 9'd0, conv_window, 1'b0, conv_error, conv_done, conv_busy};
      REG_ERR_CORRECTED: read_value = count_corrected;
      REG_ERR_UNCORR:    read_value = count_uncorrectable;
      REG_ERR_STRAY:     read_value = count_stray;
      REG_ERR_PARITY:    read_value = count_parity;
      REG_ERR_LOG_ADDR:  read_value = {{(32 - ADDR_W){1'b0}}, log_address};
      REG_ERR_LOG_INFO:  read_value = {log_info_valid, {(29 - TAG_W){1'b0}}, log_info_tag, log_info_kind};
      REG_BIST_STATUS:   read_value = {28'd0, bist_refused, bist_pass, bist_done, bist_busy};
      REG_BIST_FAIL:     read_value = {20'd0, bist_fail};
      default:           read_value = '0;
    endcase
  end

  // For a write the returned word is its outcome, with bit 0 set when the
  // map write was dropped, so that the fabric answers with ERROR. It is never
  // reset, because the fabric may take it after a core reset has cleared the
  // acknowledge.
  always_ff @(posedge clk) begin
    if (state == S_ACCESS) begin
      xrdata <= write ? '0 : read_value;
    end else if (state == S_MAP_GRANT && map_grant && write) begin
      xrdata <= {31'd0, map_dropped};
    end else if (state == S_MAP_READ) begin
      xrdata <= map_rdata;
    end
  end

endmodule
