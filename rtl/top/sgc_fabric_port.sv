// =============================================================================
// sgc_fabric_port.sv : one fabric port of the lane-to-port switch
// =============================================================================

module sgc_fabric_port
  import sgc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 both_rst,

  // lane read requests routed to this port
  input  logic [LANES-1:0]                     rdq_valid,
  output logic [LANES-1:0]                     rdq_ready,
  input  logic [LANES-1:0][LINE_W-1:0]         rdq_addr,
  input  logic [LANES-1:0][LANE_TAG_W-1:0]     rdq_tag,

  // lane write outputs for this port
  input  logic [LANES-1:0]                     wr_valid,
  output logic [LANES-1:0]                     wr_ready,
  input  logic [LANES-1:0][LINE_W-1:0]         wr_addr,
  input  logic [LANES-1:0][LANE_TAG_W-1:0]     wr_tag,
  input  logic [LANES-1:0][BEAT_W-1:0]         wr_data,
  input  logic [LANES-1:0][STRB_W-1:0]         wr_strb,
  input  logic [LANES-1:0]                     wr_last,
  input  logic [LANES-1:0]                     wr_poison,

  // read responses to the lanes, data shared by all four
  output logic [LANES-1:0]                     rsp_valid,
  input  logic [LANES-1:0]                     rsp_ready,
  output logic [LANE_TAG_W-1:0]                rsp_tag,
  output logic [BEAT_W-1:0]                    rsp_data,
  output logic                                 rsp_last,
  output logic                                 rsp_poison,

  // write acknowledgements to the lanes
  output logic [LANES-1:0]                     ack_valid,
  output logic [LANE_TAG_W-1:0]                ack_tag,
  output logic                                 ack_err,

  // port pins
  output logic                                 fab_rd_req_valid,
  input  logic                                 fab_rd_req_ready,
  output logic [LINE_W-1:0]                    fab_rd_req_addr,
  output logic [FAB_TAG_W-1:0]                 fab_rd_req_tag,
  input  logic                                 fab_rd_rsp_valid,
  output logic                                 fab_rd_rsp_ready,
  input  logic [FAB_TAG_W-1:0]                 fab_rd_rsp_tag,
  input  logic [BEAT_W-1:0]                    fab_rd_rsp_data,
  input  logic                                 fab_rd_rsp_last,
  input  logic                                 fab_rd_rsp_poison,
  output logic                                 fab_wr_valid,
  input  logic                                 fab_wr_ready,
  output logic [LINE_W-1:0]                    fab_wr_addr,
  output logic [FAB_TAG_W-1:0]                 fab_wr_tag,
  output logic [BEAT_W-1:0]                    fab_wr_data,
  output logic [STRB_W-1:0]                    fab_wr_strb,
  output logic                                 fab_wr_last,
  output logic                                 fab_wr_poison,
  input  logic                                 fab_wr_ack_valid,
  input  logic [FAB_TAG_W-1:0]                 fab_wr_ack_tag,
  input  logic                                 fab_wr_ack_err
);

  localparam int INDEX_W = $clog2(LANES);
  localparam int REQ_W   = FAB_TAG_W + LINE_W;
  localparam int RSP_W   = FAB_TAG_W + BEAT_W + 2;

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]         rdq_request;
  logic                     rdq_granted;
  logic [INDEX_W-1:0]       rdq_index;
  logic                     rdq_take;
  logic                     req_in_ready;
  logic [REQ_W-1:0]         req_in_data;
  logic [REQ_W-1:0]         req_out_data;

  assign rdq_request = rst_n ? rdq_valid : '0;
  assign rdq_take    = rdq_granted && req_in_ready;

  sgc_rr_arbiter u_rdq_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (rdq_request),
    .advance     (rdq_take),
    .granted     (rdq_granted),
    .grant_index (rdq_index)
  );

  always_comb begin
    rdq_ready            = '0;
    rdq_ready[rdq_index] = rdq_take;
  end

  assign req_in_data = {rdq_index, rdq_tag[rdq_index], rdq_addr[rdq_index]};

  sgc_skid #(
    .WIDTH (REQ_W)
  ) u_req_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rdq_granted),
    .in_ready  (req_in_ready),
    .in_data   (req_in_data),
    .out_valid (fab_rd_req_valid),
    .out_ready (fab_rd_req_ready),
    .out_data  (req_out_data)
  );

  assign fab_rd_req_tag   = req_out_data[REQ_W-1:LINE_W];
  assign fab_rd_req_addr  = req_out_data[LINE_W-1:0];

  // ---------------------------------------------------------------------------
  // Writes, whole lines per lane
  // ---------------------------------------------------------------------------
  // The lane that may write is held in a register, so that every stage's ready
  // comes from flops. It moves on, round-robin to a lane with an offer, only at
  // the end of a line or while the current lane offers nothing.
  logic [LANES-1:0]         wr_request;
  logic [LANES-1:0]         wr_candidate;
  logic                     wr_granted;
  logic [INDEX_W-1:0]       wr_grant_index;
  logic [INDEX_W-1:0]       wr_owner;
  logic                     line_open;
  logic                     wr_in_ready;
  logic                     wr_take;
  logic                     wr_last_taken;
  logic                     owner_kept;
  logic                     owner_moves;

  assign wr_request    = rst_n ? wr_valid : '0;
  assign wr_take       = wr_request[wr_owner] && wr_in_ready;
  assign wr_last_taken = wr_take && wr_last[wr_owner];
  assign owner_kept    = wr_take ? !wr_last[wr_owner] : (line_open || wr_request[wr_owner]);
  assign owner_moves   = !owner_kept && wr_granted;

  always_comb begin
    wr_candidate           = wr_request;
    wr_candidate[wr_owner] = 1'b0;
  end

  sgc_rr_arbiter u_wr_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (wr_candidate),
    .advance     (owner_moves),
    .granted     (wr_granted),
    .grant_index (wr_grant_index)
  );

  always_comb begin
    wr_ready           = '0;
    wr_ready[wr_owner] = wr_in_ready;
  end

  // kept apart from its copies, which synthesis would otherwise merge it into
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_owner <= '0;
    end else if (owner_moves) begin
      wr_owner <= wr_grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (wr_take) begin
      line_open <= !wr_last_taken;
    end
  end

  // The owner is copied for each 32-bit group of the beat and once for the
  // address and control fields, so that each select net stays within its group
  // instead of spanning four 256-bit buses. The copies carry keep because
  // synthesis would merge flops with the same inputs.
  localparam int GROUPS      = BEAT_W / 32;
  localparam int GROUP_W     = BEAT_W / GROUPS;
  localparam int GROUP_STRB  = STRB_W / GROUPS;

  logic [GROUPS:0][INDEX_W-1:0]   owner_copy;
  logic [INDEX_W-1:0]             field_owner;
  logic [BEAT_W-1:0]              sel_data;
  logic [STRB_W-1:0]              sel_strb;

  for (genvar g = 0; g <= GROUPS; g++) begin : g_owner_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_copy[g] <= '0;
      end else if (owner_moves) begin
        owner_copy[g] <= wr_grant_index;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    assign sel_data[g*GROUP_W +: GROUP_W]       = wr_data[owner_copy[g]][g*GROUP_W +: GROUP_W];
    assign sel_strb[g*GROUP_STRB +: GROUP_STRB] = wr_strb[owner_copy[g]][g*GROUP_STRB +: GROUP_STRB];
  end

  assign field_owner = owner_copy[GROUPS];

  sgc_write_out u_wr_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .both_rst  (both_rst),
    .in_valid  (wr_request[wr_owner]),
    .in_ready  (wr_in_ready),
    .in_addr   (wr_addr[field_owner]),
    .in_tag    ({field_owner, wr_tag[field_owner]}),
    .in_data   (sel_data),
    .in_strb   (sel_strb),
    .in_last   (wr_last[field_owner]),
    .in_poison (wr_poison[field_owner]),
    .wr_valid  (fab_wr_valid),
    .wr_ready  (fab_wr_ready),
    .wr_addr   (fab_wr_addr),
    .wr_tag    (fab_wr_tag),
    .wr_data   (fab_wr_data),
    .wr_strb   (fab_wr_strb),
    .wr_last   (fab_wr_last),
    .wr_poison (fab_wr_poison)
  );

  // ---------------------------------------------------------------------------
  // Read responses, broadcast and taken by the tag's lane
  // ---------------------------------------------------------------------------
  logic                     rsp_in_ready;
  logic                     rsp_out_valid;
  logic                     rsp_out_ready;
  logic [RSP_W-1:0]         rsp_out_data;
  logic [INDEX_W-1:0]       rsp_lane;

  sgc_skid #(
    .WIDTH (RSP_W)
  ) u_rsp_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fab_rd_rsp_valid && rst_n),
    .in_ready  (rsp_in_ready),
    .in_data   ({fab_rd_rsp_poison, fab_rd_rsp_last, fab_rd_rsp_tag, fab_rd_rsp_data}),
    .out_valid (rsp_out_valid),
    .out_ready (rsp_out_ready),
    .out_data  (rsp_out_data)
  );

  assign fab_rd_rsp_ready = rsp_in_ready && rst_n;

  assign rsp_poison    = rsp_out_data[RSP_W-1];
  assign rsp_last      = rsp_out_data[RSP_W-2];
  assign rsp_lane      = rsp_out_data[RSP_W-3 -: INDEX_W];
  assign rsp_tag       = rsp_out_data[BEAT_W +: LANE_TAG_W];
  assign rsp_data      = rsp_out_data[BEAT_W-1:0];
  assign rsp_out_ready = rsp_ready[rsp_lane];

  always_comb begin
    rsp_valid           = '0;
    rsp_valid[rsp_lane] = rsp_out_valid;
  end

  // ---------------------------------------------------------------------------
  // Write acknowledgements, routed by the tag's lane
  // ---------------------------------------------------------------------------
  logic                     ack_seen;
  logic [FAB_TAG_W-1:0]     ack_fab_tag;
  logic                     ack_fab_err;
  logic [INDEX_W-1:0]       ack_lane;

  always_ff @(posedge clk) begin
    ack_seen    <= fab_wr_ack_valid;
    ack_fab_tag <= fab_wr_ack_tag;
    ack_fab_err <= fab_wr_ack_err;
  end

  assign ack_tag = ack_fab_tag[LANE_TAG_W-1:0];
  assign ack_err = ack_fab_err;

  assign ack_lane = ack_fab_tag[FAB_TAG_W-1 -: INDEX_W];

  always_comb begin
    ack_valid           = '0;
    ack_valid[ack_lane] = ack_seen;
  end

endmodule
