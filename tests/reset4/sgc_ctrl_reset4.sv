// =============================================================================
// sgc_ctrl_reset4.sv : four-state reset testbench of the control partition
// =============================================================================

module sgc_ctrl_reset4 #(
  parameter bit NETLIST = 1'b0
);

  import sgc_pkg::*;
  import reset4_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  int                        unknown_cycles = 2;
  int                        reset_cycles   = 8;
  int                        check_cycles   = 700;
  logic                      valid_value;
  logic                      checking       = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  // Inputs are driven 1 time unit after the rising edge and outputs are
  // sampled on the falling edge.
  logic                      clk            = 1'b0;

  always #5 clk = ~clk;

  logic                      rst_n;
  logic                      scan_en;
  logic [CTRL_CHAINS-1:0]    scan_in;
  wire  [CTRL_CHAINS-1:0]    scan_out;
  logic                      desc_valid;
  wire                       desc_ready;
  logic [DESC_W-1:0]         desc_data;
  wire                       cpl_valid;
  logic                      cpl_ready;
  wire  [CPL_LINK_W-1:0]     cpl_data;
  logic                      ord_req_valid;
  wire                       ord_req_ready;
  logic [LINE_W-1:0]         ord_req_addr;
  logic [HOST_W-1:0]         ord_req_host;
  wire                       ord_gnt_valid;
  logic                      ord_gnt_ready;
  wire  [LINE_W-1:0]         ord_gnt_addr;
  wire  [HOST_W-1:0]         ord_gnt_host;
  logic                      tab_req;
  logic                      tab_we;
  logic [SEG_W-1:0]          tab_index;
  logic [SEG_ENTRY_W-1:0]    tab_wdata;
  wire                       tab_ack;
  wire  [SEG_ENTRY_W-1:0]    tab_rdata;
  wire                       status_idle;
  wire                       evt_fault;
  wire                       evt_poison;
  wire                       evt_wr_err;
  wire  [LANES-1:0]          lane_elem_valid;
  wire  [LANES*LINK_W-1:0]   lane_elem_data;
  wire  [LANES-1:0]          lane_abort_valid;
  wire  [LANES*ABORT_INDEX_W-1:0] lane_abort_entry;
  logic [LANES-1:0]          lane_src_valid;
  logic [LANES*ENTRY_W-1:0]  lane_src_entry;
  logic [LANES-1:0]          lane_dst_valid;
  logic [LANES*ENTRY_W-1:0]  lane_dst_entry;
  logic [LANES-1:0]          lane_end_valid;
  logic [LANES*ENTRY_W-1:0]  lane_end_entry;
  logic [LANES*2-1:0]        lane_end_status;

  sgc_ctrl u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .ord_req_valid    (ord_req_valid),
    .ord_req_ready    (ord_req_ready),
    .ord_req_addr     (ord_req_addr),
    .ord_req_host     (ord_req_host),
    .ord_gnt_valid    (ord_gnt_valid),
    .ord_gnt_ready    (ord_gnt_ready),
    .ord_gnt_addr     (ord_gnt_addr),
    .ord_gnt_host     (ord_gnt_host),
    .tab_req          (tab_req),
    .tab_we           (tab_we),
    .tab_index        (tab_index),
    .tab_wdata        (tab_wdata),
    .tab_ack          (tab_ack),
    .tab_rdata        (tab_rdata),
    .status_idle      (status_idle),
    .evt_fault        (evt_fault),
    .evt_poison       (evt_poison),
    .evt_wr_err       (evt_wr_err),
    .lane_elem_valid  (lane_elem_valid),
    .lane_elem_data   (lane_elem_data),
    .lane_abort_valid (lane_abort_valid),
    .lane_abort_entry (lane_abort_entry),
    .lane_src_valid   (lane_src_valid),
    .lane_src_entry   (lane_src_entry),
    .lane_dst_valid   (lane_dst_valid),
    .lane_dst_entry   (lane_dst_entry),
    .lane_end_valid   (lane_end_valid),
    .lane_end_entry   (lane_end_entry),
    .lane_end_status  (lane_end_status)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  reset4_probe #(.NAME("desc_ready"))                      u_desc     (.clk(clk), .active(checking), .value(desc_ready));
  reset4_probe #(.NAME("cpl_valid"))                       u_cpl      (.clk(clk), .active(checking), .value(cpl_valid));
  reset4_probe #(.NAME("ord_req_ready"))                   u_req      (.clk(clk), .active(checking), .value(ord_req_ready));
  reset4_probe #(.NAME("ord_gnt_valid"))                   u_gnt      (.clk(clk), .active(checking), .value(ord_gnt_valid));
  reset4_probe #(.NAME("tab_ack"))                         u_tab      (.clk(clk), .active(checking), .value(tab_ack));
  reset4_probe #(.NAME("status_idle"))                     u_idle     (.clk(clk), .active(checking), .value(status_idle));
  reset4_probe #(.NAME("evt_fault"))                       u_fault    (.clk(clk), .active(checking), .value(evt_fault));
  reset4_probe #(.NAME("evt_poison"))                      u_poison   (.clk(clk), .active(checking), .value(evt_poison));
  reset4_probe #(.NAME("evt_wr_err"))                      u_wr_err   (.clk(clk), .active(checking), .value(evt_wr_err));
  reset4_probe #(.WIDTH(LANES), .NAME("lane_elem_valid"))  u_elem     (.clk(clk), .active(checking), .value(lane_elem_valid));
  reset4_probe #(.WIDTH(LANES), .NAME("lane_abort_valid")) u_abort    (.clk(clk), .active(checking), .value(lane_abort_valid));

  // ---------------------------------------------------------------------------
  // Data outputs
  // ---------------------------------------------------------------------------
  reset4_data_probe #(.WIDTH(CPL_LINK_W), .NAME("cpl_data"), .VALID("cpl_valid"))
    u_cpl_data (.clk(clk), .active(checking), .valid(cpl_valid), .value(cpl_data));
  reset4_data_probe #(.WIDTH(LINE_W + HOST_W), .NAME("ord_gnt_addr,ord_gnt_host"), .VALID("ord_gnt_valid"))
    u_gnt_data (.clk(clk), .active(checking), .valid(ord_gnt_valid), .value({ord_gnt_addr, ord_gnt_host}));
  reset4_data_probe #(.WIDTH(SEG_ENTRY_W), .NAME("tab_rdata"), .VALID("tab_ack"))
    u_tab_data (.clk(clk), .active(checking), .valid(tab_ack), .value(tab_rdata));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    reset4_data_probe #(.WIDTH(LINK_W), .NAME("lane_elem_data"), .VALID("lane_elem_valid"), .INDEX(lane))
      u_elem_data (.clk(clk), .active(checking), .valid(lane_elem_valid[lane]),
                   .value(lane_elem_data[lane*LINK_W +: LINK_W]));
    reset4_data_probe #(.WIDTH(ABORT_INDEX_W), .NAME("lane_abort_entry"), .VALID("lane_abort_valid"), .INDEX(lane))
      u_abort_data (.clk(clk), .active(checking), .valid(lane_abort_valid[lane]),
                    .value(lane_abort_entry[lane*ABORT_INDEX_W +: ABORT_INDEX_W]));
  end

  // In a netlist, scan_out is the last flop of its chain, which may hold data
  // without a reset. It is checked as a control output on the RTL only, where
  // it is tied low.
  if (NETLIST) begin : g_scan_out_data
    reset4_data_probe #(.WIDTH(CTRL_CHAINS), .NAME("scan_out"), .VALID("scan_en"))
      u_scan_out (.clk(clk), .active(checking), .valid(scan_en), .value(scan_out));
  end else begin : g_scan_out_control
    reset4_probe #(.WIDTH(CTRL_CHAINS), .NAME("scan_out")) u_scan_out (.clk(clk), .active(checking), .value(scan_out));
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic step();
    @(posedge clk);
    #1;
    cycle = cycle + 1;
  endtask

  // Readies and data stay unknown throughout.
  task automatic drive_valids(input logic value);
    desc_valid     = value;
    ord_req_valid  = value;
    tab_req        = value;
    lane_src_valid = {LANES{value}};
    lane_dst_valid = {LANES{value}};
    lane_end_valid = {LANES{value}};
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    valid_value = $test$plusargs("valid_x") ? 1'bx : 1'b0;
    level       = "sgc_ctrl";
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
