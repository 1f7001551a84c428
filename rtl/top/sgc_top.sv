// =============================================================================
// sgc_top.sv : engine top with switch, registers and partitions
// =============================================================================

module sgc_top
  import sgc_pkg::*;
(
  // clock, reset and scan
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // descriptor stream
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [DESC_W-1:0]       desc_data,

  // completion stream
  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output logic [CPL_W-1:0]        cpl_data,

  // ordering requests and grants
  input  logic                    ord_req_valid,
  output logic                    ord_req_ready,
  input  logic [LINE_W-1:0]       ord_req_addr,
  input  logic [HOST_W-1:0]       ord_req_host,
  output logic                    ord_gnt_valid,
  input  logic                    ord_gnt_ready,
  output logic [LINE_W-1:0]       ord_gnt_addr,
  output logic [HOST_W-1:0]       ord_gnt_host,

  // AXI4-Lite slave on clk_axil
  input  logic                    axil_rst_n,
  output logic                    axil_phase,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [11:0]             axil_awaddr,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  input  logic [31:0]             axil_wdata,
  input  logic [3:0]              axil_wstrb,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  output logic [1:0]              axil_bresp,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  input  logic [11:0]             axil_araddr,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,
  output logic [31:0]             axil_rdata,
  output logic [1:0]              axil_rresp,

  // fabric port 0: read requests, read responses, writes, acknowledgements
  output logic                    fab0_rd_req_valid,
  input  logic                    fab0_rd_req_ready,
  output logic [LINE_W-1:0]       fab0_rd_req_addr,
  output logic [FAB_TAG_W-1:0]    fab0_rd_req_tag,
  input  logic                    fab0_rd_rsp_valid,
  output logic                    fab0_rd_rsp_ready,
  input  logic [FAB_TAG_W-1:0]    fab0_rd_rsp_tag,
  input  logic [BEAT_W-1:0]       fab0_rd_rsp_data,
  input  logic                    fab0_rd_rsp_last,
  input  logic                    fab0_rd_rsp_poison,
  output logic                    fab0_wr_valid,
  input  logic                    fab0_wr_ready,
  output logic [LINE_W-1:0]       fab0_wr_addr,
  output logic [FAB_TAG_W-1:0]    fab0_wr_tag,
  output logic [BEAT_W-1:0]       fab0_wr_data,
  output logic [STRB_W-1:0]       fab0_wr_strb,
  output logic                    fab0_wr_last,
  output logic                    fab0_wr_poison,
  input  logic                    fab0_wr_ack_valid,
  input  logic [FAB_TAG_W-1:0]    fab0_wr_ack_tag,
  input  logic                    fab0_wr_ack_err,

  // fabric port 1: read requests, read responses, writes, acknowledgements
  output logic                    fab1_rd_req_valid,
  input  logic                    fab1_rd_req_ready,
  output logic [LINE_W-1:0]       fab1_rd_req_addr,
  output logic [FAB_TAG_W-1:0]    fab1_rd_req_tag,
  input  logic                    fab1_rd_rsp_valid,
  output logic                    fab1_rd_rsp_ready,
  input  logic [FAB_TAG_W-1:0]    fab1_rd_rsp_tag,
  input  logic [BEAT_W-1:0]       fab1_rd_rsp_data,
  input  logic                    fab1_rd_rsp_last,
  input  logic                    fab1_rd_rsp_poison,
  output logic                    fab1_wr_valid,
  input  logic                    fab1_wr_ready,
  output logic [LINE_W-1:0]       fab1_wr_addr,
  output logic [FAB_TAG_W-1:0]    fab1_wr_tag,
  output logic [BEAT_W-1:0]       fab1_wr_data,
  output logic [STRB_W-1:0]       fab1_wr_strb,
  output logic                    fab1_wr_last,
  output logic                    fab1_wr_poison,
  input  logic                    fab1_wr_ack_valid,
  input  logic [FAB_TAG_W-1:0]    fab1_wr_ack_tag,
  input  logic                    fab1_wr_ack_err
);

endmodule
