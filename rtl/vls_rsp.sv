// ============================================================================
// vls_rsp.sv : front-end response queue and output register
// ============================================================================

module vls_rsp
  import vls_pkg::*;
(
  input  logic                         clk,
  input  logic                         traffic_clk,
  input  logic                         rst,

  // Line places: port 0 serves the lanes, ports 1 and 2 subchannels A and B.
  // A short place is complete at once and carries no data.
  input  logic [2:0]                   alloc_req,
  input  logic [2:0][FE_TAG_W-1:0]     alloc_tag,
  input  logic [2:0]                   alloc_short,
  input  logic [2:0][1:0]              alloc_status,
  output logic [2:0]                   alloc_grant,
  output logic [2:0][2:0]              alloc_index,
  output logic [3:0]                   free_places,

  // Beat writes into granted places, status with beat 1
  input  logic [2:0]                   beat_valid,
  input  logic [2:0][2:0]              beat_index,
  input  logic [2:0]                   beat_number,
  input  logic [2:0][LINE_W/2-1:0]     beat_data,
  input  logic [2:0][1:0]              beat_status,

  // Responses without data, by front-end tag
  input  logic [2:0]                   short_valid,
  input  logic [2:0][FE_TAG_W-1:0]     short_tag,
  input  logic [2:0][1:0]              short_status,
  input  logic [2:0]                   short_write,

  // Front end
  output logic                         fe_rsp_valid,
  input  logic                         fe_rsp_ready,
  output logic [FE_TAG_W-1:0]          fe_rsp_tag,
  output logic                         fe_rsp_write,
  output logic [1:0]                   fe_rsp_status,
  output logic [LINE_W-1:0]            fe_rsp_data,

  output logic                         empty
);

  localparam int PLACES = 8;
  localparam int TAGS   = 64;

  // --------------------------------------------------------------------------
  // Line places
  // --------------------------------------------------------------------------

  logic [LINE_W-1:0]   line_data   [PLACES];
  logic [FE_TAG_W-1:0] line_tag    [PLACES];
  logic [1:0]          line_status [PLACES];
  logic                line_write  [PLACES];
  logic [1:0]          line_done   [PLACES];
  logic [2:0]          head_ptr;
  logic [2:0]          tail_ptr;
  logic [3:0]          used;
  logic                swap_q;
  logic [1:0]          order_second;
  logic [1:0]          order_third;
  logic                line_ready;
  logic                line_pop;
  logic [1:0]          grants_before_lanes;

  assign free_places = 4'(PLACES) - used;

  // Each grant looks at the registered count only, and counts one place for
  // the lanes and one for each subchannel ahead of it. The subchannels take
  // turns at the first places of a cycle and the lanes take the place after
  // them, so that a late commit to the lanes moves no subchannel's place.
  assign order_second = swap_q ? 2'd2 : 2'd1;
  assign order_third  = swap_q ? 2'd1 : 2'd2;

  always_comb begin
    alloc_grant    = '0;
    alloc_grant[0] = alloc_req[0] & (free_places >= 4'd1);
    alloc_grant[order_second] = alloc_req[order_second] & (free_places >= 4'd2);
    alloc_grant[order_third]  = alloc_req[order_third]  & (free_places >= 4'd3);
  end

  assign grants_before_lanes = {1'b0, alloc_grant[order_second]} + {1'b0, alloc_grant[order_third]};

  always_comb begin
    alloc_index    = '0;
    alloc_index[order_second] = tail_ptr;
    alloc_index[order_third]  = tail_ptr + {2'b0, alloc_grant[order_second]};
    alloc_index[0]            = tail_ptr + {1'b0, grants_before_lanes};
  end

  // Places as one-hot vectors. The three places after the tail are decoded
  // from the register, and the late grants only choose among them. A
  // subchannel's first beat is written in the cycle of its grant, into the
  // place that the grant takes.
  logic [2:0][PLACES-1:0] after_tail;
  logic [2:0][PLACES-1:0] alloc_place;
  logic [2:0][PLACES-1:0] alloc_hit;
  logic [2:0][PLACES-1:0] beat_hit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      after_tail[k] = PLACES'(1) << (tail_ptr + 3'(k));
    end
    alloc_place = '0;
    alloc_place[order_second] = after_tail[0];
    alloc_place[order_third]  = alloc_grant[order_second] ? after_tail[1] : after_tail[0];
    case (grants_before_lanes)
      2'd0:    alloc_place[0] = after_tail[0];
      2'd1:    alloc_place[0] = after_tail[1];
      default: alloc_place[0] = after_tail[2];
    endcase
    for (int p = 0; p < 3; p++) begin
      alloc_hit[p] = {PLACES{alloc_grant[p]}} & alloc_place[p];
      if (p != 0 && !beat_number[p]) begin
        beat_hit[p] = {PLACES{beat_valid[p]}} & alloc_place[p];
      end else begin
        beat_hit[p] = {PLACES{beat_valid[p]}} & (PLACES'(1) << beat_index[p]);
      end
    end
  end

  assign line_ready = (used != 4'd0) & (line_done[head_ptr] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      used     <= '0;
      swap_q   <= 1'b0;
    end else begin
      tail_ptr <= tail_ptr + 3'(alloc_grant[0]) + 3'(alloc_grant[1]) + 3'(alloc_grant[2]);
      if (line_pop) begin
        head_ptr <= head_ptr + 3'd1;
      end
      used   <= used + 4'(alloc_grant[0]) + 4'(alloc_grant[1]) + 4'(alloc_grant[2])
                     - 4'(line_pop);
      swap_q <= ~swap_q;
    end
  end

  always_ff @(posedge traffic_clk) begin
    for (int i = 0; i < PLACES; i++) begin
      for (int p = 0; p < 3; p++) begin
        if (alloc_hit[p][i]) begin
          line_tag[i]    <= alloc_tag[p];
          line_write[i]  <= alloc_short[p];
          line_done[i]   <= {2{alloc_short[p]}};
          line_status[i] <= alloc_short[p] ? alloc_status[p] : ST_OK;
        end
      end
      for (int p = 0; p < 3; p++) begin
        if (beat_hit[p][i]) begin
          line_done[i][beat_number[p]] <= 1'b1;
          if (beat_number[p]) begin
            line_status[i] <= beat_status[p];
          end
        end
      end
    end
  end

  // Line data, one load enable for each half of each place
  always_ff @(posedge traffic_clk) begin
    for (int i = 0; i < PLACES; i++) begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 3; p++) begin
          if (beat_hit[p][i] && beat_number[p] == 1'(b)) begin
            line_data[i][256*b +: 256] <= beat_data[p];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses without data
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]     pending;
  logic [1:0]          pending_status [TAGS];
  logic                pending_write  [TAGS];
  logic                short_head_valid;
  logic [FE_TAG_W-1:0] short_head_tag;
  logic [1:0]          short_head_status;
  logic                short_head_write;
  logic                short_pop;
  logic                short_load;
  logic                pick_valid;
  logic [FE_TAG_W-1:0] pick;

  // The front end keeps one request for each tag, so the ports never meet
  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        pick_valid = 1'b1;
        pick       = FE_TAG_W'(t);
      end
    end
  end

  assign short_load = ~short_head_valid | short_pop;

  always_ff @(posedge traffic_clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (short_load && pick_valid && pick == FE_TAG_W'(t)) begin
          pending[t] <= 1'b0;
        end
        for (int p = 0; p < 3; p++) begin
          if (short_valid[p] && short_tag[p] == FE_TAG_W'(t)) begin
            pending[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge traffic_clk) begin
    for (int t = 0; t < TAGS; t++) begin
      for (int p = 0; p < 3; p++) begin
        if (short_valid[p] && short_tag[p] == FE_TAG_W'(t)) begin
          pending_status[t] <= short_status[p];
          pending_write[t]  <= short_write[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      short_head_valid <= 1'b0;
    end else if (short_load) begin
      short_head_valid <= pick_valid;
    end
  end

  always_ff @(posedge traffic_clk) begin
    if (short_load && pick_valid) begin
      short_head_tag    <= pick;
      short_head_status <= pending_status[pick];
      short_head_write  <= pending_write[pick];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic output_load;
  logic take_line;
  logic prefer_line_q;
  logic output_valid;

  // fe_rsp_ready drives the output load enable directly. The port's valid
  // has a twin for the logic here, so that its own flop drives the port alone.
  assign output_load = ~output_valid | fe_rsp_ready;
  assign take_line   = line_ready & (~short_head_valid | prefer_line_q);
  assign line_pop    = output_load & take_line;
  assign short_pop   = output_load & ~take_line & short_head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_rsp_valid  <= 1'b0;
      output_valid  <= 1'b0;
      prefer_line_q <= 1'b1;
    end else if (output_load) begin
      fe_rsp_valid <= line_ready | short_head_valid;
      output_valid <= line_ready | short_head_valid;
      if (line_ready && short_head_valid) begin
        prefer_line_q <= ~take_line;
      end
    end
  end

  // The ready only loads the register; the choice between a line and a
  // response without data is made before it
  always_ff @(posedge traffic_clk) begin
    if (line_pop || short_pop) begin
      if (take_line) begin
        fe_rsp_tag    <= line_tag[head_ptr];
        fe_rsp_write  <= line_write[head_ptr];
        fe_rsp_status <= line_status[head_ptr];
        fe_rsp_data   <= line_write[head_ptr] ? '0 : line_data[head_ptr];
      end else begin
        fe_rsp_tag    <= short_head_tag;
        fe_rsp_write  <= short_head_write;
        fe_rsp_status <= short_head_status;
        fe_rsp_data   <= '0;
      end
    end
  end

  assign empty = (used == 4'd0) & ~(|pending) & ~short_head_valid & ~output_valid;

endmodule
