// =============================================================================
// sgc_regs_core.sv : register file side in the core clock domain
// =============================================================================

module sgc_regs_core
  import sgc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axil_rst_n,
  input  logic                        phase,

  // settings from the register file
  input  logic                        enable,
  input  logic [PORT_SEL_W-1:0]       port_sel,
  input  logic                        table_pending,

  // copies used by the partitions and the switch
  output logic                        cfg_enable,
  output logic [PORT_SEL_W-1:0]       cfg_port_sel,

  // engine state
  input  logic                        ctrl_idle,
  input  logic                        ports_empty,
  output logic                        status_idle,

  // table access handshake with control
  output logic                        tab_req,
  input  logic                        tab_ack,
  output logic                        table_issued,
  output logic                        table_done,

  // events of one core cycle
  input  logic [LANES*4-1:0]          evt_drop,
  input  logic                        evt_fault,
  input  logic                        evt_poison,
  input  logic                        evt_wr_err,
  output logic [5:0]                  drop_increment,
  output logic [1:0]                  fault_increment,
  output logic [1:0]                  poison_increment,
  output logic [1:0]                  wrerr_increment
);

  logic both_rst;
  logic exchange;

  assign both_rst = !rst_n && !axil_rst_n;

  // Values pass between the two domains only at the core edges that lie
  // between clk_axil edges. Nothing that one domain samples then changes at
  // an edge that both clocks share, whatever the order in which a simulator
  // evaluates the gated clock.
  assign exchange = !phase;

  // ---------------------------------------------------------------------------
  // Settings copies
  // ---------------------------------------------------------------------------
  logic copy_port_sel;

  // Neither copy is cleared by rst_n, because rst_n keeps the register file
  // and descriptors are taken from the first cycle after it.
  always_ff @(posedge clk) begin
    if (exchange) begin
      cfg_enable <= enable && axil_rst_n;
    end
  end

  assign copy_port_sel = exchange && axil_rst_n && !enable && !cfg_enable && status_idle;

  always_ff @(posedge clk) begin
    if (both_rst) begin
      cfg_port_sel <= '0;
    end else if (copy_port_sel) begin
      cfg_port_sel <= port_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange) begin
      status_idle <= ctrl_idle && ports_empty;
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------
  logic issued;
  logic done_seen;
  logic issue;

  // Control takes no request during its reset, which follows rst_n by one
  // register. A request cut by rst_n alone is issued again once control is out
  // of reset. The register settings are valid only once the AXI4-Lite domain
  // is out of reset.
  logic core_up;

  always_ff @(posedge clk) begin
    core_up <= rst_n;
  end

  assign issue = exchange && table_pending && axil_rst_n && rst_n && core_up && !issued && !done_seen && !table_done && !tab_ack;

  always_ff @(posedge clk) begin
    if (both_rst) begin
      tab_req <= 1'b0;
      issued  <= 1'b0;
    end else begin
      tab_req <= issue;
      if (issue) begin
        issued <= 1'b1;
      end else if (tab_ack || !rst_n) begin
        issued <= 1'b0;
      end
    end
  end

  // acknowledgement kept until it is handed over
  always_ff @(posedge clk) begin
    if (both_rst) begin
      done_seen    <= 1'b0;
      table_done   <= 1'b0;
      table_issued <= 1'b0;
    end else if (exchange) begin
      done_seen    <= 1'b0;
      table_done   <= done_seen || tab_ack;
      table_issued <= issued;
    end else if (tab_ack) begin
      done_seen    <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts, handed over every clk_axil period
  // ---------------------------------------------------------------------------
  logic [LANES*4-1:0]  drop_seen;
  logic                fault_seen;
  logic                poison_seen;
  logic                wrerr_seen;
  logic [4:0]          drop_sum;
  logic [4:0]          drop_count;
  logic [4:0]          drop_held;
  logic                fault_held;
  logic                poison_held;
  logic                wrerr_held;

  always_ff @(posedge clk) begin
    drop_seen   <= evt_drop;
    fault_seen  <= evt_fault;
    poison_seen <= evt_poison;
    wrerr_seen  <= evt_wr_err;
  end

  always_comb begin
    drop_sum = '0;
    for (int i = 0; i < LANES*4; i++) begin
      drop_sum = drop_sum + 5'(drop_seen[i]);
    end
  end

  always_ff @(posedge clk) begin
    drop_count <= drop_sum;
  end

  // Counts of the core cycle that ends on a clk_axil edge are held, and the
  // next cycle's counts are added to them at the hand-over.
  always_ff @(posedge clk) begin
    if (both_rst || exchange) begin
      drop_held   <= '0;
      fault_held  <= 1'b0;
      poison_held <= 1'b0;
      wrerr_held  <= 1'b0;
    end else begin
      drop_held   <= drop_count;
      fault_held  <= fault_seen;
      poison_held <= poison_seen;
      wrerr_held  <= wrerr_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (both_rst) begin
      drop_increment   <= '0;
      fault_increment  <= '0;
      poison_increment <= '0;
      wrerr_increment  <= '0;
    end else if (exchange) begin
      drop_increment   <= 6'(drop_held) + 6'(drop_count);
      fault_increment  <= 2'(fault_held) + 2'(fault_seen);
      poison_increment <= 2'(poison_held) + 2'(poison_seen);
      wrerr_increment  <= 2'(wrerr_held) + 2'(wrerr_seen);
    end
  end

endmodule
