// =============================================================================
// sgc_west_ports.sv : descriptor, completion and ordering port registers
// =============================================================================

module sgc_west_ports
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  output logic                    empty,

  // descriptor pins and control side
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [DESC_W-1:0]       desc_data,
  output logic                    ctl_desc_valid,
  input  logic                    ctl_desc_ready,
  output logic [DESC_W-1:0]       ctl_desc_data,

  // completion control side and pins
  input  logic                    ctl_cpl_valid,
  output logic                    ctl_cpl_ready,
  input  logic [CPL_LINK_W-1:0]   ctl_cpl_data,
  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output logic [CPL_W-1:0]        cpl_data,

  // ordering request pins and control side
  input  logic                    ord_req_valid,
  output logic                    ord_req_ready,
  input  logic [LINE_W-1:0]       ord_req_addr,
  input  logic [HOST_W-1:0]       ord_req_host,
  output logic                    ctl_ord_req_valid,
  input  logic                    ctl_ord_req_ready,
  output logic [LINE_W-1:0]       ctl_ord_req_addr,
  output logic [HOST_W-1:0]       ctl_ord_req_host,

  // ordering grant control side and pins
  input  logic                    ctl_ord_gnt_valid,
  output logic                    ctl_ord_gnt_ready,
  input  logic [LINE_W-1:0]       ctl_ord_gnt_addr,
  input  logic [HOST_W-1:0]       ctl_ord_gnt_host,
  output logic                    ord_gnt_valid,
  input  logic                    ord_gnt_ready,
  output logic [LINE_W-1:0]       ord_gnt_addr,
  output logic [HOST_W-1:0]       ord_gnt_host
);

  // ---------------------------------------------------------------------------
  // Descriptors, refused at once while the engine is disabled
  // ---------------------------------------------------------------------------
  logic                    desc_open;
  logic                    desc_in_ready;

  assign desc_open  = rst_n && enable;
  assign desc_ready = desc_in_ready && desc_open;

  sgc_skid #(
    .WIDTH (DESC_W)
  ) u_desc_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (desc_valid && desc_open),
    .in_ready  (desc_in_ready),
    .in_data   (desc_data),
    .out_valid (ctl_desc_valid),
    .out_ready (ctl_desc_ready),
    .out_data  (ctl_desc_data)
  );

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  logic                    cpl_in_ready;
  logic [CPL_LINK_W-1:0]   cpl_link;

  assign ctl_cpl_ready = cpl_in_ready && rst_n;

  sgc_skid #(
    .WIDTH (CPL_LINK_W)
  ) u_cpl_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ctl_cpl_valid && rst_n),
    .in_ready  (cpl_in_ready),
    .in_data   (ctl_cpl_data),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_link)
  );

  // reserved bits and the status code's top bit, constant in every completion
  assign cpl_data = {{(CPL_W - CPL_LINK_W - 1){1'b0}}, cpl_link[CPL_LINK_W-1],
                     1'b0, cpl_link[CPL_LINK_W-2:0]};

  // ---------------------------------------------------------------------------
  // Ordering requests
  // ---------------------------------------------------------------------------
  // The port takes a request while fewer than ORD_HELD accepted requests
  // have not had their grants taken by the grant register here. Control holds
  // ORD_HELD requests, so it takes every request from the register in the
  // cycle after its acceptance, and no accepted request waits here, out of
  // sight of the element check.
  localparam int PENDING_W = $clog2(ORD_HELD + 1);

  logic                    req_in_ready;
  logic                    req_room;
  logic                    req_open;
  logic                    req_accept;
  logic                    gnt_transfer;
  logic [PENDING_W-1:0]    pending;
  logic [PENDING_W-1:0]    pending_next;

  assign req_open      = rst_n && req_room;
  assign ord_req_ready = req_in_ready && req_open;
  assign req_accept    = ord_req_valid && ord_req_ready;
  assign gnt_transfer  = ctl_ord_gnt_valid && ctl_ord_gnt_ready;
  assign pending_next  = pending + PENDING_W'(req_accept) - PENDING_W'(gnt_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      req_room <= 1'b1;
    end else begin
      pending  <= pending_next;
      req_room <= pending_next < PENDING_W'(ORD_HELD);
    end
  end

  sgc_skid #(
    .WIDTH (LINE_W + HOST_W)
  ) u_ord_req_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ord_req_valid && req_open),
    .in_ready  (req_in_ready),
    .in_data   ({ord_req_host, ord_req_addr}),
    .out_valid (ctl_ord_req_valid),
    .out_ready (ctl_ord_req_ready),
    .out_data  ({ctl_ord_req_host, ctl_ord_req_addr})
  );

  // ---------------------------------------------------------------------------
  // Ordering grants
  // ---------------------------------------------------------------------------
  logic                    gnt_in_ready;

  assign ctl_ord_gnt_ready = gnt_in_ready && rst_n;

  sgc_skid #(
    .WIDTH (LINE_W + HOST_W)
  ) u_ord_gnt_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ctl_ord_gnt_valid && rst_n),
    .in_ready  (gnt_in_ready),
    .in_data   ({ctl_ord_gnt_host, ctl_ord_gnt_addr}),
    .out_valid (ord_gnt_valid),
    .out_ready (ord_gnt_ready),
    .out_data  ({ord_gnt_host, ord_gnt_addr})
  );

  // nothing accepted is held here
  assign empty = !ctl_desc_valid && desc_in_ready && !cpl_valid && cpl_in_ready;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Assertions are judged once a reset has been seen: before it, the state
  // is whatever the simulator started with. This flag drives nothing but
  // the assertions.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  req_never_waits : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     !ctl_ord_req_valid || ctl_ord_req_ready);
  pending_bounded : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     pending <= PENDING_W'(ORD_HELD));

endmodule
