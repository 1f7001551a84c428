// =============================================================================
// sgc_lane_reset4.sv : four-state reset testbench of the copy lane
// =============================================================================

module sgc_lane_reset4 #(
  parameter bit NETLIST = 1'b0
);

  import sgc_pkg::*;
  import reset4_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  int                    unknown_cycles = 2;
  int                    reset_cycles   = 8;
  int                    check_cycles   = 700;
  logic                  valid_value;
  logic                  checking       = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  // Inputs are driven 1 time unit after the rising edge and outputs are
  // sampled on the falling edge.
  logic                  clk            = 1'b0;

  always #5 clk = ~clk;

  logic                  rst_n;
  logic                  scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  wire  [LANE_CHAINS-1:0] scan_out;
  logic [PORT_SEL_W-1:0] cfg_port_sel;
  logic                  ctl_elem_valid;
  logic [LINK_W-1:0]     ctl_elem_data;
  logic                  ctl_abort_valid;
  logic [ABORT_INDEX_W-1:0] ctl_abort_entry;
  wire                   ctl_src_valid;
  wire  [ENTRY_W-1:0]    ctl_src_entry;
  wire                   ctl_dst_valid;
  wire  [ENTRY_W-1:0]    ctl_dst_entry;
  wire                   ctl_end_valid;
  wire  [ENTRY_W-1:0]    ctl_end_entry;
  wire  [1:0]            ctl_end_status;
  wire  [3:0]            evt_drop;
  wire                   rdq_valid;
  logic                  rdq_ready;
  wire  [LINE_W-1:0]     rdq_addr;
  wire  [LANE_TAG_W-1:0] rdq_tag;
  logic                  rsp0_valid;
  wire                   rsp0_ready;
  logic [LANE_TAG_W-1:0] rsp0_tag;
  logic [BEAT_W-1:0]     rsp0_data;
  logic                  rsp0_last;
  logic                  rsp0_poison;
  logic                  rsp1_valid;
  wire                   rsp1_ready;
  logic [LANE_TAG_W-1:0] rsp1_tag;
  logic [BEAT_W-1:0]     rsp1_data;
  logic                  rsp1_last;
  logic                  rsp1_poison;
  wire                   wr0_valid;
  logic                  wr0_ready;
  wire  [LINE_W-1:0]     wr0_addr;
  wire  [LANE_TAG_W-1:0] wr0_tag;
  wire  [BEAT_W-1:0]     wr0_data;
  wire  [STRB_W-1:0]     wr0_strb;
  wire                   wr0_last;
  wire                   wr0_poison;
  wire                   wr1_valid;
  logic                  wr1_ready;
  wire  [LINE_W-1:0]     wr1_addr;
  wire  [LANE_TAG_W-1:0] wr1_tag;
  wire  [BEAT_W-1:0]     wr1_data;
  wire  [STRB_W-1:0]     wr1_strb;
  wire                   wr1_last;
  wire                   wr1_poison;
  logic                  ack0_valid;
  logic [LANE_TAG_W-1:0] ack0_tag;
  logic                  ack0_err;
  logic                  ack1_valid;
  logic [LANE_TAG_W-1:0] ack1_tag;
  logic                  ack1_err;

  sgc_lane u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_port_sel    (cfg_port_sel),
    .ctl_elem_valid  (ctl_elem_valid),
    .ctl_elem_data   (ctl_elem_data),
    .ctl_abort_valid (ctl_abort_valid),
    .ctl_abort_entry (ctl_abort_entry),
    .ctl_src_valid   (ctl_src_valid),
    .ctl_src_entry   (ctl_src_entry),
    .ctl_dst_valid   (ctl_dst_valid),
    .ctl_dst_entry   (ctl_dst_entry),
    .ctl_end_valid   (ctl_end_valid),
    .ctl_end_entry   (ctl_end_entry),
    .ctl_end_status  (ctl_end_status),
    .evt_drop        (evt_drop),
    .rdq_valid       (rdq_valid),
    .rdq_ready       (rdq_ready),
    .rdq_addr        (rdq_addr),
    .rdq_tag         (rdq_tag),
    .rsp0_valid      (rsp0_valid),
    .rsp0_ready      (rsp0_ready),
    .rsp0_tag        (rsp0_tag),
    .rsp0_data       (rsp0_data),
    .rsp0_last       (rsp0_last),
    .rsp0_poison     (rsp0_poison),
    .rsp1_valid      (rsp1_valid),
    .rsp1_ready      (rsp1_ready),
    .rsp1_tag        (rsp1_tag),
    .rsp1_data       (rsp1_data),
    .rsp1_last       (rsp1_last),
    .rsp1_poison     (rsp1_poison),
    .wr0_valid       (wr0_valid),
    .wr0_ready       (wr0_ready),
    .wr0_addr        (wr0_addr),
    .wr0_tag         (wr0_tag),
    .wr0_data        (wr0_data),
    .wr0_strb        (wr0_strb),
    .wr0_last        (wr0_last),
    .wr0_poison      (wr0_poison),
    .wr1_valid       (wr1_valid),
    .wr1_ready       (wr1_ready),
    .wr1_addr        (wr1_addr),
    .wr1_tag         (wr1_tag),
    .wr1_data        (wr1_data),
    .wr1_strb        (wr1_strb),
    .wr1_last        (wr1_last),
    .wr1_poison      (wr1_poison),
    .ack0_valid      (ack0_valid),
    .ack0_tag        (ack0_tag),
    .ack0_err        (ack0_err),
    .ack1_valid      (ack1_valid),
    .ack1_tag        (ack1_tag),
    .ack1_err        (ack1_err)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  reset4_probe #(.NAME("ctl_src_valid"))                 u_src      (.clk(clk), .active(checking), .value(ctl_src_valid));
  reset4_probe #(.NAME("ctl_dst_valid"))                 u_dst      (.clk(clk), .active(checking), .value(ctl_dst_valid));
  reset4_probe #(.NAME("ctl_end_valid"))                 u_end      (.clk(clk), .active(checking), .value(ctl_end_valid));
  reset4_probe #(.WIDTH(4), .NAME("evt_drop"))           u_drop     (.clk(clk), .active(checking), .value(evt_drop));
  reset4_probe #(.NAME("rdq_valid"))                     u_rdq      (.clk(clk), .active(checking), .value(rdq_valid));
  reset4_probe #(.NAME("rsp0_ready"))                    u_rsp0     (.clk(clk), .active(checking), .value(rsp0_ready));
  reset4_probe #(.NAME("rsp1_ready"))                    u_rsp1     (.clk(clk), .active(checking), .value(rsp1_ready));
  reset4_probe #(.NAME("wr0_valid"))                     u_wr0      (.clk(clk), .active(checking), .value(wr0_valid));
  reset4_probe #(.NAME("wr1_valid"))                     u_wr1      (.clk(clk), .active(checking), .value(wr1_valid));

  // ---------------------------------------------------------------------------
  // Data outputs
  // ---------------------------------------------------------------------------
  reset4_data_probe #(.WIDTH(ENTRY_W), .NAME("ctl_src_entry"), .VALID("ctl_src_valid"))
    u_src_entry (.clk(clk), .active(checking), .valid(ctl_src_valid), .value(ctl_src_entry));
  reset4_data_probe #(.WIDTH(ENTRY_W), .NAME("ctl_dst_entry"), .VALID("ctl_dst_valid"))
    u_dst_entry (.clk(clk), .active(checking), .valid(ctl_dst_valid), .value(ctl_dst_entry));
  reset4_data_probe #(.WIDTH(ENTRY_W + 2), .NAME("ctl_end_entry,ctl_end_status"), .VALID("ctl_end_valid"))
    u_end_data  (.clk(clk), .active(checking), .valid(ctl_end_valid), .value({ctl_end_entry, ctl_end_status}));
  reset4_data_probe #(.WIDTH(LINE_W + LANE_TAG_W), .NAME("rdq_addr,rdq_tag"), .VALID("rdq_valid"))
    u_rdq_data  (.clk(clk), .active(checking), .valid(rdq_valid), .value({rdq_addr, rdq_tag}));
  reset4_data_probe #(.WIDTH(LINE_W + LANE_TAG_W + BEAT_W + STRB_W + 2), .NAME("wr0_addr,tag,data,strb,last,poison"), .VALID("wr0_valid"))
    u_wr0_data  (.clk(clk), .active(checking), .valid(wr0_valid),
                 .value({wr0_addr, wr0_tag, wr0_data, wr0_strb, wr0_last, wr0_poison}));
  reset4_data_probe #(.WIDTH(LINE_W + LANE_TAG_W + BEAT_W + STRB_W + 2), .NAME("wr1_addr,tag,data,strb,last,poison"), .VALID("wr1_valid"))
    u_wr1_data  (.clk(clk), .active(checking), .valid(wr1_valid),
                 .value({wr1_addr, wr1_tag, wr1_data, wr1_strb, wr1_last, wr1_poison}));

  // In a netlist, scan_out is the last flop of its chain, which may hold data
  // without a reset. It is checked as a control output on the RTL only, where
  // it is tied low.
  if (NETLIST) begin : g_scan_out_data
    reset4_data_probe #(.WIDTH(LANE_CHAINS), .NAME("scan_out"), .VALID("scan_en"))
      u_scan_out (.clk(clk), .active(checking), .valid(scan_en), .value(scan_out));
  end else begin : g_scan_out_control
    reset4_probe #(.WIDTH(LANE_CHAINS), .NAME("scan_out")) u_scan_out (.clk(clk), .active(checking), .value(scan_out));
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic step();
    @(posedge clk);
    #1;
    cycle = cycle + 1;
  endtask

  // Readies, data and configuration stay unknown throughout.
  task automatic drive_valids(input logic value);
    ctl_elem_valid  = value;
    ctl_abort_valid = value;
    rsp0_valid      = value;
    rsp1_valid      = value;
    ack0_valid      = value;
    ack1_valid      = value;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    valid_value = $test$plusargs("valid_x") ? 1'bx : 1'b0;
    level       = "sgc_lane";
    pass        = $test$plusargs("valid_x") ? "valid_x" : "valid_0";
    phase       = "reset";

    // power-up, every input unknown
    repeat (unknown_cycles) step();

    // reset with data unknown
    rst_n   = 1'b0;
    scan_en = 1'b0;
    cycle   = 1 - reset_cycles;
    drive_valids(valid_value);
    repeat (reset_cycles) step();

    // Valids keep their reset value through the cycle that samples the
    // release and fall to 0 in the first cycle after the reset.
    rst_n    = 1'b1;
    checking = 1'b1;
    step();
    drive_valids(1'b0);
    repeat (check_cycles - 1) step();

    checking = 1'b0;
    -> report;
    #1;
    $display("RESET4 END %s %s checks %0d failures %0d", level, pass, checks, failures);
    $finish;
  end

endmodule
