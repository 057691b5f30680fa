// ============================================================================
// vls_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module vls_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = vls_pkg::SCAN_CHAINS;

  // Bits compared past the longest chain, and the least overlap at which a
  // chain's delay is searched for
  localparam int EXTRA_CYCLES = 512;
  localparam int MIN_OVERLAP  = 64;

  // Both clocks shift at 100 MHz. The fabric clock runs a quarter period
  // behind, so that a flop of the wrong domain in a chain changes its delay.
  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime HCLK_LAG    = 2.5ns;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              hclk      = 1'b0;
  logic              rst_n     = 1'b1;
  logic              hresetn   = 1'b1;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // In scan_mode the reset ports act straight on the registers, so both are
  // held released. Functional inputs are tied low.
  vls dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_req_valid      (1'b0),
    .fe_req_ready      (),
    .fe_req_addr       ('0),
    .fe_req_write      (1'b0),
    .fe_req_tag        ('0),
    .fe_req_data       ('0),
    .fe_rsp_valid      (),
    .fe_rsp_ready      (1'b0),
    .fe_rsp_tag        (),
    .fe_rsp_write      (),
    .fe_rsp_status     (),
    .fe_rsp_data       (),
    .sch_a_cmd_valid   (),
    .sch_a_cmd_write   (),
    .sch_a_cmd_raw     (),
    .sch_a_cmd_addr    (),
    .sch_a_cmd_tag     (),
    .sch_a_credit      (1'b0),
    .sch_a_wdone_valid (1'b0),
    .sch_a_wdone_tag   ('0),
    .sch_b_cmd_valid   (),
    .sch_b_cmd_write   (),
    .sch_b_cmd_raw     (),
    .sch_b_cmd_addr    (),
    .sch_b_cmd_tag     (),
    .sch_b_credit      (1'b0),
    .sch_b_wdone_valid (1'b0),
    .sch_b_wdone_tag   ('0),
    .dpa_rd_valid      (1'b0),
    .dpa_rd_ready      (),
    .dpa_rd_data       ('0),
    .dpa_rd_tag        ('0),
    .dpa_rd_last       (1'b0),
    .dpa_rd_err        (1'b0),
    .dpa_wr_valid      (),
    .dpa_wr_ready      (1'b0),
    .dpa_wr_data       (),
    .dpa_wr_tag        (),
    .dpa_wr_last       (),
    .dpb_rd_valid      (1'b0),
    .dpb_rd_ready      (),
    .dpb_rd_data       ('0),
    .dpb_rd_tag        ('0),
    .dpb_rd_last       (1'b0),
    .dpb_rd_err        (1'b0),
    .dpb_wr_valid      (),
    .dpb_wr_ready      (1'b0),
    .dpb_wr_data       (),
    .dpb_wr_tag        (),
    .dpb_wr_last       (),
    .hsel              (1'b0),
    .haddr             ('0),
    .htrans            ('0),
    .hwrite            (1'b0),
    .hsize             ('0),
    .hburst            ('0),
    .hprot             ('0),
    .hwdata            ('0),
    .hready            (1'b1),
    .hreadyout         (),
    .hrdata            (),
    .hresp             ()
  );

  // ==========================================================================
  // Chains as the netlist gives them
  // ==========================================================================

  // One line for each chain: number, flops, inversions, domain (1 for hclk)
  // and 1 where the walk found no fault. Zero flops marks a chain that the
  // walk could not follow.
  int length     [CHAINS];
  int inversions [CHAINS];
  bit on_hclk    [CHAINS];
  bit walked     [CHAINS];
  int cycles;

  task automatic read_chains();
    string path;
    int    file;
    int    count;
    int    chain;
    int    flops;
    int    inverted;
    int    domain;
    int    clean;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the block has %0d", path, count, CHAINS);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d %d %d", chain, flops, inverted, domain, clean) != 5 || chain != k) begin
        $fatal(1, "%s: line of chain %0d not understood", path, k);
      end
      length[k]     = flops;
      inversions[k] = inverted;
      on_hclk[k]    = (domain == 1);
      walked[k]     = (clean == 1);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain takes its own xorshift sequence, so that a chain that reaches
  // another's output is seen
  bit [31:0] state [CHAINS];
  bit        sent  [CHAINS][$];
  logic      seen  [CHAINS][$];
  bit        running = 1'b0;

  function automatic bit next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][31];
  endfunction

  // At the falling edge of its clock each chain shows the bit that the last
  // rising edge brought out, and takes its next bit
  function automatic void shift(bit fabric);
    for (int k = 0; k < CHAINS; k++) begin
      if (on_hclk[k] != fabric) continue;
      if (sent[k].size() > 0 && seen[k].size() < cycles) seen[k].push_back(scan_out[k]);
      if (sent[k].size() < cycles) begin
        sent[k].push_back(next_bit(k));
        scan_in[k] = sent[k][$];
      end
    end
  endfunction

  initial begin
    #(HALF_PERIOD);
    forever begin
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  initial begin
    #(HALF_PERIOD + HCLK_LAG);
    forever begin
      hclk = 1'b1;
      #(HALF_PERIOD);
      hclk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  always @(negedge clk) if (running) shift(1'b0);
  always @(negedge hclk) if (running) shift(1'b1);

  int edges [2] = '{0, 0};

  always @(posedge clk) edges[0]++;
  always @(posedge hclk) edges[1]++;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A chain of d flops shows at sample i the bit sent at i - d + 1, inverted
  // when its path inverts an odd number of times
  function automatic bit delivers(int k, int d, bit inverted);
    for (int i = d - 1; i < cycles; i++) begin
      if (seen[k][i] !== (sent[k][i - d + 1] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int unknowns(int k, int from);
    int count = 0;
    for (int i = from; i < cycles; i++) count += $isunknown(seen[k][i]);
    return count;
  endfunction

  // Every flop against the bit that its place in the walked chain gives.
  // Once the sequence ends, scan_in holds its last bit.
  int misplaced [CHAINS];

  function automatic void check_flops();
    int   k;
    int   index;
    logic want;
    misplaced = '{default: 0};
    vls_scan_flops.sample();
    for (int i = 0; i < vls_scan_flops.state.size(); i++) begin
      k     = vls_scan_flops.chain[i];
      index = edges[on_hclk[k]] - vls_scan_flops.position[i];
      if (index > cycles - 1) index = cycles - 1;
      want = sent[k][index] ^ vls_scan_flops.inversions[i][0];
      if (vls_scan_flops.state[i] !== want) misplaced[k]++;
    end
  endfunction

  function automatic string domain_name(int k);
    return on_hclk[k] ? "hclk" : "clk";
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  int passed  = 0;
  int longest = 0;

  function automatic void judge(int k);
    bit inverted = inversions[k][0];
    int learned  = 0;
    bit learned_inverted;

    if (walked[k] && length[k] > 0 && misplaced[k] == 0 && delivers(k, length[k], inverted)) begin
      passed++;
      if (length[k] > longest) longest = length[k];
      $display("chain %0d %s: %0d flops, %s, pass", k, domain_name(k), length[k], polarity(inverted));
      return;
    end

    for (int d = 1; d <= cycles - MIN_OVERLAP && learned == 0; d++) begin
      for (int p = 0; p < 2 && learned == 0; p++) begin
        if (delivers(k, d, p[0])) begin
          learned          = d;
          learned_inverted = p[0];
        end
      end
    end

    if (length[k] == 0) begin
      $display("chain %0d %s: FAIL, the netlist gives no chain", k, domain_name(k));
    end else if (!walked[k]) begin
      $display("chain %0d %s: FAIL, the walk of the netlist found a fault in its %0d flops", k,
               domain_name(k), length[k]);
    end else begin
      $display("chain %0d %s: FAIL, the netlist has %0d flops, %s", k, domain_name(k), length[k],
               polarity(inverted));
      $display("chain %0d: %0d flops hold another bit than their place in the chain gives", k,
               misplaced[k]);
    end
    if (learned > 0) begin
      $display("chain %0d: the simulation delivers the sequence after %0d cycles, %s", k, learned,
               polarity(learned_inverted));
    end else begin
      $display("chain %0d: the simulation delivers no delayed copy of the sequence, %0d unknown samples",
               k, unknowns(k, (length[k] > 0) ? length[k] - 1 : 0));
    end
  endfunction

  initial begin
    int most;
    read_chains();
    most = 0;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E37_79B9 * (k + 1);
      if (length[k] > most) most = length[k];
    end
    cycles = most + EXTRA_CYCLES;
    $display("NOTE shifting %0d bits into %0d chains at 100 MHz", cycles, CHAINS);

    shift(1'b0);
    shift(1'b1);
    running = 1'b1;

    for (int k = 0; k < CHAINS; k++) begin
      wait (seen[k].size() == cycles);
    end
    running = 1'b0;

    check_flops();
    for (int k = 0; k < CHAINS; k++) judge(k);
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (passed == CHAINS) $display("BENCH PASS");
    else                  $display("BENCH FAIL: %0d of %0d chains failed", CHAINS - passed, CHAINS);
    $finish;
  end

endmodule
