// =============================================================================
// sgc_ctrl.sv : control partition
// =============================================================================

module sgc_ctrl
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [CTRL_CHAINS-1:0]  scan_in,
  output logic [CTRL_CHAINS-1:0]  scan_out,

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

  // register file side, core clock domain
  input  logic                    cfg_enable,
  input  logic                    tab_req,
  input  logic                    tab_we,
  input  logic [SEG_W-1:0]        tab_index,
  input  logic [SEG_ENTRY_W-1:0]  tab_wdata,
  output logic                    tab_ack,
  output logic [SEG_ENTRY_W-1:0]  tab_rdata,
  output logic                    status_idle,
  output logic                    evt_fault,
  output logic                    evt_poison,
  output logic                    evt_wr_err,

  // lane links, lane N in bits of index N
  output logic [LANES-1:0]             lane_elem_valid,
  output logic [LANES*LINK_W-1:0]      lane_elem_data,
  output logic [LANES-1:0]             lane_abort_valid,
  output logic [LANES*ENTRY_W-1:0]     lane_abort_entry,
  input  logic [LANES-1:0]             lane_src_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_src_entry,
  input  logic [LANES-1:0]             lane_dst_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_dst_entry,
  input  logic [LANES-1:0]             lane_end_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_end_entry,
  input  logic [LANES*2-1:0]           lane_end_status
);

endmodule
