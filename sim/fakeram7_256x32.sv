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

  localparam int          WORDS      = 256;
  localparam int          FAULT_WORD = 17;
  localparam logic [31:0] FAULT_BITS = 32'h20;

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

  string fault_text;
  bit    fault;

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
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault = path_ends_with($sformatf("%m"), fault_text);
    end
    if (fault) begin
      $display("%m: stuck-at-one on bit 5 of word %0d", FAULT_WORD);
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
      end else if (ce_in && fault && addr_in == 8'(FAULT_WORD)) begin
        rd_out <= memory[addr_in] | FAULT_BITS;
      end else if (ce_in) begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
