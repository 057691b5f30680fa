// ============================================================================
// vls_dec_lane.sv : RS(20,16) decoder lane, erasure plus one error
// ============================================================================

module vls_dec_lane
  import vls_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               wake,
  input  logic               in_valid,
  input  logic [WORD_W-1:0]  in_word,
  input  logic [3:0]         in_device,
  output logic               out_valid,
  output logic [DATA_W-1:0]  out_data,
  output logic [1:0]         out_status
);

  import vls_gf_pkg::*;

  localparam int DEVICES   = 10;
  localparam int POSITIONS = 20;
  localparam int SYMBOLS   = DATA_W / 8;
  localparam int HALF      = SYMBOLS / 2;

  // Codeword position of data symbol k
  function automatic int data_position(input int k);
    return (k < 8) ? k : k + 2;
  endfunction

  // --------------------------------------------------------------------------
  // Valid chain and lane clock gate
  // --------------------------------------------------------------------------

  logic       wake_q;
  logic [4:1] stage_valid;
  logic       gate_enable_q;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q      <= 1'b0;
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      wake_q      <= wake;
      stage_valid <= {stage_valid[3:1], in_valid};
      out_valid   <= stage_valid[4];
    end
  end

  // The enable also holds one cycle past wake, so that a wake pulse two
  // cycles ahead of in_valid still opens the gate for the first stage.
  always_ff @(posedge clk) begin
    gate_enable_q <= rst | wake | wake_q | in_valid | (|stage_valid) | out_valid;
  end

  vls_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: syndromes
  // --------------------------------------------------------------------------

  logic [3:0][7:0]     syndrome;
  logic [DEVICES-1:0]  device_select;
  logic [DATA_W-1:0]   received_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      syndrome[i / 8][i % 8] = ^(in_word & SYNDROME_MATRIX[i]);
    end
  end

  // Device numbers above 9 select device 9
  always_comb begin
    for (int d = 0; d < DEVICES - 1; d++) begin
      device_select[d] = (in_device == 4'(d));
    end
    device_select[DEVICES-1] = (in_device >= 4'(DEVICES - 1));
  end

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      received_data[8*k +: 8] = in_word[8*data_position(k) +: 8];
    end
  end

  logic [3:0][7:0]     stage1_syndrome;
  logic [DEVICES-1:0]  stage1_device;
  logic [DATA_W-1:0]   stage1_data;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      stage1_syndrome <= syndrome;
      stage1_device   <= device_select;
      stage1_data     <= received_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: erasure locator and Forney syndromes
  // --------------------------------------------------------------------------

  logic [7:0] sigma1;
  logic [7:0] sigma2;
  logic [7:0] forney0;
  logic [7:0] forney1;

  always_comb begin
    sigma1 = '0;
    sigma2 = '0;
    for (int d = 0; d < DEVICES; d++) begin
      sigma1 = sigma1 | ({8{stage1_device[d]}} & SIGMA1[d]);
      sigma2 = sigma2 | ({8{stage1_device[d]}} & SIGMA2[d]);
    end
  end

  assign forney0 = stage1_syndrome[2]
                 ^ gf_mul(stage1_syndrome[1], sigma1)
                 ^ gf_mul(stage1_syndrome[0], sigma2);

  assign forney1 = stage1_syndrome[3]
                 ^ gf_mul(stage1_syndrome[2], sigma1)
                 ^ gf_mul(stage1_syndrome[1], sigma2);

  logic [7:0]          stage2_forney0;
  logic [7:0]          stage2_forney1;
  logic [7:0]          stage2_syndrome0;
  logic [7:0]          stage2_syndrome1;
  logic [DEVICES-1:0]  stage2_device;
  logic [DATA_W-1:0]   stage2_data;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      stage2_forney0   <= forney0;
      stage2_forney1   <= forney1;
      stage2_syndrome0 <= stage1_syndrome[0];
      stage2_syndrome1 <= stage1_syndrome[1];
      stage2_device    <= stage1_device;
      stage2_data      <= stage1_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: error position
  // --------------------------------------------------------------------------

  logic                       forney0_zero;
  logic                       forney1_zero;
  logic [POSITIONS-1:0]       error_hit;
  logic [POSITIONS-1:0][7:0]  position_scale;
  logic [7:0]                 error_scale;
  logic                       uncorrectable;

  assign forney0_zero = ~|stage2_forney0;
  assign forney1_zero = ~|stage2_forney1;

  // At most one position can match while T0 is nonzero
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      error_hit[p] = ~forney0_zero
                   & ~stage2_device[p % DEVICES]
                   & (gf_mul(LOCATOR[p], stage2_forney0) == stage2_forney1);
    end
  end

  assign uncorrectable = ~(forney0_zero & forney1_zero) & ~|error_hit;

  always_comb begin
    error_scale = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      position_scale[p] = '0;
      for (int d = 0; d < DEVICES; d++) begin
        position_scale[p] = position_scale[p] | ({8{stage2_device[d]}} & ERROR_SCALE[d][p]);
      end
      error_scale = error_scale | ({8{error_hit[p]}} & position_scale[p]);
    end
  end

  logic [7:0]          stage3_error_scale;
  logic [SYMBOLS-1:0]  stage3_error_hit;
  logic [7:0]          stage3_forney0;
  logic [7:0]          stage3_forney1;
  logic [7:0]          stage3_syndrome0;
  logic [7:0]          stage3_syndrome1;
  logic [DEVICES-1:0]  stage3_device;
  logic                stage3_corrected;
  logic                stage3_uncorrectable;
  logic [DATA_W-1:0]   stage3_data;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      stage3_error_scale   <= error_scale;
      stage3_forney0       <= stage2_forney0;
      stage3_forney1       <= stage2_forney1;
      stage3_syndrome0     <= stage2_syndrome0;
      stage3_syndrome1     <= stage2_syndrome1;
      stage3_device        <= stage2_device;
      stage3_corrected     <= |error_hit;
      stage3_uncorrectable <= uncorrectable;
      stage3_data          <= stage2_data;
      for (int k = 0; k < SYMBOLS; k++) begin
        stage3_error_hit[k] <= error_hit[data_position(k)];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: error value and reduced syndromes
  // --------------------------------------------------------------------------

  // With T1 = alpha^p * T0, eY * alpha^p is T1 / g(alpha^p). Both products are
  // zero when no position matched.
  logic [7:0]         error_value;
  logic [7:0]         error_term;
  logic [DATA_W-1:0]  error_data;

  assign error_value = gf_mul(stage3_forney0, stage3_error_scale);
  assign error_term  = gf_mul(stage3_forney1, stage3_error_scale);

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      error_data[8*k +: 8] = stage3_data[8*k +: 8] ^ ({8{stage3_error_hit[k]}} & error_value);
    end
  end

  logic [7:0]          stage4_syndrome0;
  logic [7:0]          stage4_syndrome1;
  logic [DEVICES-1:0]  stage4_device;
  logic                stage4_corrected;
  logic                stage4_uncorrectable;
  logic [DATA_W-1:0]   stage4_data;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      stage4_syndrome0     <= stage3_syndrome0 ^ error_value;
      stage4_syndrome1     <= stage3_syndrome1 ^ error_term;
      stage4_device        <= stage3_device;
      stage4_corrected     <= stage3_corrected;
      stage4_uncorrectable <= stage3_uncorrectable;
      stage4_data          <= error_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: erasure values and output
  // --------------------------------------------------------------------------

  logic [7:0]          erasure_scale;
  logic [7:0]          erasure_high;
  logic [7:0]          erasure_low;
  logic [DEVICES-1:0]  erasure_apply;
  logic [DATA_W-1:0]   corrected_data;
  logic [1:0]          status;

  always_comb begin
    erasure_scale = '0;
    for (int d = 0; d < DEVICES; d++) begin
      erasure_scale = erasure_scale | ({8{stage4_device[d]}} & ERASURE_SCALE_S1[d]);
    end
  end

  assign erasure_high = gf_mul(stage4_syndrome1, erasure_scale)
                      ^ gf_mul(ERASURE_SCALE_S0, stage4_syndrome0);
  assign erasure_low  = stage4_syndrome0 ^ erasure_high;

  // Uncorrectable words leave with the received data
  assign erasure_apply = stage4_device & {DEVICES{~stage4_uncorrectable}};

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      corrected_data[8*k +: 8]        = stage4_data[8*k +: 8] ^ ({8{erasure_apply[k]}} & erasure_low);
      corrected_data[8*(HALF+k) +: 8] = stage4_data[8*(HALF+k) +: 8] ^ ({8{erasure_apply[k]}} & erasure_high);
    end
  end

  always_comb begin
    if (stage4_uncorrectable) begin
      status = ST_UNCORRECTABLE;
    end else if (stage4_corrected) begin
      status = ST_CORRECTED;
    end else begin
      status = ST_OK;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      out_data   <= corrected_data;
      out_status <= status;
    end
  end

endmodule
