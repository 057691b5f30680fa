// ============================================================================
// vls_ref_pkg.sv : reference model of codes, layouts and transactions
// ============================================================================

package vls_ref_pkg;

  // ==========================================================================
  // Types and codes
  // ==========================================================================

  typedef logic [7:0]   sym_t;
  typedef logic [159:0] word_t;
  typedef logic [319:0] beat_t;
  typedef logic [639:0] burst_t;
  typedef logic [511:0] line_t;
  typedef logic [29:0]  addr_t;
  typedef logic [31:0]  entry_t;

  localparam logic [1:0] ST_OK            = 2'd0;
  localparam logic [1:0] ST_CORRECTED     = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_MAP_ERROR     = 2'd3;

  localparam logic [1:0] MAP_UNPAIRED   = 2'd0;
  localparam logic [1:0] MAP_CONVERTING = 2'd1;
  localparam logic [1:0] MAP_PAIRED     = 2'd2;

  localparam int ROWS        = 16384;
  localparam int COLUMNS     = 128;
  localparam int WINDOWS     = 8;
  localparam int WINDOW_SIZE = COLUMNS / WINDOWS;
  localparam int DEVICES     = 10;
  localparam int POSITIONS   = 20;
  localparam int CODEWORDS   = 8;

  typedef enum int {REQ_PASS, REQ_PAIRED, REQ_MAP_ERROR} req_kind_t;

  typedef struct {
    line_t      line0;
    line_t      line1;
    logic [1:0] status;
  } pair_result_t;

  // ==========================================================================
  // Beat, line and codeword layouts
  // ==========================================================================

  // Bit 32*j + 8*k + i of a beat is bit i of symbol k of device j
  function automatic sym_t beat_sym(beat_t beat, int device, int k);
    return beat[32*device + 8*k +: 8];
  endfunction

  function automatic beat_t burst_beat(burst_t burst, int b);
    return burst[320*b +: 320];
  endfunction

  function automatic line_t burst_line(burst_t burst);
    return {burst[320 +: 256], burst[0 +: 256]};
  endfunction

  // Unpaired layout: check positions left to the caller
  function automatic burst_t line_burst(line_t line, logic [63:0] check0, logic [63:0] check1);
    return {check1, line[511:256], check0, line[255:0]};
  endfunction

  // ==========================================================================
  // Line addresses
  // ==========================================================================

  function automatic logic addr_sub(addr_t a);
    return a[29];
  endfunction

  function automatic logic [4:0] addr_bank(addr_t a);
    return a[28:24];
  endfunction

  function automatic logic [7:0] addr_region(addr_t a);
    return {a[28:24], a[23:21]};
  endfunction

  function automatic logic [13:0] addr_row(addr_t a);
    return a[20:7];
  endfunction

  function automatic logic [6:0] addr_column(addr_t a);
    return a[6:0];
  endfunction

  function automatic addr_t make_addr(logic sub, logic [4:0] bank, logic [2:0] group,
                                      logic [13:0] row, logic [6:0] column);
    return {sub, bank, group, row, column};
  endfunction

  // Same row and column in the other bank
  function automatic addr_t other_bank(addr_t a, logic [4:0] bank);
    return {a[29], bank, a[23:0]};
  endfunction

  // ==========================================================================
  // Region map entries
  // ==========================================================================

  function automatic entry_t make_entry(logic [1:0] state, logic [4:0] buddy, logic [3:0] device,
                                        logic [13:0] boundary, logic [2:0] window = 3'd0,
                                        logic pending = 1'b0);
    entry_t e;
    e      = {1'b0, 2'b0, pending, window, boundary, device, buddy, state};
    e[31]  = ^e[30:0];
    return e;
  endfunction

  function automatic logic [1:0] entry_state(entry_t e);
    return (e[1:0] == 2'd3) ? MAP_UNPAIRED : e[1:0];
  endfunction

  function automatic logic [4:0] entry_buddy(entry_t e);
    return e[6:2];
  endfunction

  function automatic int entry_device(entry_t e);
    return (e[10:7] > 4'd9) ? 9 : int'(e[10:7]);
  endfunction

  function automatic logic [13:0] entry_boundary(entry_t e);
    return e[24:11];
  endfunction

  function automatic logic [2:0] entry_window(entry_t e);
    return e[27:25];
  endfunction

  function automatic logic entry_pending(entry_t e);
    return e[28];
  endfunction

  function automatic bit entry_parity_ok(entry_t e);
    return ^e == 1'b0;
  endfunction

  // ==========================================================================
  // Code arithmetic and pair layout
  // ==========================================================================

  // Static methods of a class, so that the simulator keeps each one as a
  // single routine rather than copying it into every caller.
  class vls_code;

    // =========================================================================
    // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = x
    // =========================================================================

    static sym_t gf_exp [512];
    static int   gf_log [256];
    static sym_t gf_power [4][POSITIONS];
    static sym_t enc_matrix [4][4];
    static bit   gf_ready = 1'b0;

    static function void gf_build();
      sym_t value;
      value = 8'h01;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i]       = value;
        gf_exp[i + 255] = value;
        gf_log[value]   = i;
        value = value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
      end
      gf_exp[510] = gf_exp[0];
      gf_exp[511] = gf_exp[1];
      gf_log[0]   = -1;
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < POSITIONS; p++) gf_power[j][p] = gf_exp[(j * p) % 255];
      end
      gf_ready    = 1'b1;
      enc_build();
    endfunction

    static function sym_t gf_mul(sym_t a, sym_t b);
      if (!gf_ready) gf_build();
      if (a == 8'h00 || b == 8'h00) return 8'h00;
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    static function sym_t gf_inv(sym_t a);
      if (!gf_ready) gf_build();
      if (a == 8'h00) return 8'h00;
      return gf_exp[255 - gf_log[a]];
    endfunction

    static function sym_t gf_alpha(int n);
      if (!gf_ready) gf_build();
      n = n % 255;
      if (n < 0) n += 255;
      return gf_exp[n];
    endfunction

    // =========================================================================
    // RS(20,16) word operations
    // =========================================================================

    static function sym_t word_sym(word_t w, int p);
      return w[8*p +: 8];
    endfunction

    static function logic [31:0] syndromes(word_t w);
      logic [31:0] s;
      sym_t        r;
      if (!gf_ready) gf_build();
      s = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        r = w[8*p +: 8];
        if (r == 8'h00) continue;
        for (int j = 0; j < 4; j++) begin
          s[8*j +: 8] ^= gf_exp[gf_log[r] + gf_log[gf_power[j][p]]];
        end
      end
      return s;
    endfunction

    // Find values at the given positions whose syndromes equal s.
    // Returns 0 when no such values exist.
    static function bit gf_solve(input int count, input int pos [4], input logic [31:0] s,
                                 output sym_t value [4]);
      sym_t m [4][5];
      int   row;
      sym_t pivot;
      sym_t factor;
      sym_t swap;
      int   found;

      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < count; i++) begin
          m[j][i] = gf_alpha(j * pos[i]);
        end
        m[j][count] = s[8*j +: 8];
      end

      row = 0;
      for (int col = 0; col < count; col++) begin
        found = -1;
        for (int r = row; r < 4; r++) begin
          if (found < 0 && m[r][col] != 8'h00) found = r;
        end
        if (found < 0) continue;
        for (int c = 0; c <= count; c++) begin
          swap         = m[row][c];
          m[row][c]    = m[found][c];
          m[found][c]  = swap;
        end
        pivot = gf_inv(m[row][col]);
        for (int c = 0; c <= count; c++) m[row][c] = gf_mul(m[row][c], pivot);
        for (int r = 0; r < 4; r++) begin
          if (r != row && m[r][col] != 8'h00) begin
            factor = m[r][col];
            for (int c = 0; c <= count; c++) m[r][c] ^= gf_mul(factor, m[row][c]);
          end
        end
        row++;
      end

      for (int r = row; r < 4; r++) begin
        if (m[r][count] != 8'h00) return 1'b0;
      end
      for (int i = 0; i < 4; i++) value[i] = (i < count) ? m[i][count] : 8'h00;
      return 1'b1;
    endfunction

    // Check symbols at positions 8, 9, 18 and 19 from the data positions.
    // The encoder is linear, so its matrix is solved once from unit syndromes.
    static function void enc_build();
      int   pos [4];
      sym_t value [4];
      pos = '{8, 9, 18, 19};
      for (int j = 0; j < 4; j++) begin
        void'(gf_solve(4, pos, 32'h1 << (8 * j), value));
        for (int i = 0; i < 4; i++) enc_matrix[i][j] = value[i];
      end
    endfunction

    static function word_t rs_encode(word_t w);
      int          pos [4];
      logic [31:0] s;
      sym_t        check;
      if (!gf_ready) gf_build();
      pos = '{8, 9, 18, 19};
      for (int i = 0; i < 4; i++) w[8*pos[i] +: 8] = 8'h00;
      s = syndromes(w);
      for (int i = 0; i < 4; i++) begin
        check = 8'h00;
        for (int j = 0; j < 4; j++) check ^= gf_mul(enc_matrix[i][j], s[8*j +: 8]);
        w[8*pos[i] +: 8] = check;
      end
      return w;
    endfunction

    // Erase the marked device, then accept at most one further symbol error.
    // An uncorrectable word comes back unchanged.
    static function word_t rs_decode(input word_t w, input int device, output logic [1:0] status);
      logic [31:0] s;
      int          pos [4];
      sym_t        value [4];
      sym_t        keep [4];
      int          hits;
      int          hit_pos;
      sym_t        x1;
      sym_t        x2;
      sym_t        e1;
      sym_t        e2;
      word_t       fixed;

      if (device > 9) device = 9;
      s = syndromes(w);
      if (s == '0) begin
        status = ST_OK;
        return w;
      end

      // Erasures alone, from the first two syndromes, then verified
      x1 = gf_alpha(device);
      x2 = gf_alpha(10 + device);
      e2 = gf_mul(s[15:8] ^ gf_mul(x1, s[7:0]), gf_inv(x1 ^ x2));
      e1 = s[7:0] ^ e2;
      fixed = w;
      fixed[8*device +: 8]        ^= e1;
      fixed[8*(10 + device) +: 8] ^= e2;
      if (syndromes(fixed) == '0) begin
        status = ST_OK;
        return fixed;
      end

      pos = '{device, 10 + device, 0, 0};
      hits    = 0;
      hit_pos = -1;
      keep    = '{8'h00, 8'h00, 8'h00, 8'h00};
      for (int p = 0; p < POSITIONS; p++) begin
        if (p == device || p == 10 + device) continue;
        pos[2] = p;
        if (gf_solve(3, pos, s, value) && value[2] != 8'h00) begin
          hits++;
          hit_pos = p;
          keep    = value;
        end
      end

      if (hits != 1) begin
        status = ST_UNCORRECTABLE;
        return w;
      end
      w[8*device +: 8]        ^= keep[0];
      w[8*(10 + device) +: 8] ^= keep[1];
      w[8*hit_pos +: 8]       ^= keep[2];
      status = ST_CORRECTED;
      return w;
    endfunction


    // =========================================================================
    // Pairs of bursts
    // =========================================================================

    // Codeword c = 4*b + k: positions 0..9 from half 0, 10..19 from half 1
    static function word_t pair_word(burst_t half0, burst_t half1, int c);
      word_t w;
      int    b;
      int    k;
      b = c / 4;
      k = c % 4;
      for (int j = 0; j < DEVICES; j++) begin
        w[8*j +: 8]        = half0[320*b + 32*j + 8*k +: 8];
        w[8*(10 + j) +: 8] = half1[320*b + 32*j + 8*k +: 8];
      end
      return w;
    endfunction

    static function void put_pair_word(inout burst_t half0, inout burst_t half1, input int c,
                                       input word_t w);
      int b;
      int k;
      b = c / 4;
      k = c % 4;
      for (int j = 0; j < DEVICES; j++) begin
        half0[320*b + 32*j + 8*k +: 8] = w[8*j +: 8];
        half1[320*b + 32*j + 8*k +: 8] = w[8*(10 + j) +: 8];
      end
    endfunction

    // Both halves of a pair from the data of its two lines
    static function void pair_encode(input line_t line0, input line_t line1,
                                     output burst_t half0, output burst_t half1);
      half0 = line_burst(line0, 64'h0, 64'h0);
      half1 = line_burst(line1, 64'h0, 64'h0);
      for (int c = 0; c < CODEWORDS; c++) begin
        put_pair_word(half0, half1, c, rs_encode(pair_word(half0, half1, c)));
      end
    endfunction

    // Worst status over the eight codewords, with the corrected data of both lines
    static function pair_result_t pair_decode(burst_t half0, burst_t half1, int device);
      pair_result_t result;
      logic [1:0]   status;
      word_t        w;
      result.status = ST_OK;
      for (int c = 0; c < CODEWORDS; c++) begin
        w = rs_decode(pair_word(half0, half1, c), device, status);
        put_pair_word(half0, half1, c, w);
        if (status > result.status) result.status = status;
      end
      result.line0 = burst_line(half0);
      result.line1 = burst_line(half1);
      return result;
    endfunction

    static function bit pair_is_codeword(burst_t half0, burst_t half1);
      for (int c = 0; c < CODEWORDS; c++) begin
        if (syndromes(pair_word(half0, half1, c)) != '0) return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Transaction rules
  // ==========================================================================

  // How the block serves a request, from its region's entry at lookup
  function automatic req_kind_t classify(entry_t e, addr_t a);
    logic [1:0]  state;
    logic [6:0]  column;
    bit          paired;
    if (!entry_parity_ok(e)) return REQ_MAP_ERROR;
    state  = entry_state(e);
    column = addr_column(a);
    paired = (state == MAP_PAIRED) ||
             (state == MAP_CONVERTING &&
              {addr_row(a), column[6:4]} < {entry_boundary(e), entry_window(e)});
    if (!paired) return REQ_PASS;
    if (entry_buddy(e) == addr_bank(a)) return REQ_MAP_ERROR;
    return REQ_PAIRED;
  endfunction

  // Conversion entry of a column, the same for every row
  function automatic int conversion_entry(logic [6:0] column);
    return int'(column) % 32;
  endfunction

  // Position after one committed window: the next window, the next row, or
  // past the last row, where the entries turn PAIRED
  function automatic void next_window(input logic [13:0] boundary, input logic [2:0] window,
                                      output logic [13:0] next_boundary, output logic [2:0] next_window_index,
                                      output bit paired);
    paired            = (window == 3'd7) && (boundary == 14'h3FFF);
    next_boundary     = (window == 3'd7) ? boundary + 14'd1 : boundary;
    next_window_index = window + 3'd1;
  endfunction

  // Half 0 lives in the lower-numbered bank
  function automatic int half_of(addr_t a, logic [4:0] buddy);
    return (addr_bank(a) < buddy) ? 0 : 1;
  endfunction

  function automatic logic [6:0] pass_tag(logic [5:0] fe_tag);
    return {1'b0, fe_tag};
  endfunction

  // Pass-through read: the line from its two beats, UNCORRECTABLE when flagged
  function automatic logic [1:0] pass_read_status(bit flagged);
    return flagged ? ST_UNCORRECTABLE : ST_OK;
  endfunction

  // Paired read: the decoded data of the requested half
  function automatic pair_result_t paired_read(burst_t half0, burst_t half1, int device);
    return vls_code::pair_decode(half0, half1, device);
  endfunction

  // Paired write: both halves written back only when the decode succeeds
  function automatic bit paired_write(input burst_t half0, input burst_t half1, input int device,
                                      input int half, input line_t data,
                                      output burst_t new0, output burst_t new1,
                                      output logic [1:0] status);
    pair_result_t read;
    read   = vls_code::pair_decode(half0, half1, device);
    status = read.status;
    if (read.status == ST_UNCORRECTABLE) return 1'b0;
    if (half == 0) vls_code::pair_encode(data, read.line1, new0, new1);
    else           vls_code::pair_encode(read.line0, data, new0, new1);
    return 1'b1;
  endfunction

endpackage
