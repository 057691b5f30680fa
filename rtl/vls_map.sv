// ============================================================================
// vls_map.sv : region map, two SRAMs, access arbiter and initialization walk
// ============================================================================

module vls_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request lookup
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index,
  output logic        lookup_grant,
  output logic [31:0] lookup_entry,

  // Conversion sequencer access
  input  logic        seq_valid,
  input  logic        seq_write,
  input  logic [8:0]  seq_index,
  input  logic [30:0] seq_wdata,
  output logic        seq_grant,
  output logic [31:0] seq_rdata,

  // Register access
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [8:0]  csr_index,
  input  logic [30:0] csr_wdata,
  input  logic        parity_invert,
  output logic        csr_grant,
  output logic        csr_dropped,
  output logic [31:0] csr_rdata,

  // Entries of the pair that the sequencer owns, which registers cannot write
  input  logic        guard_valid,
  input  logic [8:0]  guard_own,
  input  logic [8:0]  guard_buddy,

  // Initialization walk, or the scan for a pending entry
  input  logic        map_valid,
  input  logic        walk_start,
  output logic        walk_busy,
  output logic        scan_busy,
  input  logic        scan_again,
  output logic        scan_valid,
  output logic [7:0]  scan_index,
  output logic [31:0] scan_entry_a,
  output logic [31:0] scan_entry_b,

  // BIST
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_checker,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Initialization walk and scan
  // --------------------------------------------------------------------------

  logic       walk_first;
  logic       walk_active;
  logic       scan_active;
  logic       scan_mode;
  logic [7:0] walk_count;
  logic       walk_write;
  logic       scan_read;
  logic       scan_read_q;

  // The first cycle after reset decides on map_valid, so that the value
  // reloaded during the reset is the one that counts. A walk writes entry 0
  // in that same cycle and ends after exactly 256 cycles. A scan reads entry
  // 0 of both macros in that cycle instead, and stays busy until the last
  // pair of entries has been handed on. The sequencer may ask for the scan
  // again when a pending entry has been refused.
  assign walk_write = ~rst & (walk_active | (walk_first & ~map_valid));
  assign scan_read  = ~rst & (scan_active | (walk_first &  map_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_first  <= 1'b1;
      walk_active <= 1'b0;
      scan_active <= 1'b0;
      scan_mode   <= map_valid;
      walk_count  <= '0;
      walk_busy   <= 1'b1;
    end else begin
      walk_first <= 1'b0;
      if (walk_start) begin
        walk_active <= 1'b1;
        scan_mode   <= 1'b0;
        walk_count  <= '0;
        walk_busy   <= 1'b1;
      end else if (scan_again) begin
        scan_active <= 1'b1;
        walk_count  <= '0;
        walk_busy   <= 1'b1;
      end else if (walk_write) begin
        walk_count  <= walk_count + 8'd1;
        walk_active <= walk_count != 8'd255;
        walk_busy   <= walk_count != 8'd255;
      end else if (scan_read) begin
        walk_count  <= walk_count + 8'd1;
        scan_active <= walk_count != 8'd255;
      end else if (scan_valid && scan_index == 8'd255) begin
        walk_busy <= 1'b0;
      end
      if (walk_first) begin
        scan_mode <= map_valid;
      end
    end
  end

  assign scan_busy = scan_mode & walk_busy;

  // --------------------------------------------------------------------------
  // Arbiter: walk, then sequencer, then registers, then lookups
  // --------------------------------------------------------------------------

  logic        port_free;
  logic        access;
  logic        guarded;
  logic [8:0]  index;
  logic        write;
  logic [30:0] fields;
  logic        parity;

  assign port_free    = ~rst & ~bist_sel & ~walk_busy;
  assign seq_grant    = port_free & seq_valid;
  assign csr_grant    = port_free & ~seq_valid & csr_valid;
  assign lookup_grant = port_free & ~seq_valid & ~csr_valid & lookup_valid;
  assign access       = port_free & (seq_valid | csr_valid | lookup_valid);

  // A register write to an entry of the sequencer's pair is dropped, and
  // made a read, so that the pending bit, boundary and window stay its own
  assign guarded     = guard_valid & ((csr_index == guard_own) | (csr_index == guard_buddy));
  assign csr_dropped = csr_grant & csr_write & guarded;

  always_comb begin
    if (seq_valid) begin
      index  = seq_index;
      write  = seq_write;
      fields = seq_wdata;
      parity = ^seq_wdata;
    end else if (csr_valid) begin
      index  = csr_index;
      write  = csr_write & ~guarded;
      fields = csr_wdata;
      parity = ^csr_wdata ^ parity_invert;
    end else begin
      index  = lookup_index;
      write  = 1'b0;
      fields = '0;
      parity = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Map SRAMs, A and B
  // --------------------------------------------------------------------------

  logic        enable_a;
  logic        enable_b;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic [31:0] rdata_a;
  logic [31:0] rdata_b;

  assign enable_a      = walk_write | scan_read | (access & ~index[8]);
  assign enable_b      = walk_write | scan_read | (access &  index[8]);
  assign macro_write   = walk_write | (access & write);
  assign macro_address = (walk_write | scan_read) ? walk_count : index[7:0];
  assign macro_data    = walk_write ? '0         : {parity, fields};

  vls_sram_map u_sram_a (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .en           (enable_a),
    .we           (macro_write),
    .addr         (macro_address),
    .wdata        (macro_data),
    .rdata        (rdata_a),
    .bist_sel     (bist_sel),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  vls_sram_map u_sram_b (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .en           (enable_b),
    .we           (macro_write),
    .addr         (macro_address),
    .wdata        (macro_data),
    .rdata        (rdata_b),
    .bist_sel     (bist_sel),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_checker (bist_checker),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Scan data
  // --------------------------------------------------------------------------

  // Both entries are registered before the sequencer compares them. The
  // counter has moved one entry on by then, and wraps to 0 after entry 255.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_read_q <= 1'b0;
      scan_valid  <= 1'b0;
    end else begin
      scan_read_q <= scan_read;
      scan_valid  <= scan_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read_q) begin
      scan_index   <= walk_count - 8'd1;
      scan_entry_a <= rdata_a;
      scan_entry_b <= rdata_b;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        read_sub;
  logic [31:0] read_data;

  // Follows reads only, so that the data stays valid until the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sub <= 1'b0;
    end else if (access && !write) begin
      read_sub <= index[8];
    end
  end

  assign read_data    = read_sub ? rdata_b : rdata_a;
  assign lookup_entry = read_data;
  assign seq_rdata    = read_data;
  assign csr_rdata    = read_data;

endmodule
