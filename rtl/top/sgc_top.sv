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

  // ---------------------------------------------------------------------------
  // Reset registers and the AXI4-Lite clock
  // ---------------------------------------------------------------------------
  logic                               clk_axil;
  logic                               axil_clock_phase;
  logic                               core_reset_n;
  logic                               axil_reset_n;
  logic                               axil_reset_core_n;
  logic                               both_reset;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge clk_axil) begin
    axil_reset_n <= axil_rst_n;
  end

  // The core-domain logic and the divider take axil_rst_n through a register
  // on the core clock. A copy on clk_axil alone stays unknown while the divider
  // holds clk_axil stopped, and the divider would then never leave its reset
  // in a four-state run.
  always_ff @(posedge clk) begin
    axil_reset_core_n <= axil_rst_n;
  end

  assign both_reset = !core_reset_n && !axil_reset_core_n;

  sgc_clkdiv u_clkdiv (
    .clk        (clk),
    .core_rst_n (core_reset_n),
    .axil_rst_n (axil_reset_core_n),
    .scan_en    (scan_en),
    .clk_axil   (clk_axil),
    .phase      (axil_clock_phase),
    .axil_phase (axil_phase)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0]              top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                               = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS]     = '0;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic                               enable_setting;
  logic [PORT_SEL_W-1:0]              port_sel_setting;
  logic [SEG_W-1:0]                   seg_index;
  logic [SEG_ENTRY_W-1:0]             seg_data;
  logic                               table_pending;
  logic                               table_write;
  logic                               cfg_enable;
  logic [PORT_SEL_W-1:0]              cfg_port_sel;
  logic                               status_idle;
  logic                               table_issued;
  logic                               table_done;
  logic [5:0]                         drop_increment;
  logic [1:0]                         fault_increment;
  logic [1:0]                         poison_increment;
  logic [1:0]                         wrerr_increment;
  logic                               ctrl_idle;
  logic                               west_empty;
  logic                               tab_req;
  logic                               tab_ack;
  logic [SEG_ENTRY_W-1:0]             tab_rdata;
  logic                               evt_fault;
  logic                               evt_poison;
  logic                               evt_wr_err;
  logic [LANES*4-1:0]                 lane_evt_drop;

  sgc_regs u_regs (
    .clk              (clk_axil),
    .rst_n            (axil_reset_n),
    .port_rst_n       (axil_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .enable           (enable_setting),
    .port_sel         (port_sel_setting),
    .seg_index        (seg_index),
    .seg_data         (seg_data),
    .table_pending    (table_pending),
    .table_write      (table_write),
    .status_idle      (status_idle),
    .port_sel_core    (cfg_port_sel),
    .table_issued     (table_issued),
    .table_done       (table_done),
    .table_rdata      (tab_rdata),
    .drop_increment   (drop_increment),
    .fault_increment  (fault_increment),
    .poison_increment (poison_increment),
    .wrerr_increment  (wrerr_increment)
  );

  sgc_regs_core u_regs_core (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .axil_rst_n       (axil_reset_core_n),
    .phase            (axil_clock_phase),
    .enable           (enable_setting),
    .port_sel         (port_sel_setting),
    .table_pending    (table_pending),
    .cfg_enable       (cfg_enable),
    .cfg_port_sel     (cfg_port_sel),
    .ctrl_idle        (ctrl_idle),
    .ports_empty      (west_empty),
    .status_idle      (status_idle),
    .tab_req          (tab_req),
    .tab_ack          (tab_ack),
    .table_issued     (table_issued),
    .table_done       (table_done),
    .evt_drop         (lane_evt_drop),
    .evt_fault        (evt_fault),
    .evt_poison       (evt_poison),
    .evt_wr_err       (evt_wr_err),
    .drop_increment   (drop_increment),
    .fault_increment  (fault_increment),
    .poison_increment (poison_increment),
    .wrerr_increment  (wrerr_increment)
  );

  // ---------------------------------------------------------------------------
  // West port registers
  // ---------------------------------------------------------------------------
  logic                               ctl_desc_valid;
  logic                               ctl_desc_ready;
  logic [DESC_W-1:0]                  ctl_desc_data;
  logic                               ctl_cpl_valid;
  logic                               ctl_cpl_ready;
  logic [CPL_LINK_W-1:0]              ctl_cpl_data;
  logic                               ctl_ord_req_valid;
  logic                               ctl_ord_req_ready;
  logic [LINE_W-1:0]                  ctl_ord_req_addr;
  logic [HOST_W-1:0]                  ctl_ord_req_host;
  logic                               ctl_ord_gnt_valid;
  logic                               ctl_ord_gnt_ready;
  logic [LINE_W-1:0]                  ctl_ord_gnt_addr;
  logic [HOST_W-1:0]                  ctl_ord_gnt_host;

  sgc_west_ports u_west_ports (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .enable            (cfg_enable),
    .empty             (west_empty),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .ctl_desc_valid    (ctl_desc_valid),
    .ctl_desc_ready    (ctl_desc_ready),
    .ctl_desc_data     (ctl_desc_data),
    .ctl_cpl_valid     (ctl_cpl_valid),
    .ctl_cpl_ready     (ctl_cpl_ready),
    .ctl_cpl_data      (ctl_cpl_data),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .ord_req_valid     (ord_req_valid),
    .ord_req_ready     (ord_req_ready),
    .ord_req_addr      (ord_req_addr),
    .ord_req_host      (ord_req_host),
    .ctl_ord_req_valid (ctl_ord_req_valid),
    .ctl_ord_req_ready (ctl_ord_req_ready),
    .ctl_ord_req_addr  (ctl_ord_req_addr),
    .ctl_ord_req_host  (ctl_ord_req_host),
    .ctl_ord_gnt_valid (ctl_ord_gnt_valid),
    .ctl_ord_gnt_ready (ctl_ord_gnt_ready),
    .ctl_ord_gnt_addr  (ctl_ord_gnt_addr),
    .ctl_ord_gnt_host  (ctl_ord_gnt_host),
    .ord_gnt_valid     (ord_gnt_valid),
    .ord_gnt_ready     (ord_gnt_ready),
    .ord_gnt_addr      (ord_gnt_addr),
    .ord_gnt_host      (ord_gnt_host)
  );

  // ---------------------------------------------------------------------------
  // Control partition
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                   link_elem_valid;
  logic [LANES*LINK_W-1:0]            link_elem_data;
  logic [LANES-1:0]                   link_abort_valid;
  logic [LANES*ABORT_INDEX_W-1:0]     link_abort_entry;
  logic [LANES-1:0]                   link_src_valid;
  logic [LANES*ENTRY_W-1:0]           link_src_entry;
  logic [LANES-1:0]                   link_dst_valid;
  logic [LANES*ENTRY_W-1:0]           link_dst_entry;
  logic [LANES-1:0]                   link_end_valid;
  logic [LANES*ENTRY_W-1:0]           link_end_entry;
  logic [LANES*2-1:0]                 link_end_status;

  sgc_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[CTRL_CHAINS-1:0]),
    .scan_out         (scan_out[CTRL_CHAINS-1:0]),
    .desc_valid       (ctl_desc_valid),
    .desc_ready       (ctl_desc_ready),
    .desc_data        (ctl_desc_data),
    .cpl_valid        (ctl_cpl_valid),
    .cpl_ready        (ctl_cpl_ready),
    .cpl_data         (ctl_cpl_data),
    .ord_req_valid    (ctl_ord_req_valid),
    .ord_req_ready    (ctl_ord_req_ready),
    .ord_req_addr     (ctl_ord_req_addr),
    .ord_req_host     (ctl_ord_req_host),
    .ord_gnt_valid    (ctl_ord_gnt_valid),
    .ord_gnt_ready    (ctl_ord_gnt_ready),
    .ord_gnt_addr     (ctl_ord_gnt_addr),
    .ord_gnt_host     (ctl_ord_gnt_host),
    .tab_req          (tab_req),
    .tab_we           (table_write),
    .tab_index        (seg_index),
    .tab_wdata        (seg_data),
    .tab_ack          (tab_ack),
    .tab_rdata        (tab_rdata),
    .status_idle      (ctrl_idle),
    .evt_fault        (evt_fault),
    .evt_poison       (evt_poison),
    .evt_wr_err       (evt_wr_err),
    .lane_elem_valid  (link_elem_valid),
    .lane_elem_data   (link_elem_data),
    .lane_abort_valid (link_abort_valid),
    .lane_abort_entry (link_abort_entry),
    .lane_src_valid   (link_src_valid),
    .lane_src_entry   (link_src_entry),
    .lane_dst_valid   (link_dst_valid),
    .lane_dst_entry   (link_dst_entry),
    .lane_end_valid   (link_end_valid),
    .lane_end_entry   (link_end_entry),
    .lane_end_status  (link_end_status)
  );

  // ---------------------------------------------------------------------------
  // Lane-side buses of the switch
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                   rdq_valid;
  logic [LANES-1:0]                   rdq_ready;
  logic [LANES-1:0][LINE_W-1:0]       rdq_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   rdq_tag;
  logic [LANES-1:0]                   wr0_valid;
  logic [LANES-1:0]                   wr0_ready;
  logic [LANES-1:0][LINE_W-1:0]       wr0_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   wr0_tag;
  logic [LANES-1:0][BEAT_W-1:0]       wr0_data;
  logic [LANES-1:0][STRB_W-1:0]       wr0_strb;
  logic [LANES-1:0]                   wr0_last;
  logic [LANES-1:0]                   wr0_poison;
  logic [LANES-1:0]                   wr1_valid;
  logic [LANES-1:0]                   wr1_ready;
  logic [LANES-1:0][LINE_W-1:0]       wr1_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   wr1_tag;
  logic [LANES-1:0][BEAT_W-1:0]       wr1_data;
  logic [LANES-1:0][STRB_W-1:0]       wr1_strb;
  logic [LANES-1:0]                   wr1_last;
  logic [LANES-1:0]                   wr1_poison;
  logic [LANES-1:0]                   rsp0_valid;
  logic [LANES-1:0]                   rsp0_ready;
  logic [LANE_TAG_W-1:0]              rsp0_tag;
  logic [BEAT_W-1:0]                  rsp0_data;
  logic                               rsp0_last;
  logic                               rsp0_poison;
  logic [LANES-1:0]                   rsp1_valid;
  logic [LANES-1:0]                   rsp1_ready;
  logic [LANE_TAG_W-1:0]              rsp1_tag;
  logic [BEAT_W-1:0]                  rsp1_data;
  logic                               rsp1_last;
  logic                               rsp1_poison;
  logic [LANES-1:0]                   ack0_valid;
  logic [LANE_TAG_W-1:0]              ack0_tag;
  logic                               ack0_err;
  logic [LANES-1:0]                   ack1_valid;
  logic [LANE_TAG_W-1:0]              ack1_tag;
  logic                               ack1_err;

  // ---------------------------------------------------------------------------
  // Copy lane 0
  // ---------------------------------------------------------------------------
  sgc_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[CTRL_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[CTRL_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_port_sel    (cfg_port_sel),
    .ctl_elem_valid  (link_elem_valid[0]),
    .ctl_elem_data   (link_elem_data[0*LINK_W +: LINK_W]),
    .ctl_abort_valid (link_abort_valid[0]),
    .ctl_abort_entry (link_abort_entry[0*ABORT_INDEX_W +: ABORT_INDEX_W]),
    .ctl_src_valid   (link_src_valid[0]),
    .ctl_src_entry   (link_src_entry[0*ENTRY_W +: ENTRY_W]),
    .ctl_dst_valid   (link_dst_valid[0]),
    .ctl_dst_entry   (link_dst_entry[0*ENTRY_W +: ENTRY_W]),
    .ctl_end_valid   (link_end_valid[0]),
    .ctl_end_entry   (link_end_entry[0*ENTRY_W +: ENTRY_W]),
    .ctl_end_status  (link_end_status[0*2 +: 2]),
    .evt_drop        (lane_evt_drop[0*4 +: 4]),
    .rdq_valid       (rdq_valid[0]),
    .rdq_ready       (rdq_ready[0]),
    .rdq_addr        (rdq_addr[0]),
    .rdq_tag         (rdq_tag[0]),
    .rsp0_valid      (rsp0_valid[0]),
    .rsp0_ready      (rsp0_ready[0]),
    .rsp0_tag        (rsp0_tag),
    .rsp0_data       (rsp0_data),
    .rsp0_last       (rsp0_last),
    .rsp0_poison     (rsp0_poison),
    .rsp1_valid      (rsp1_valid[0]),
    .rsp1_ready      (rsp1_ready[0]),
    .rsp1_tag        (rsp1_tag),
    .rsp1_data       (rsp1_data),
    .rsp1_last       (rsp1_last),
    .rsp1_poison     (rsp1_poison),
    .wr0_valid       (wr0_valid[0]),
    .wr0_ready       (wr0_ready[0]),
    .wr0_addr        (wr0_addr[0]),
    .wr0_tag         (wr0_tag[0]),
    .wr0_data        (wr0_data[0]),
    .wr0_strb        (wr0_strb[0]),
    .wr0_last        (wr0_last[0]),
    .wr0_poison      (wr0_poison[0]),
    .wr1_valid       (wr1_valid[0]),
    .wr1_ready       (wr1_ready[0]),
    .wr1_addr        (wr1_addr[0]),
    .wr1_tag         (wr1_tag[0]),
    .wr1_data        (wr1_data[0]),
    .wr1_strb        (wr1_strb[0]),
    .wr1_last        (wr1_last[0]),
    .wr1_poison      (wr1_poison[0]),
    .ack0_valid      (ack0_valid[0]),
    .ack0_tag        (ack0_tag),
    .ack0_err        (ack0_err),
    .ack1_valid      (ack1_valid[0]),
    .ack1_tag        (ack1_tag),
    .ack1_err        (ack1_err)
  );

  // ---------------------------------------------------------------------------
  // Copy lane 1
  // ---------------------------------------------------------------------------
  sgc_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[CTRL_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[CTRL_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_port_sel    (cfg_port_sel),
    .ctl_elem_valid  (link_elem_valid[1]),
    .ctl_elem_data   (link_elem_data[1*LINK_W +: LINK_W]),
    .ctl_abort_valid (link_abort_valid[1]),
    .ctl_abort_entry (link_abort_entry[1*ABORT_INDEX_W +: ABORT_INDEX_W]),
    .ctl_src_valid   (link_src_valid[1]),
    .ctl_src_entry   (link_src_entry[1*ENTRY_W +: ENTRY_W]),
    .ctl_dst_valid   (link_dst_valid[1]),
    .ctl_dst_entry   (link_dst_entry[1*ENTRY_W +: ENTRY_W]),
    .ctl_end_valid   (link_end_valid[1]),
    .ctl_end_entry   (link_end_entry[1*ENTRY_W +: ENTRY_W]),
    .ctl_end_status  (link_end_status[1*2 +: 2]),
    .evt_drop        (lane_evt_drop[1*4 +: 4]),
    .rdq_valid       (rdq_valid[1]),
    .rdq_ready       (rdq_ready[1]),
    .rdq_addr        (rdq_addr[1]),
    .rdq_tag         (rdq_tag[1]),
    .rsp0_valid      (rsp0_valid[1]),
    .rsp0_ready      (rsp0_ready[1]),
    .rsp0_tag        (rsp0_tag),
    .rsp0_data       (rsp0_data),
    .rsp0_last       (rsp0_last),
    .rsp0_poison     (rsp0_poison),
    .rsp1_valid      (rsp1_valid[1]),
    .rsp1_ready      (rsp1_ready[1]),
    .rsp1_tag        (rsp1_tag),
    .rsp1_data       (rsp1_data),
    .rsp1_last       (rsp1_last),
    .rsp1_poison     (rsp1_poison),
    .wr0_valid       (wr0_valid[1]),
    .wr0_ready       (wr0_ready[1]),
    .wr0_addr        (wr0_addr[1]),
    .wr0_tag         (wr0_tag[1]),
    .wr0_data        (wr0_data[1]),
    .wr0_strb        (wr0_strb[1]),
    .wr0_last        (wr0_last[1]),
    .wr0_poison      (wr0_poison[1]),
    .wr1_valid       (wr1_valid[1]),
    .wr1_ready       (wr1_ready[1]),
    .wr1_addr        (wr1_addr[1]),
    .wr1_tag         (wr1_tag[1]),
    .wr1_data        (wr1_data[1]),
    .wr1_strb        (wr1_strb[1]),
    .wr1_last        (wr1_last[1]),
    .wr1_poison      (wr1_poison[1]),
    .ack0_valid      (ack0_valid[1]),
    .ack0_tag        (ack0_tag),
    .ack0_err        (ack0_err),
    .ack1_valid      (ack1_valid[1]),
    .ack1_tag        (ack1_tag),
    .ack1_err        (ack1_err)
  );

  // ---------------------------------------------------------------------------
  // Copy lane 2
  // ---------------------------------------------------------------------------
  sgc_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[CTRL_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[CTRL_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_port_sel    (cfg_port_sel),
    .ctl_elem_valid  (link_elem_valid[2]),
    .ctl_elem_data   (link_elem_data[2*LINK_W +: LINK_W]),
    .ctl_abort_valid (link_abort_valid[2]),
    .ctl_abort_entry (link_abort_entry[2*ABORT_INDEX_W +: ABORT_INDEX_W]),
    .ctl_src_valid   (link_src_valid[2]),
    .ctl_src_entry   (link_src_entry[2*ENTRY_W +: ENTRY_W]),
    .ctl_dst_valid   (link_dst_valid[2]),
    .ctl_dst_entry   (link_dst_entry[2*ENTRY_W +: ENTRY_W]),
    .ctl_end_valid   (link_end_valid[2]),
    .ctl_end_entry   (link_end_entry[2*ENTRY_W +: ENTRY_W]),
    .ctl_end_status  (link_end_status[2*2 +: 2]),
    .evt_drop        (lane_evt_drop[2*4 +: 4]),
    .rdq_valid       (rdq_valid[2]),
    .rdq_ready       (rdq_ready[2]),
    .rdq_addr        (rdq_addr[2]),
    .rdq_tag         (rdq_tag[2]),
    .rsp0_valid      (rsp0_valid[2]),
    .rsp0_ready      (rsp0_ready[2]),
    .rsp0_tag        (rsp0_tag),
    .rsp0_data       (rsp0_data),
    .rsp0_last       (rsp0_last),
    .rsp0_poison     (rsp0_poison),
    .rsp1_valid      (rsp1_valid[2]),
    .rsp1_ready      (rsp1_ready[2]),
    .rsp1_tag        (rsp1_tag),
    .rsp1_data       (rsp1_data),
    .rsp1_last       (rsp1_last),
    .rsp1_poison     (rsp1_poison),
    .wr0_valid       (wr0_valid[2]),
    .wr0_ready       (wr0_ready[2]),
    .wr0_addr        (wr0_addr[2]),
    .wr0_tag         (wr0_tag[2]),
    .wr0_data        (wr0_data[2]),
    .wr0_strb        (wr0_strb[2]),
    .wr0_last        (wr0_last[2]),
    .wr0_poison      (wr0_poison[2]),
    .wr1_valid       (wr1_valid[2]),
    .wr1_ready       (wr1_ready[2]),
    .wr1_addr        (wr1_addr[2]),
    .wr1_tag         (wr1_tag[2]),
    .wr1_data        (wr1_data[2]),
    .wr1_strb        (wr1_strb[2]),
    .wr1_last        (wr1_last[2]),
    .wr1_poison      (wr1_poison[2]),
    .ack0_valid      (ack0_valid[2]),
    .ack0_tag        (ack0_tag),
    .ack0_err        (ack0_err),
    .ack1_valid      (ack1_valid[2]),
    .ack1_tag        (ack1_tag),
    .ack1_err        (ack1_err)
  );

  // ---------------------------------------------------------------------------
  // Copy lane 3
  // ---------------------------------------------------------------------------
  sgc_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[CTRL_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[CTRL_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .cfg_port_sel    (cfg_port_sel),
    .ctl_elem_valid  (link_elem_valid[3]),
    .ctl_elem_data   (link_elem_data[3*LINK_W +: LINK_W]),
    .ctl_abort_valid (link_abort_valid[3]),
    .ctl_abort_entry (link_abort_entry[3*ABORT_INDEX_W +: ABORT_INDEX_W]),
    .ctl_src_valid   (link_src_valid[3]),
    .ctl_src_entry   (link_src_entry[3*ENTRY_W +: ENTRY_W]),
    .ctl_dst_valid   (link_dst_valid[3]),
    .ctl_dst_entry   (link_dst_entry[3*ENTRY_W +: ENTRY_W]),
    .ctl_end_valid   (link_end_valid[3]),
    .ctl_end_entry   (link_end_entry[3*ENTRY_W +: ENTRY_W]),
    .ctl_end_status  (link_end_status[3*2 +: 2]),
    .evt_drop        (lane_evt_drop[3*4 +: 4]),
    .rdq_valid       (rdq_valid[3]),
    .rdq_ready       (rdq_ready[3]),
    .rdq_addr        (rdq_addr[3]),
    .rdq_tag         (rdq_tag[3]),
    .rsp0_valid      (rsp0_valid[3]),
    .rsp0_ready      (rsp0_ready[3]),
    .rsp0_tag        (rsp0_tag),
    .rsp0_data       (rsp0_data),
    .rsp0_last       (rsp0_last),
    .rsp0_poison     (rsp0_poison),
    .rsp1_valid      (rsp1_valid[3]),
    .rsp1_ready      (rsp1_ready[3]),
    .rsp1_tag        (rsp1_tag),
    .rsp1_data       (rsp1_data),
    .rsp1_last       (rsp1_last),
    .rsp1_poison     (rsp1_poison),
    .wr0_valid       (wr0_valid[3]),
    .wr0_ready       (wr0_ready[3]),
    .wr0_addr        (wr0_addr[3]),
    .wr0_tag         (wr0_tag[3]),
    .wr0_data        (wr0_data[3]),
    .wr0_strb        (wr0_strb[3]),
    .wr0_last        (wr0_last[3]),
    .wr0_poison      (wr0_poison[3]),
    .wr1_valid       (wr1_valid[3]),
    .wr1_ready       (wr1_ready[3]),
    .wr1_addr        (wr1_addr[3]),
    .wr1_tag         (wr1_tag[3]),
    .wr1_data        (wr1_data[3]),
    .wr1_strb        (wr1_strb[3]),
    .wr1_last        (wr1_last[3]),
    .wr1_poison      (wr1_poison[3]),
    .ack0_valid      (ack0_valid[3]),
    .ack0_tag        (ack0_tag),
    .ack0_err        (ack0_err),
    .ack1_valid      (ack1_valid[3]),
    .ack1_tag        (ack1_tag),
    .ack1_err        (ack1_err)
  );

  // ---------------------------------------------------------------------------
  // Lane-to-port switch and fabric port registers
  // ---------------------------------------------------------------------------
  sgc_switch u_switch (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .both_rst           (both_reset),
    .port_sel           (cfg_port_sel),
    .rdq_valid          (rdq_valid),
    .rdq_ready          (rdq_ready),
    .rdq_addr           (rdq_addr),
    .rdq_tag            (rdq_tag),
    .wr0_valid          (wr0_valid),
    .wr0_ready          (wr0_ready),
    .wr0_addr           (wr0_addr),
    .wr0_tag            (wr0_tag),
    .wr0_data           (wr0_data),
    .wr0_strb           (wr0_strb),
    .wr0_last           (wr0_last),
    .wr0_poison         (wr0_poison),
    .wr1_valid          (wr1_valid),
    .wr1_ready          (wr1_ready),
    .wr1_addr           (wr1_addr),
    .wr1_tag            (wr1_tag),
    .wr1_data           (wr1_data),
    .wr1_strb           (wr1_strb),
    .wr1_last           (wr1_last),
    .wr1_poison         (wr1_poison),
    .rsp0_valid         (rsp0_valid),
    .rsp0_ready         (rsp0_ready),
    .rsp0_tag           (rsp0_tag),
    .rsp0_data          (rsp0_data),
    .rsp0_last          (rsp0_last),
    .rsp0_poison        (rsp0_poison),
    .rsp1_valid         (rsp1_valid),
    .rsp1_ready         (rsp1_ready),
    .rsp1_tag           (rsp1_tag),
    .rsp1_data          (rsp1_data),
    .rsp1_last          (rsp1_last),
    .rsp1_poison        (rsp1_poison),
    .ack0_valid         (ack0_valid),
    .ack0_tag           (ack0_tag),
    .ack0_err           (ack0_err),
    .ack1_valid         (ack1_valid),
    .ack1_tag           (ack1_tag),
    .ack1_err           (ack1_err),
    .fab0_rd_req_valid  (fab0_rd_req_valid),
    .fab0_rd_req_ready  (fab0_rd_req_ready),
    .fab0_rd_req_addr   (fab0_rd_req_addr),
    .fab0_rd_req_tag    (fab0_rd_req_tag),
    .fab0_rd_rsp_valid  (fab0_rd_rsp_valid),
    .fab0_rd_rsp_ready  (fab0_rd_rsp_ready),
    .fab0_rd_rsp_tag    (fab0_rd_rsp_tag),
    .fab0_rd_rsp_data   (fab0_rd_rsp_data),
    .fab0_rd_rsp_last   (fab0_rd_rsp_last),
    .fab0_rd_rsp_poison (fab0_rd_rsp_poison),
    .fab0_wr_valid      (fab0_wr_valid),
    .fab0_wr_ready      (fab0_wr_ready),
    .fab0_wr_addr       (fab0_wr_addr),
    .fab0_wr_tag        (fab0_wr_tag),
    .fab0_wr_data       (fab0_wr_data),
    .fab0_wr_strb       (fab0_wr_strb),
    .fab0_wr_last       (fab0_wr_last),
    .fab0_wr_poison     (fab0_wr_poison),
    .fab0_wr_ack_valid  (fab0_wr_ack_valid),
    .fab0_wr_ack_tag    (fab0_wr_ack_tag),
    .fab0_wr_ack_err    (fab0_wr_ack_err),
    .fab1_rd_req_valid  (fab1_rd_req_valid),
    .fab1_rd_req_ready  (fab1_rd_req_ready),
    .fab1_rd_req_addr   (fab1_rd_req_addr),
    .fab1_rd_req_tag    (fab1_rd_req_tag),
    .fab1_rd_rsp_valid  (fab1_rd_rsp_valid),
    .fab1_rd_rsp_ready  (fab1_rd_rsp_ready),
    .fab1_rd_rsp_tag    (fab1_rd_rsp_tag),
    .fab1_rd_rsp_data   (fab1_rd_rsp_data),
    .fab1_rd_rsp_last   (fab1_rd_rsp_last),
    .fab1_rd_rsp_poison (fab1_rd_rsp_poison),
    .fab1_wr_valid      (fab1_wr_valid),
    .fab1_wr_ready      (fab1_wr_ready),
    .fab1_wr_addr       (fab1_wr_addr),
    .fab1_wr_tag        (fab1_wr_tag),
    .fab1_wr_data       (fab1_wr_data),
    .fab1_wr_strb       (fab1_wr_strb),
    .fab1_wr_last       (fab1_wr_last),
    .fab1_wr_poison     (fab1_wr_poison),
    .fab1_wr_ack_valid  (fab1_wr_ack_valid),
    .fab1_wr_ack_tag    (fab1_wr_ack_tag),
    .fab1_wr_ack_err    (fab1_wr_ack_err)
  );

endmodule
