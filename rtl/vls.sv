// ============================================================================
// vls.sv : buddy-bank virtual lockstep unit, top level
// ============================================================================

module vls
  import vls_pkg::*;
(
  // Clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Front end
  input  logic                    fe_req_valid,
  output logic                    fe_req_ready,
  input  logic [ADDR_W-1:0]       fe_req_addr,
  input  logic                    fe_req_write,
  input  logic [FE_TAG_W-1:0]     fe_req_tag,
  input  logic [LINE_W-1:0]       fe_req_data,
  output logic                    fe_rsp_valid,
  input  logic                    fe_rsp_ready,
  output logic [FE_TAG_W-1:0]     fe_rsp_tag,
  output logic                    fe_rsp_write,
  output logic [1:0]              fe_rsp_status,
  output logic [LINE_W-1:0]       fe_rsp_data,

  // Scheduler, subchannel A
  output logic                    sch_a_cmd_valid,
  output logic                    sch_a_cmd_write,
  output logic                    sch_a_cmd_raw,
  output logic [CMD_W-1:0]        sch_a_cmd_addr,
  output logic [TAG_W-1:0]        sch_a_cmd_tag,
  input  logic                    sch_a_credit,
  input  logic                    sch_a_wdone_valid,
  input  logic [TAG_W-1:0]        sch_a_wdone_tag,

  // Scheduler, subchannel B
  output logic                    sch_b_cmd_valid,
  output logic                    sch_b_cmd_write,
  output logic                    sch_b_cmd_raw,
  output logic [CMD_W-1:0]        sch_b_cmd_addr,
  output logic [TAG_W-1:0]        sch_b_cmd_tag,
  input  logic                    sch_b_credit,
  input  logic                    sch_b_wdone_valid,
  input  logic [TAG_W-1:0]        sch_b_wdone_tag,

  // Data path A
  input  logic                    dpa_rd_valid,
  output logic                    dpa_rd_ready,
  input  logic [BEAT_W-1:0]       dpa_rd_data,
  input  logic [TAG_W-1:0]        dpa_rd_tag,
  input  logic                    dpa_rd_last,
  input  logic                    dpa_rd_err,
  output logic                    dpa_wr_valid,
  input  logic                    dpa_wr_ready,
  output logic [BEAT_W-1:0]       dpa_wr_data,
  output logic [TAG_W-1:0]        dpa_wr_tag,
  output logic                    dpa_wr_last,

  // Data path B
  input  logic                    dpb_rd_valid,
  output logic                    dpb_rd_ready,
  input  logic [BEAT_W-1:0]       dpb_rd_data,
  input  logic [TAG_W-1:0]        dpb_rd_tag,
  input  logic                    dpb_rd_last,
  input  logic                    dpb_rd_err,
  output logic                    dpb_wr_valid,
  input  logic                    dpb_wr_ready,
  output logic [BEAT_W-1:0]       dpb_wr_data,
  output logic [TAG_W-1:0]        dpb_wr_tag,
  output logic                    dpb_wr_last,

  // AHB-Lite
  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp
);

endmodule
