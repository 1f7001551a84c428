// =============================================================================
// sgc_lane.sv : copy lane partition
// =============================================================================

module sgc_lane
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out,

  // configuration, static while the engine is busy
  input  logic [PORT_SEL_W-1:0]   cfg_port_sel,

  // element link from control
  input  logic                    ctl_elem_valid,
  input  logic [LINK_W-1:0]       ctl_elem_data,
  input  logic                    ctl_abort_valid,
  input  logic [ENTRY_W-1:0]      ctl_abort_entry,

  // progress to control
  output logic                    ctl_src_valid,
  output logic [ENTRY_W-1:0]      ctl_src_entry,
  output logic                    ctl_dst_valid,
  output logic [ENTRY_W-1:0]      ctl_dst_entry,
  output logic                    ctl_end_valid,
  output logic [ENTRY_W-1:0]      ctl_end_entry,
  output logic [1:0]              ctl_end_status,
  output logic [3:0]              evt_drop,

  // read requests
  output logic                    rdq_valid,
  input  logic                    rdq_ready,
  output logic [LINE_W-1:0]       rdq_addr,
  output logic [LANE_TAG_W-1:0]   rdq_tag,

  // read responses, one input for each fabric port
  input  logic                    rsp0_valid,
  output logic                    rsp0_ready,
  input  logic [LANE_TAG_W-1:0]   rsp0_tag,
  input  logic [BEAT_W-1:0]       rsp0_data,
  input  logic                    rsp0_last,
  input  logic                    rsp0_poison,
  input  logic                    rsp1_valid,
  output logic                    rsp1_ready,
  input  logic [LANE_TAG_W-1:0]   rsp1_tag,
  input  logic [BEAT_W-1:0]       rsp1_data,
  input  logic                    rsp1_last,
  input  logic                    rsp1_poison,

  // writes, one output for each fabric port
  output logic                    wr0_valid,
  input  logic                    wr0_ready,
  output logic [LINE_W-1:0]       wr0_addr,
  output logic [LANE_TAG_W-1:0]   wr0_tag,
  output logic [BEAT_W-1:0]       wr0_data,
  output logic [STRB_W-1:0]       wr0_strb,
  output logic                    wr0_last,
  output logic                    wr0_poison,
  output logic                    wr1_valid,
  input  logic                    wr1_ready,
  output logic [LINE_W-1:0]       wr1_addr,
  output logic [LANE_TAG_W-1:0]   wr1_tag,
  output logic [BEAT_W-1:0]       wr1_data,
  output logic [STRB_W-1:0]       wr1_strb,
  output logic                    wr1_last,
  output logic                    wr1_poison,

  // write acknowledgements, no backpressure
  input  logic                    ack0_valid,
  input  logic [LANE_TAG_W-1:0]   ack0_tag,
  input  logic                    ack0_err,
  input  logic                    ack1_valid,
  input  logic [LANE_TAG_W-1:0]   ack1_tag,
  input  logic                    ack1_err
);

endmodule
