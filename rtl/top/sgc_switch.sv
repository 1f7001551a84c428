// =============================================================================
// sgc_switch.sv : lane-to-port switch onto the two fabric ports
// =============================================================================

module sgc_switch
  import sgc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 both_rst,
  input  logic [PORT_SEL_W-1:0]                port_sel,

  // lane read requests
  input  logic [LANES-1:0]                     rdq_valid,
  output logic [LANES-1:0]                     rdq_ready,
  input  logic [LANES-1:0][LINE_W-1:0]         rdq_addr,
  input  logic [LANES-1:0][LANE_TAG_W-1:0]     rdq_tag,

  // lane write outputs for port 0
  input  logic [LANES-1:0]                     wr0_valid,
  output logic [LANES-1:0]                     wr0_ready,
  input  logic [LANES-1:0][LINE_W-1:0]         wr0_addr,
  input  logic [LANES-1:0][LANE_TAG_W-1:0]     wr0_tag,
  input  logic [LANES-1:0][BEAT_W-1:0]         wr0_data,
  input  logic [LANES-1:0][STRB_W-1:0]         wr0_strb,
  input  logic [LANES-1:0]                     wr0_last,
  input  logic [LANES-1:0]                     wr0_poison,

  // lane write outputs for port 1
  input  logic [LANES-1:0]                     wr1_valid,
  output logic [LANES-1:0]                     wr1_ready,
  input  logic [LANES-1:0][LINE_W-1:0]         wr1_addr,
  input  logic [LANES-1:0][LANE_TAG_W-1:0]     wr1_tag,
  input  logic [LANES-1:0][BEAT_W-1:0]         wr1_data,
  input  logic [LANES-1:0][STRB_W-1:0]         wr1_strb,
  input  logic [LANES-1:0]                     wr1_last,
  input  logic [LANES-1:0]                     wr1_poison,

  // lane response inputs for port 0
  output logic [LANES-1:0]                     rsp0_valid,
  input  logic [LANES-1:0]                     rsp0_ready,
  output logic [LANE_TAG_W-1:0]                rsp0_tag,
  output logic [BEAT_W-1:0]                    rsp0_data,
  output logic                                 rsp0_last,
  output logic                                 rsp0_poison,

  // lane response inputs for port 1
  output logic [LANES-1:0]                     rsp1_valid,
  input  logic [LANES-1:0]                     rsp1_ready,
  output logic [LANE_TAG_W-1:0]                rsp1_tag,
  output logic [BEAT_W-1:0]                    rsp1_data,
  output logic                                 rsp1_last,
  output logic                                 rsp1_poison,

  // lane acknowledgement inputs
  output logic [LANES-1:0]                     ack0_valid,
  output logic [LANE_TAG_W-1:0]                ack0_tag,
  output logic                                 ack0_err,
  output logic [LANES-1:0]                     ack1_valid,
  output logic [LANE_TAG_W-1:0]                ack1_tag,
  output logic                                 ack1_err,

  // fabric port 0 pins
  output logic                                 fab0_rd_req_valid,
  input  logic                                 fab0_rd_req_ready,
  output logic [LINE_W-1:0]                    fab0_rd_req_addr,
  output logic [FAB_TAG_W-1:0]                 fab0_rd_req_tag,
  input  logic                                 fab0_rd_rsp_valid,
  output logic                                 fab0_rd_rsp_ready,
  input  logic [FAB_TAG_W-1:0]                 fab0_rd_rsp_tag,
  input  logic [BEAT_W-1:0]                    fab0_rd_rsp_data,
  input  logic                                 fab0_rd_rsp_last,
  input  logic                                 fab0_rd_rsp_poison,
  output logic                                 fab0_wr_valid,
  input  logic                                 fab0_wr_ready,
  output logic [LINE_W-1:0]                    fab0_wr_addr,
  output logic [FAB_TAG_W-1:0]                 fab0_wr_tag,
  output logic [BEAT_W-1:0]                    fab0_wr_data,
  output logic [STRB_W-1:0]                    fab0_wr_strb,
  output logic                                 fab0_wr_last,
  output logic                                 fab0_wr_poison,
  input  logic                                 fab0_wr_ack_valid,
  input  logic [FAB_TAG_W-1:0]                 fab0_wr_ack_tag,
  input  logic                                 fab0_wr_ack_err,

  // fabric port 1 pins
  output logic                                 fab1_rd_req_valid,
  input  logic                                 fab1_rd_req_ready,
  output logic [LINE_W-1:0]                    fab1_rd_req_addr,
  output logic [FAB_TAG_W-1:0]                 fab1_rd_req_tag,
  input  logic                                 fab1_rd_rsp_valid,
  output logic                                 fab1_rd_rsp_ready,
  input  logic [FAB_TAG_W-1:0]                 fab1_rd_rsp_tag,
  input  logic [BEAT_W-1:0]                    fab1_rd_rsp_data,
  input  logic                                 fab1_rd_rsp_last,
  input  logic                                 fab1_rd_rsp_poison,
  output logic                                 fab1_wr_valid,
  input  logic                                 fab1_wr_ready,
  output logic [LINE_W-1:0]                    fab1_wr_addr,
  output logic [FAB_TAG_W-1:0]                 fab1_wr_tag,
  output logic [BEAT_W-1:0]                    fab1_wr_data,
  output logic [STRB_W-1:0]                    fab1_wr_strb,
  output logic                                 fab1_wr_last,
  output logic                                 fab1_wr_poison,
  input  logic                                 fab1_wr_ack_valid,
  input  logic [FAB_TAG_W-1:0]                 fab1_wr_ack_tag,
  input  logic                                 fab1_wr_ack_err
);

  // ---------------------------------------------------------------------------
  // Read request register of each lane
  // ---------------------------------------------------------------------------
  // A lane's request is taken into a register with the port that its line
  // address selects, so that the lane's ready comes from a flop and the port
  // arbiters see top flops only. It passes one request every two cycles, the
  // most that a lane issues.
  logic [PORT_SEL_W-1:0]              port_bit;
  logic [LANES-1:0]                   held_valid;
  logic [LANES-1:0][LINE_W-1:0]       held_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   held_tag;
  logic [LANES-1:0]                   held_port1;
  logic [LANES-1:0]                   rdq0_valid;
  logic [LANES-1:0]                   rdq1_valid;
  logic [LANES-1:0]                   rdq0_taken;
  logic [LANES-1:0]                   rdq1_taken;
  logic [LANES-1:0]                   held_taken;

  // settings above the top address bit select the top bit
  assign port_bit   = (port_sel > PORT_SEL_W'(LINE_W - 1)) ? PORT_SEL_W'(LINE_W - 1) : port_sel;

  // Each lane registers rst_n once more, so in the first cycle after a reset
  // the lanes still offer what they held before it. Every lane-facing
  // handshake waits for a copy of that register, so that a one-cycle reset
  // sends nothing into the drain window.
  logic lane_rst_n_q;
  logic lanes_live;

  always_ff @(posedge clk) begin
    lane_rst_n_q <= rst_n;
  end

  assign lanes_live = rst_n & lane_rst_n_q;

  assign rdq_ready  = lanes_live ? ~held_valid : '0;
  assign held_taken = rdq0_taken | rdq1_taken;
  assign rdq0_valid = held_valid & ~held_port1;
  assign rdq1_valid = held_valid & held_port1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid & ~held_taken) | (rdq_valid & {LANES{lanes_live}} & ~held_valid);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_held
    always_ff @(posedge clk) begin
      if (rdq_valid[i] && !held_valid[i]) begin
        held_addr[i]  <= rdq_addr[i];
        held_tag[i]   <= rdq_tag[i];
        held_port1[i] <= rdq_addr[i][port_bit];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stages under the lanes
  // ---------------------------------------------------------------------------
  // The write bus of the lane farthest from each port (u_lane3 for port 0
  // under u_lane1, u_lane0 for port 1 under u_lane2) passes a skid register
  // placed at that lane's south edge, so that its ready comes from a flop
  // beside its pins and the run along the strip starts from a top flop.
  localparam int WR_W = LINE_W + LANE_TAG_W + BEAT_W + STRB_W + 2;

  logic [LANES-1:0][WR_W-1:0]         wr0_lane_bus;
  logic [LANES-1:0]                   wr0_lane_ready;
  logic [LANES-1:0]                   wr0_stage_valid;
  logic [LANES-1:0]                   wr0_stage_ready;
  logic [LANES-1:0][WR_W-1:0]         wr0_stage_bus;
  logic [LANES-1:0][LINE_W-1:0]       wr0_stage_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   wr0_stage_tag;
  logic [LANES-1:0][BEAT_W-1:0]       wr0_stage_data;
  logic [LANES-1:0][STRB_W-1:0]       wr0_stage_strb;
  logic [LANES-1:0]                   wr0_stage_last;
  logic [LANES-1:0]                   wr0_stage_poison;

  logic [LANES-1:0][WR_W-1:0]         wr1_lane_bus;
  logic [LANES-1:0]                   wr1_lane_ready;
  logic [LANES-1:0]                   wr1_stage_valid;
  logic [LANES-1:0]                   wr1_stage_ready;
  logic [LANES-1:0][WR_W-1:0]         wr1_stage_bus;
  logic [LANES-1:0][LINE_W-1:0]       wr1_stage_addr;
  logic [LANES-1:0][LANE_TAG_W-1:0]   wr1_stage_tag;
  logic [LANES-1:0][BEAT_W-1:0]       wr1_stage_data;
  logic [LANES-1:0][STRB_W-1:0]       wr1_stage_strb;
  logic [LANES-1:0]                   wr1_stage_last;
  logic [LANES-1:0]                   wr1_stage_poison;

  assign wr0_ready = lanes_live ? wr0_lane_ready : '0;
  assign wr1_ready = lanes_live ? wr1_lane_ready : '0;

  for (genvar i = 0; i < LANES; i++) begin : g_wr_bus
    assign wr0_lane_bus[i] = {wr0_poison[i], wr0_last[i], wr0_strb[i], wr0_data[i], wr0_tag[i], wr0_addr[i]};
    assign wr1_lane_bus[i] = {wr1_poison[i], wr1_last[i], wr1_strb[i], wr1_data[i], wr1_tag[i], wr1_addr[i]};

    assign {wr0_stage_poison[i], wr0_stage_last[i], wr0_stage_strb[i], wr0_stage_data[i], wr0_stage_tag[i],
            wr0_stage_addr[i]} = wr0_stage_bus[i];
    assign {wr1_stage_poison[i], wr1_stage_last[i], wr1_stage_strb[i], wr1_stage_data[i], wr1_stage_tag[i],
            wr1_stage_addr[i]} = wr1_stage_bus[i];
  end

  // lanes next to a port or above it pass straight through
  for (genvar i = 0; i < LANES; i++) begin : g_wr_through
    if (i != 3) begin : g_port0
      assign wr0_stage_valid[i] = wr0_valid[i] & lanes_live;
      assign wr0_lane_ready[i]  = wr0_stage_ready[i];
      assign wr0_stage_bus[i]   = wr0_lane_bus[i];
    end
    if (i != 0) begin : g_port1
      assign wr1_stage_valid[i] = wr1_valid[i] & lanes_live;
      assign wr1_lane_ready[i]  = wr1_stage_ready[i];
      assign wr1_stage_bus[i]   = wr1_lane_bus[i];
    end
  end

  sgc_skid #(
    .WIDTH (WR_W)
  ) u_wr0_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wr0_valid[3] & lanes_live),
    .in_ready  (wr0_lane_ready[3]),
    .in_data   (wr0_lane_bus[3]),
    .out_valid (wr0_stage_valid[3]),
    .out_ready (wr0_stage_ready[3]),
    .out_data  (wr0_stage_bus[3])
  );

  sgc_skid #(
    .WIDTH (WR_W)
  ) u_wr1_stage0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wr1_valid[0] & lanes_live),
    .in_ready  (wr1_lane_ready[0]),
    .in_data   (wr1_lane_bus[0]),
    .out_valid (wr1_stage_valid[0]),
    .out_ready (wr1_stage_ready[0]),
    .out_data  (wr1_stage_bus[0])
  );

  // ---------------------------------------------------------------------------
  // Fabric port 0
  // ---------------------------------------------------------------------------
  sgc_fabric_port u_port0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .both_rst          (both_rst),
    .rdq_valid         (rdq0_valid),
    .rdq_ready         (rdq0_taken),
    .rdq_addr          (held_addr),
    .rdq_tag           (held_tag),
    .wr_valid          (wr0_stage_valid),
    .wr_ready          (wr0_stage_ready),
    .wr_addr           (wr0_stage_addr),
    .wr_tag            (wr0_stage_tag),
    .wr_data           (wr0_stage_data),
    .wr_strb           (wr0_stage_strb),
    .wr_last           (wr0_stage_last),
    .wr_poison         (wr0_stage_poison),
    .rsp_valid         (rsp0_valid),
    .rsp_ready         (rsp0_ready),
    .rsp_tag           (rsp0_tag),
    .rsp_data          (rsp0_data),
    .rsp_last          (rsp0_last),
    .rsp_poison        (rsp0_poison),
    .ack_valid         (ack0_valid),
    .ack_tag           (ack0_tag),
    .ack_err           (ack0_err),
    .fab_rd_req_valid  (fab0_rd_req_valid),
    .fab_rd_req_ready  (fab0_rd_req_ready),
    .fab_rd_req_addr   (fab0_rd_req_addr),
    .fab_rd_req_tag    (fab0_rd_req_tag),
    .fab_rd_rsp_valid  (fab0_rd_rsp_valid),
    .fab_rd_rsp_ready  (fab0_rd_rsp_ready),
    .fab_rd_rsp_tag    (fab0_rd_rsp_tag),
    .fab_rd_rsp_data   (fab0_rd_rsp_data),
    .fab_rd_rsp_last   (fab0_rd_rsp_last),
    .fab_rd_rsp_poison (fab0_rd_rsp_poison),
    .fab_wr_valid      (fab0_wr_valid),
    .fab_wr_ready      (fab0_wr_ready),
    .fab_wr_addr       (fab0_wr_addr),
    .fab_wr_tag        (fab0_wr_tag),
    .fab_wr_data       (fab0_wr_data),
    .fab_wr_strb       (fab0_wr_strb),
    .fab_wr_last       (fab0_wr_last),
    .fab_wr_poison     (fab0_wr_poison),
    .fab_wr_ack_valid  (fab0_wr_ack_valid),
    .fab_wr_ack_tag    (fab0_wr_ack_tag),
    .fab_wr_ack_err    (fab0_wr_ack_err)
  );

  // ---------------------------------------------------------------------------
  // Fabric port 1
  // ---------------------------------------------------------------------------
  sgc_fabric_port u_port1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .both_rst          (both_rst),
    .rdq_valid         (rdq1_valid),
    .rdq_ready         (rdq1_taken),
    .rdq_addr          (held_addr),
    .rdq_tag           (held_tag),
    .wr_valid          (wr1_stage_valid),
    .wr_ready          (wr1_stage_ready),
    .wr_addr           (wr1_stage_addr),
    .wr_tag            (wr1_stage_tag),
    .wr_data           (wr1_stage_data),
    .wr_strb           (wr1_stage_strb),
    .wr_last           (wr1_stage_last),
    .wr_poison         (wr1_stage_poison),
    .rsp_valid         (rsp1_valid),
    .rsp_ready         (rsp1_ready),
    .rsp_tag           (rsp1_tag),
    .rsp_data          (rsp1_data),
    .rsp_last          (rsp1_last),
    .rsp_poison        (rsp1_poison),
    .ack_valid         (ack1_valid),
    .ack_tag           (ack1_tag),
    .ack_err           (ack1_err),
    .fab_rd_req_valid  (fab1_rd_req_valid),
    .fab_rd_req_ready  (fab1_rd_req_ready),
    .fab_rd_req_addr   (fab1_rd_req_addr),
    .fab_rd_req_tag    (fab1_rd_req_tag),
    .fab_rd_rsp_valid  (fab1_rd_rsp_valid),
    .fab_rd_rsp_ready  (fab1_rd_rsp_ready),
    .fab_rd_rsp_tag    (fab1_rd_rsp_tag),
    .fab_rd_rsp_data   (fab1_rd_rsp_data),
    .fab_rd_rsp_last   (fab1_rd_rsp_last),
    .fab_rd_rsp_poison (fab1_rd_rsp_poison),
    .fab_wr_valid      (fab1_wr_valid),
    .fab_wr_ready      (fab1_wr_ready),
    .fab_wr_addr       (fab1_wr_addr),
    .fab_wr_tag        (fab1_wr_tag),
    .fab_wr_data       (fab1_wr_data),
    .fab_wr_strb       (fab1_wr_strb),
    .fab_wr_last       (fab1_wr_last),
    .fab_wr_poison     (fab1_wr_poison),
    .fab_wr_ack_valid  (fab1_wr_ack_valid),
    .fab_wr_ack_tag    (fab1_wr_ack_tag),
    .fab_wr_ack_err    (fab1_wr_ack_err)
  );

endmodule
