// ============================================================================
// vls_ahb.sv : AHB-Lite slave and fabric half of the register crossing
// ============================================================================

module vls_ahb (
  input  logic        hclk,
  input  logic        rst_fab,

  // AHB-Lite
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Register crossing, four-phase, data held while the request is high
  output logic        xreq,
  output logic [9:0]  xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,

  // Core state seen from the fabric
  input  logic        core_in_reset,
  input  logic        core_map_valid,
  output logic        fab_map_valid
);

  localparam logic [31:0] ID_VALUE = 32'h564C_5301;

  // Word offsets answered on this side
  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CORE_RESET = 10'h003;

  typedef enum logic [1:0] {
    S_IDLE,
    S_DECIDE,
    S_WAIT,
    S_ERROR
  } state_t;

  state_t     state;
  logic       ready_q;
  logic       taken;
  logic       taken_in_reset;
  logic [2:0] size;
  logic       core_register;
  logic       ack_sync;
  logic       core_reset_sync;
  logic       core_map_valid_sync;

  // --------------------------------------------------------------------------
  // Synchronizers from the core domain
  // --------------------------------------------------------------------------

  // Never reset, so that they keep tracking the core while this side is in
  // reset and a stale acknowledge cannot be taken for a new one.
  vls_sync u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (xack),
    .q   (ack_sync)
  );

  vls_sync u_sync_core_reset (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  vls_sync u_sync_map_valid (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_map_valid),
    .q   (core_map_valid_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  always_comb begin
    case (xaddr)
      10'h001, 10'h002, 10'h004, 10'h005,
      10'h008, 10'h009, 10'h00A,
      10'h00C, 10'h00D, 10'h00E, 10'h00F,
      10'h010, 10'h011,
      10'h014, 10'h015, 10'h016: core_register = 1'b1;
      default:                   core_register = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // Where hready comes from the slave that owns the data phase, a transfer
  // can be taken at the last edge of the synchronized reset. It is held and
  // served once the reset has ended. The crossing fields have no reset, so
  // that a fabric reset cannot change them while the core may still see an
  // abandoned request.
  assign taken = hsel & hready & htrans[1];

  always_ff @(posedge hclk) begin
    taken_in_reset <= rst_fab & taken;
    if (taken) begin
      xaddr  <= haddr[11:2];
      xwrite <= hwrite;
      size   <= hsize;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // Low in reset and for one cycle after it, so that a transfer started
  // right after hresetn rises waits instead of being lost.
  assign hreadyout = ready_q;

  // Only the address-phase select reaches the registers through logic, since
  // an IDLE transfer must get its OKAY without a wait state. Every other
  // transfer takes at least one wait state and is decoded from registers.
  always_ff @(posedge hclk) begin
    if (rst_fab) begin
      state     <= S_IDLE;
      ready_q   <= 1'b0;
      hresp     <= 1'b0;
      hrdata    <= '0;
      xreq      <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          hresp     <= 1'b0;
          ready_q   <= 1'b1;
          if (taken || taken_in_reset) begin
            state     <= S_DECIDE;
            ready_q   <= 1'b0;
          end
        end

        // A core access waits here until the previous acknowledge has dropped
        S_DECIDE: begin
          if (size != 3'd2 || (core_register && core_reset_sync)) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (!core_register) begin
            state     <= S_IDLE;
            ready_q   <= 1'b1;
            if (xaddr == REG_ID) begin
              hrdata <= ID_VALUE;
            end else if (xaddr == REG_CORE_RESET) begin
              hrdata <= {31'd0, core_reset_sync};
            end else begin
              hrdata <= '0;
            end
          end else if (!ack_sync) begin
            state <= S_WAIT;
            xreq  <= 1'b1;
          end
        end

        // A core reset abandons the handshake. The core side ignores a
        // request that was already high when its reset ended. A write comes
        // back with its outcome in bit 0, set when the core dropped it.
        S_WAIT: begin
          if (core_reset_sync) begin
            state <= S_ERROR;
            hresp <= 1'b1;
            xreq  <= 1'b0;
          end else if (ack_sync && xwrite && xrdata[0]) begin
            state <= S_ERROR;
            hresp <= 1'b1;
            xreq  <= 1'b0;
          end else if (ack_sync) begin
            state     <= S_IDLE;
            ready_q   <= 1'b1;
            hrdata    <= xrdata;
            xreq      <= 1'b0;
          end
        end

        // Second cycle of the ERROR response
        S_ERROR: begin
          state     <= S_IDLE;
          ready_q   <= 1'b1;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == S_DECIDE) begin
      xwdata <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric copy of map_valid
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (rst_fab) begin
      fab_map_valid <= core_map_valid_sync & ~core_reset_sync;
    end else if (!core_reset_sync) begin
      fab_map_valid <= core_map_valid_sync;
    end
  end

endmodule
