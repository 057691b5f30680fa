// ============================================================================
// vls_ahb_master.sv : AHB-Lite master for single word transfers
// ============================================================================

module vls_ahb_master
  import vls_tb_pkg::*;
(
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE      = 2'b00;
  localparam logic [1:0] NONSEQ    = 2'b10;
  localparam int         WAIT_MAX  = 8000;

  ahb_op_t address_op;
  ahb_op_t data_op;
  bit      address_busy = 1'b0;
  bit      data_busy    = 1'b0;
  int      waited       = 0;
  bit      error_first  = 1'b0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  function automatic void finish_op(ahb_op_t op, bit error, bit dropped, logic [31:0] rdata);
    ahb_rdata[op.id]   = rdata;
    ahb_error[op.id]   = error;
    ahb_dropped[op.id] = dropped;
    ahb_done[op.id]    = 1'b1;
    trace_line($sformatf("ahb  %s %h data %h%s%s", rw(op.write), op.addr,
                         op.write ? op.wdata : rdata, either(error, " ERROR", ""), either(dropped, " dropped", "")));
  endfunction

  // ==========================================================================
  // One cycle, called at the falling edge of hclk
  // ==========================================================================

  // Transfers are not pipelined: an address phase starts only after the
  // previous data phase has ended.
  function automatic void tick();
    if (!hresetn_drive && !ahb_through_reset) begin
      if (address_busy) finish_op(address_op, 1'b0, 1'b1, '0);
      if (data_busy)    finish_op(data_op, 1'b0, 1'b1, '0);
      address_busy = 1'b0;
      data_busy    = 1'b0;
      error_first  = 1'b0;
      hsel         = 1'b0;
      htrans       = IDLE;
      ahb_phase    = 0;
      return;
    end

    if (!address_busy && !data_busy && ahb_queue.size() > 0) begin
      address_op   = ahb_queue.pop_front();
      address_busy = 1'b1;
    end

    hwdata = data_busy ? data_op.wdata : '0;
    hsel   = address_busy;
    htrans = address_busy ? NONSEQ : IDLE;
    if (address_busy) begin
      haddr  = address_op.addr;
      hwrite = address_op.write;
      hsize  = address_op.size;
    end
    ahb_phase = data_busy ? 2 : address_busy ? 1 : 0;

    if (!fabric_live) return;

    if (data_busy && hready === 1'b0 && hresp === 1'b1) error_first = 1'b1;
    if (data_busy && hready === 1'b1 && hresp === 1'b1 && !error_first) begin
      fail($sformatf("AHB ERROR at %h given in one cycle", data_op.addr));
    end

    if (hready === 1'b1) begin
      if (data_busy) begin
        if ($isunknown(hresp) || (!data_op.write && hresp !== 1'b1 && $isunknown(hrdata))) begin
          fail($sformatf("AHB transfer at %h ended with unknown response or data", data_op.addr));
        end
        finish_op(data_op, hresp === 1'b1, 1'b0, hrdata);
        data_busy   = 1'b0;
        error_first = 1'b0;
      end
      if (address_busy) begin
        data_op      = address_op;
        data_busy    = 1'b1;
        address_busy = 1'b0;
        waited       = 0;
      end
    end else if (data_busy) begin
      waited++;
      if (waited == WAIT_MAX) begin
        fail($sformatf("AHB transfer at %h never ended", data_op.addr));
        finish_op(data_op, 1'b1, 1'b1, '0);
        data_busy = 1'b0;
      end
    end else if (hready !== 1'b1 && address_busy) begin
      waited++;
      if (waited == WAIT_MAX) fail("AHB hready stays low with no transfer");
    end
  endfunction

endmodule
