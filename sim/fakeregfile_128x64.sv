// ============================================================================
// fakeregfile_128x64.sv : 128x64 register file simulation model
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int          WORDS      = 128;
  localparam int          FAULT_WORD = 17;
  localparam logic [63:0] FAULT_BITS = 64'h20;

  logic [63:0] memory [WORDS];

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------

  // The plusarg +sram_fault=TEXT makes bit 5 of word 17 read as 1 in every
  // instance whose path, with all but letters and digits removed, ends with TEXT
  // treated the same way. Examples that select the third macro of holding
  // buffer A, in RTL and in a flat netlist alike:
  //   +sram_fault=u_hold_a.u_bank_2.u_macro
  //   +sram_fault=uholdaubank2umacro
  // With +sram_fault_until_ns=T the fault is gone from time T (ns) on.

  string fault_text;
  bit    fault;
  real   fault_until_ns = 1.0e12;

  initial begin
    void'($value$plusargs("sram_fault_until_ns=%f", fault_until_ns));
  end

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
  // Read port
  // --------------------------------------------------------------------------

  // An unknown enable or address at an edge makes the whole array unknown.
  // It is reported only after the port has had an edge with a known enable,
  // so that the edges before the synchronous resets settle pass quietly.
  //
  // A read-side corruption only advances this count, so that the write
  // process stays the one owner of the array. Words written before the latest
  // corruption read as unknown.
  int unsigned read_corruptions;
  int unsigned written_after [WORDS];
  bit          read_armed;

  initial begin
    read_corruptions = 0;
    read_armed       = 1'b0;
  end

  function automatic logic [63:0] stored_word(input logic [6:0] address);
    return (written_after[address] == read_corruptions) ? memory[address] : 'x;
  endfunction

  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in === 1'b1 && $isunknown(raddr_in))) begin
      if (read_armed) begin
        $error("%m: unknown read enable or address");
      end
      read_corruptions <= read_corruptions + 1;
      rdata_out        <= 'x;
    end else begin
      read_armed <= 1'b1;
      if (ren_in && fault && $realtime < fault_until_ns && raddr_in == 7'(FAULT_WORD)) begin
        rdata_out <= stored_word(raddr_in) | FAULT_BITS;
      end else if (ren_in) begin
        rdata_out <= stored_word(raddr_in);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  bit write_armed;

  initial begin
    write_armed = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      written_after[i] = 0;
    end
  end

  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      if (write_armed) begin
        $error("%m: unknown write enable or address");
      end
      for (int i = 0; i < WORDS; i++) begin
        memory[i] <= 'x;
      end
    end else begin
      write_armed <= 1'b1;
      if (wen_in) begin
        memory[waddr_in]        <= (stored_word(waddr_in) & ~wmask_in) | (wdata_in & wmask_in);
        written_after[waddr_in] <= read_corruptions;
      end
    end
  end

endmodule
