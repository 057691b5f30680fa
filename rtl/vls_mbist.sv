// ============================================================================
// vls_mbist.sv : March C- engine for the twelve SRAMs
// ============================================================================

module vls_mbist (
  input  logic        clk,
  input  logic        rst,

  // Control and result
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail,
  output logic        walk_start,
  input  logic        walk_busy,

  // Shared BIST bus to every SRAM wrapper
  output logic        bist_sel,
  output logic        bist_hold_rd_en,
  output logic        bist_hold_wr_en,
  output logic        bist_map_en,
  output logic        bist_map_we,
  output logic [7:0]  bist_addr,
  output logic        bist_checker,
  output logic        bist_value,
  output logic        bist_clear,

  // Sticky fail flags: [4:0] hold A, [9:5] hold B, [11:10] map A and B
  input  logic [11:0] sram_fail
);

  // March C- elements
  localparam logic [2:0] MARCH_W0         = 3'd0;
  localparam logic [2:0] MARCH_UP_R0_W1   = 3'd1;
  localparam logic [2:0] MARCH_UP_R1_W0   = 3'd2;
  localparam logic [2:0] MARCH_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] MARCH_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] MARCH_R0         = 3'd5;

  typedef enum logic [2:0] {
    S_IDLE,
    S_MARCH,
    S_DRAIN,
    S_WALK_START,
    S_WALK_WAIT
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       checkerboard;
  logic [1:0] drain_count;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic two_ops;
  logic down;
  logic last_address;
  logic next_down;

  assign two_ops      = (element != MARCH_W0) & (element != MARCH_R0);
  assign down         = (element == MARCH_DOWN_R0_W1) | (element == MARCH_DOWN_R1_W0);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign next_down    = (element == MARCH_UP_R1_W0) | (element == MARCH_DOWN_R0_W1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_IDLE;
      element      <= MARCH_W0;
      second       <= 1'b0;
      address      <= '0;
      checkerboard <= 1'b0;
      drain_count  <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      pass         <= 1'b0;
      fail         <= '0;
      bist_sel     <= 1'b0;
      bist_clear   <= 1'b0;
      walk_start   <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      walk_start <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state        <= S_MARCH;
            element      <= MARCH_W0;
            second       <= 1'b0;
            address      <= '0;
            checkerboard <= 1'b0;
            busy         <= 1'b1;
            done         <= 1'b0;
            pass         <= 1'b0;
            fail         <= '0;
            bist_sel     <= 1'b1;
            bist_clear   <= 1'b1;
          end
        end

        S_MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element != MARCH_R0) begin
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end else if (!checkerboard) begin
              checkerboard <= 1'b1;
              element      <= MARCH_W0;
              address      <= '0;
            end else begin
              state       <= S_DRAIN;
              drain_count <= '0;
            end
          end
        end

        // Let the last read pass the output register, the macro and the
        // compare before the sticky flags are taken.
        S_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state      <= S_WALK_START;
            fail       <= sram_fail;
            pass       <= sram_fail == '0;
            walk_start <= 1'b1;
          end
        end

        // The select drops only as the walk takes the map, so that no
        // register access slips in and reads the last March data.
        S_WALK_START: begin
          state    <= S_WALK_WAIT;
          bist_sel <= 1'b0;
        end

        S_WALK_WAIT: begin
          if (!walk_busy) begin
            state <= S_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Operation outputs, registered one cycle behind the sequencer
  // --------------------------------------------------------------------------

  logic marching;
  logic write;
  logic value;

  assign marching = state == S_MARCH;
  assign write    = (element == MARCH_W0) | second;

  always_comb begin
    case (element)
      MARCH_UP_R0_W1,
      MARCH_DOWN_R0_W1: value = second;
      MARCH_UP_R1_W0,
      MARCH_DOWN_R1_W0: value = ~second;
      default:          value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_hold_rd_en <= 1'b0;
      bist_hold_wr_en <= 1'b0;
      bist_map_en     <= 1'b0;
      bist_map_we     <= 1'b0;
      bist_addr       <= '0;
      bist_checker    <= 1'b0;
      bist_value      <= 1'b0;
    end else begin
      bist_hold_rd_en <= marching & ~write & ~address[7];
      bist_hold_wr_en <= marching &  write & ~address[7];
      bist_map_en     <= marching;
      bist_map_we     <= marching &  write;
      bist_addr       <= address;
      bist_checker    <= checkerboard;
      bist_value      <= value;
    end
  end

endmodule
