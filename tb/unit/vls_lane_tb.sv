// ============================================================================
// vls_lane_tb.sv : decoder and encoder lane testbench
// ============================================================================

module vls_lane_tb;
  import vls_pkg::*;

  localparam int    RECORD_W    = 472;
  localparam int    MAX_RECORDS = 4096;
  localparam int    CASES       = 5;
  localparam string VECTOR_FILE = "tests/cases/lane_vectors.hex";

  // Record fields
  localparam int CASE_LO     = 464;
  localparam int DEVICE_LO   = 456;
  localparam int STATUS_LO   = 448;
  localparam int RECEIVED_LO = 288;
  localparam int DECODED_LO  = 160;
  localparam int CODEWORD_LO = 0;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic                clk;
  logic                rst;
  logic                wake;
  logic                in_valid;
  logic [WORD_W-1:0]   in_word;
  logic [3:0]          in_device;
  logic [DATA_W-1:0]   in_data;
  logic                dec_valid;
  logic [DATA_W-1:0]   dec_data;
  logic [1:0]          dec_status;
  logic                enc_valid;
  logic [CHECK_W-1:0]  enc_check;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  vls_dec_lane u_dec (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .wake       (wake),
    .in_valid   (in_valid),
    .in_word    (in_word),
    .in_device  (in_device),
    .out_valid  (dec_valid),
    .out_data   (dec_data),
    .out_status (dec_status)
  );

  vls_enc_lane u_enc (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wake      (wake),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (enc_valid),
    .out_check (enc_check)
  );

  // --------------------------------------------------------------------------
  // Vectors and reference arithmetic
  // --------------------------------------------------------------------------

  logic [RECORD_W-1:0] vectors [MAX_RECORDS];
  int                  record_count;

  function automatic logic [7:0] field_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [31:0] word_syndromes(input logic [WORD_W-1:0] word);
    logic [31:0] result;
    logic [7:0]  step;
    logic [7:0]  weight;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      step   = 8'h01;
      for (int n = 0; n < j; n++) begin
        step = field_mul(step, 8'h02);
      end
      weight = 8'h01;
      for (int p = 0; p < 20; p++) begin
        result[8*j +: 8] = result[8*j +: 8] ^ field_mul(word[8*p +: 8], weight);
        weight = field_mul(weight, step);
      end
    end
    return result;
  endfunction

  function automatic logic [DATA_W-1:0] data_of(input logic [WORD_W-1:0] word);
    return {word[143:80], word[63:0]};
  endfunction

  function automatic logic [CHECK_W-1:0] checks_of(input logic [WORD_W-1:0] word);
    return {word[159:144], word[79:64]};
  endfunction

  function automatic logic [WORD_W-1:0] codeword_of(input logic [DATA_W-1:0] data,
                                                    input logic [CHECK_W-1:0] check);
    return {check[31:16], data[127:64], check[15:0], data[63:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int          drive_index;
  int          cycle;
  int          dec_expected [$];
  int          dec_issued [$];
  int          enc_expected [$];
  int          enc_issued [$];
  int          errors;
  int          status_count [CASES][4];
  int          gate_open_cycles;

  always @(posedge clk) begin
    int                  index;
    int                  issued;
    int                  kind;
    logic [RECORD_W-1:0] entry;

    cycle = cycle + 1;
    if (u_dec.gate_enable_q) begin
      gate_open_cycles = gate_open_cycles + 1;
    end

    if (!rst && ($isunknown(dec_valid) || $isunknown(enc_valid))) begin
      errors = errors + 1;
      $error("lane valid unknown, cycle %0d", cycle);
    end

    if (!rst && in_valid) begin
      dec_expected.push_back(drive_index);
      dec_issued.push_back(cycle);
      enc_expected.push_back(drive_index);
      enc_issued.push_back(cycle);
    end

    if (!rst && dec_valid) begin
      if (dec_expected.size() == 0) begin
        errors = errors + 1;
        $error("decoder output with nothing issued, cycle %0d", cycle);
      end else begin
        index  = dec_expected.pop_front();
        issued = dec_issued.pop_front();
        entry  = vectors[index];
        kind   = int'(entry[CASE_LO +: 8]);
        status_count[kind][dec_status] += 1;
        if (cycle - issued != DEC_LATENCY) begin
          errors = errors + 1;
          $error("record %0d: decoder latency %0d", index, cycle - issued);
        end
        if (dec_status !== entry[STATUS_LO +: 2] || dec_data !== entry[DECODED_LO +: DATA_W]) begin
          errors = errors + 1;
          $error("record %0d case %0d device %0d: status %0d data %h, expected %0d %h",
                 index, entry[CASE_LO +: 8], entry[DEVICE_LO +: 8], dec_status, dec_data,
                 entry[STATUS_LO +: 2], entry[DECODED_LO +: DATA_W]);
        end
        if (entry[CASE_LO +: 8] == 8'd3 && dec_status == ST_OK) begin
          errors = errors + 1;
          $error("record %0d: two further errors reported OK", index);
        end
      end
    end

    if (!rst && enc_valid) begin
      if (enc_expected.size() == 0) begin
        errors = errors + 1;
        $error("encoder output with nothing issued, cycle %0d", cycle);
      end else begin
        index  = enc_expected.pop_front();
        issued = enc_issued.pop_front();
        entry  = vectors[index];
        if (cycle - issued != ENC_LATENCY) begin
          errors = errors + 1;
          $error("record %0d: encoder latency %0d", index, cycle - issued);
        end
        if (enc_check !== checks_of(entry[CODEWORD_LO +: WORD_W])) begin
          errors = errors + 1;
          $error("record %0d: check %h, expected %h", index, enc_check,
                 checks_of(entry[CODEWORD_LO +: WORD_W]));
        end
        if (word_syndromes(codeword_of(data_of(entry[CODEWORD_LO +: WORD_W]), enc_check)) !== '0) begin
          errors = errors + 1;
          $error("record %0d: encoded word has nonzero syndromes", index);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Each burst follows a gap of random length. Wake comes as a pulse two
  // cycles ahead, a pulse one cycle ahead, or a level held through the burst.
  // Gaps below two cycles leave the lanes open from the previous burst.
  initial begin
    int                  gap;
    int                  burst;
    int                  mode;
    logic [RECORD_W-1:0] entry;

    rst              = 1'b1;
    wake             = 1'b0;
    in_valid         = 1'b0;
    in_word          = '0;
    in_device        = '0;
    in_data          = '0;
    drive_index      = 0;
    cycle            = 0;
    errors           = 0;
    gate_open_cycles = 0;
    for (int c = 0; c < CASES; c++) begin
      for (int s = 0; s < 4; s++) begin
        status_count[c][s] = 0;
      end
    end

    $readmemh(VECTOR_FILE, vectors);
    record_count = 0;
    while (record_count < MAX_RECORDS && vectors[record_count][CASE_LO +: 8] !== 8'hFF) begin
      record_count = record_count + 1;
    end
    if (record_count == 0) begin
      $fatal(1, "no vectors read from %s", VECTOR_FILE);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (12) @(negedge clk);

    if (u_dec.gate_enable_q || u_enc.gate_enable_q) begin
      errors = errors + 1;
      $error("lane gate open while idle after reset");
    end

    while (drive_index < record_count) begin
      if (drive_index == 0) begin
        gap = $urandom_range(2, 14);
      end else if ($urandom_range(0, 3) == 0) begin
        gap = $urandom_range(8, 14);
      end else begin
        gap = $urandom_range(0, 4);
      end
      mode  = $urandom_range(0, 2);
      burst = $urandom_range(1, 8);

      for (int ahead = gap; ahead > 0; ahead--) begin
        wake     = (mode == 0 && ahead == 2) || (mode == 1 && ahead == 1) || (mode == 2 && ahead <= 2);
        in_valid = 1'b0;
        @(negedge clk);
      end

      for (int n = 0; n < burst && drive_index < record_count; n++) begin
        entry     = vectors[drive_index];
        wake      = (mode == 2);
        in_valid  = 1'b1;
        in_word   = entry[RECEIVED_LO +: WORD_W];
        in_device = entry[DEVICE_LO +: 4];
        in_data   = data_of(entry[CODEWORD_LO +: WORD_W]);
        @(negedge clk);
        drive_index = drive_index + 1;
      end
      in_valid = 1'b0;
      wake     = 1'b0;
    end

    repeat (12) @(negedge clk);

    if (u_dec.gate_enable_q || u_enc.gate_enable_q) begin
      errors = errors + 1;
      $error("lane gate open while idle");
    end
    if (dec_expected.size() != 0 || enc_expected.size() != 0) begin
      errors = errors + 1;
      $error("%0d decoder and %0d encoder results missing", dec_expected.size(), enc_expected.size());
    end

    // Summary
    $display("records %0d, cycles %0d, decoder gate open %0d cycles", record_count, cycle, gate_open_cycles);
    $display("case              OK  CORRECTED  UNCORRECTABLE");
    $display("clean          %5d      %5d          %5d", status_count[0][0], status_count[0][1], status_count[0][2]);
    $display("erasure        %5d      %5d          %5d", status_count[1][0], status_count[1][1], status_count[1][2]);
    $display("one error      %5d      %5d          %5d", status_count[2][0], status_count[2][1], status_count[2][2]);
    $display("two errors     %5d      %5d          %5d", status_count[3][0], status_count[3][1], status_count[3][2]);
    $display("device above 9 %5d      %5d          %5d", status_count[4][0], status_count[4][1], status_count[4][2]);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
