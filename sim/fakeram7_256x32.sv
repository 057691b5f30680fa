// ============================================================================
// fakeram7_256x32.sv : 256x32 single-port SRAM simulation model
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int WORDS = 256;

  logic [31:0] memory [WORDS];

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------

  // The plusarg +sram_fault=TEXT makes bit 5 of word 17 read as 1 in every
  // instance whose path, with all but letters and digits removed, ends with TEXT
  // treated the same way. Examples that select the map B macro, in RTL and in a
  // flat netlist alike:
  //   +sram_fault=u_map.u_sram_b.u_macro
  //   +sram_fault=umapusrambumacro
  // +sram_fault_word=W and +sram_fault_bit=B move the stuck bit to bit B of
  // word W. With +sram_fault_from_ns=T it reads as 1 only from time T (ns) on.

  string fault_text;
  bit    fault;
  int    fault_word    = 17;
  int    fault_bit     = 5;
  real   fault_from_ns = 0.0;

  function automatic string letters_and_digits(input string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "0" && text[i] <= "9") ||
          (text[i] >= "a" && text[i] <= "z") ||
          (text[i] >= "A" && text[i] <= "Z")) begin
        kept = $sformatf("%s%c", kept, text[i]);
      end
    end
    return kept;
  endfunction

  function automatic bit path_ends_with(input string path, input string text);
    string tail;
    string whole;
    tail  = letters_and_digits(text);
    whole = letters_and_digits(path);
    if (tail.len() == 0 || tail.len() > whole.len()) begin
      return 1'b0;
    end
    return whole.substr(whole.len() - tail.len(), whole.len() - 1) == tail;
  endfunction

  initial begin
    fault = 1'b0;
    void'($value$plusargs("sram_fault_word=%d", fault_word));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_from_ns=%f", fault_from_ns));
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault = path_ends_with($sformatf("%m"), fault_text);
    end
    if (fault) begin
      $display("%m: stuck-at-one on bit %0d of word %0d from %0.0f ns", fault_bit, fault_word, fault_from_ns);
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // An unknown enable or address at an edge makes the whole array unknown.
  // It is reported only after the macro has had an edge with a known enable,
  // so that the edges before the synchronous resets settle pass quietly.
  bit armed;

  initial begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      if (armed) begin
        $error("%m: unknown enable or address");
      end
      for (int i = 0; i < WORDS; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      armed <= 1'b1;
      if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
      end else if (ce_in && fault && $realtime >= fault_from_ns && addr_in == 8'(fault_word)) begin
        rd_out <= memory[addr_in] | (32'h1 << fault_bit);
      end else if (ce_in) begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
