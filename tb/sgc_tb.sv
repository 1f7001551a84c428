// =============================================================================
// sgc_tb.sv : self-checking top-level testbench of sgc_top
// =============================================================================

`timescale 1ns/1ps

module sgc_tb;
  import sgc_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------
  logic   clk;
  longint cycle;
  real    period_ns;
  real    high_ns;
  real    low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Pins of the engine
  // ---------------------------------------------------------------------------
  logic                    rst_n;
  logic                    axil_rst_n;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    desc_valid;
  logic                    desc_ready;
  logic [DESC_W-1:0]       desc_data;
  logic                    cpl_valid;
  logic                    cpl_ready;
  logic [CPL_W-1:0]        cpl_data;
  logic                    ord_req_valid;
  logic                    ord_req_ready;
  logic [LINE_W-1:0]       ord_req_addr;
  logic [HOST_W-1:0]       ord_req_host;
  logic                    ord_gnt_valid;
  logic                    ord_gnt_ready;
  logic [LINE_W-1:0]       ord_gnt_addr;
  logic [HOST_W-1:0]       ord_gnt_host;
  logic                    axil_phase;
  logic                    axil_awvalid;
  logic                    axil_awready;
  logic [11:0]             axil_awaddr;
  logic                    axil_wvalid;
  logic                    axil_wready;
  logic [31:0]             axil_wdata;
  logic [3:0]              axil_wstrb;
  logic                    axil_bvalid;
  logic                    axil_bready;
  logic [1:0]              axil_bresp;
  logic                    axil_arvalid;
  logic                    axil_arready;
  logic [11:0]             axil_araddr;
  logic                    axil_rvalid;
  logic                    axil_rready;
  logic [31:0]             axil_rdata;
  logic [1:0]              axil_rresp;
  logic                    fab0_rd_req_valid;
  logic                    fab0_rd_req_ready;
  logic [LINE_W-1:0]       fab0_rd_req_addr;
  logic [FAB_TAG_W-1:0]    fab0_rd_req_tag;
  logic                    fab0_rd_rsp_valid;
  logic                    fab0_rd_rsp_ready;
  logic [FAB_TAG_W-1:0]    fab0_rd_rsp_tag;
  logic [BEAT_W-1:0]       fab0_rd_rsp_data;
  logic                    fab0_rd_rsp_last;
  logic                    fab0_rd_rsp_poison;
  logic                    fab0_wr_valid;
  logic                    fab0_wr_ready;
  logic [LINE_W-1:0]       fab0_wr_addr;
  logic [FAB_TAG_W-1:0]    fab0_wr_tag;
  logic [BEAT_W-1:0]       fab0_wr_data;
  logic [STRB_W-1:0]       fab0_wr_strb;
  logic                    fab0_wr_last;
  logic                    fab0_wr_poison;
  logic                    fab0_wr_ack_valid;
  logic [FAB_TAG_W-1:0]    fab0_wr_ack_tag;
  logic                    fab0_wr_ack_err;
  logic                    fab1_rd_req_valid;
  logic                    fab1_rd_req_ready;
  logic [LINE_W-1:0]       fab1_rd_req_addr;
  logic [FAB_TAG_W-1:0]    fab1_rd_req_tag;
  logic                    fab1_rd_rsp_valid;
  logic                    fab1_rd_rsp_ready;
  logic [FAB_TAG_W-1:0]    fab1_rd_rsp_tag;
  logic [BEAT_W-1:0]       fab1_rd_rsp_data;
  logic                    fab1_rd_rsp_last;
  logic                    fab1_rd_rsp_poison;
  logic                    fab1_wr_valid;
  logic                    fab1_wr_ready;
  logic [LINE_W-1:0]       fab1_wr_addr;
  logic [FAB_TAG_W-1:0]    fab1_wr_tag;
  logic [BEAT_W-1:0]       fab1_wr_data;
  logic [STRB_W-1:0]       fab1_wr_strb;
  logic                    fab1_wr_last;
  logic                    fab1_wr_poison;
  logic                    fab1_wr_ack_valid;
  logic [FAB_TAG_W-1:0]    fab1_wr_ack_tag;
  logic                    fab1_wr_ack_err;

  // ---------------------------------------------------------------------------
  // Engine, fabric, register master and scoreboard
  // ---------------------------------------------------------------------------
  sgc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .ord_req_valid      (ord_req_valid),
    .ord_req_ready      (ord_req_ready),
    .ord_req_addr       (ord_req_addr),
    .ord_req_host       (ord_req_host),
    .ord_gnt_valid      (ord_gnt_valid),
    .ord_gnt_ready      (ord_gnt_ready),
    .ord_gnt_addr       (ord_gnt_addr),
    .ord_gnt_host       (ord_gnt_host),
    .axil_rst_n         (axil_rst_n),
    .axil_phase         (axil_phase),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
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

  sgc_fabric u_fabric (
    .cycle              (cycle),
    .fab0_rd_req_ready  (fab0_rd_req_ready),
    .fab0_rd_req_valid  (fab0_rd_req_valid),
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
    .fab1_rd_req_ready  (fab1_rd_req_ready),
    .fab1_rd_req_valid  (fab1_rd_req_valid),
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

  sgc_axil_master u_axil (
    .cycle        (cycle),
    .axil_phase   (axil_phase),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  sgc_scoreboard u_sb (
    .cycle (cycle)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  string           test_name;
  int              seed;
  longint          budget;
  longint unsigned rng;
  int              errors;
  bit              started;
  bit              powered;
  bit              finishing;

  // ---------------------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------------------
  bit     rst_n_q;
  bit     axil_rst_n_q;
  bit     axil_rst_seen;
  longint reset_end_at;
  longint grant_from;
  longint both_low_at;
  bit     phase_last;
  longint flush_at;
  longint reset_began;
  longint epoch_at;

  // ---------------------------------------------------------------------------
  // Descriptor and completion streams
  // ---------------------------------------------------------------------------
  bit [255:0] desc_queue [$];
  bit         desc_valid_q;
  bit [255:0] desc_data_q;
  bit         desc_valid_pin;
  bit [255:0] desc_data_pin;
  int         desc_gap_pct;
  int         desc_sent;
  int         elems_sent;
  int         tag_next [256];
  int         desc_accepted_count;
  longint     last_desc_accept;
  bit         enable_state;
  longint     enable_low_from;
  longint     ready_low_from;

  bit         cpl_ready_q;
  int         cpl_ready_pct;
  bit         cpl_wait_q;
  bit [63:0]  cpl_data_q;

  typedef struct {
    longint at;
    int     host;
  } cpl_seen_t;

  cpl_seen_t  cpl_seen [$];

  // ---------------------------------------------------------------------------
  // Ordering port
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [LINE_W-1:0] addr;
    bit [7:0]        host;
    longint          accepted;
    longint          offered;
    bit              free_path;
    bit              reported;
    bit              has_data;
    bit [511:0]      data;
    int              before_elem;
    int              id;
  } ord_t;

  ord_t       ord_queue   [$];
  ord_t       ord_pending [$];
  bit         ord_valid_q;
  ord_t       ord_cur;
  bit         ord_valid_pin;
  bit [LINE_W-1:0] ord_addr_pin;
  bit [7:0]   ord_host_pin;
  int         ord_gap_pct;
  int         gnt_ready_pct;
  bit         gnt_hold_low;
  bit         gnt_ready_q;
  bit         gnt_wait_q;
  bit [LINE_W-1:0] gnt_addr_q;
  bit [7:0]   gnt_host_q;
  int         ord_ids;
  int         ord_granted;
  int         ord_voided;
  int         ord_latency_max;
  longint     grant_taken [int];
  longint     grant_offered [int];
  longint     ord_accepted_at [int];
  int         ord_latency_checked;

  // ---------------------------------------------------------------------------
  // Throughput window
  // ---------------------------------------------------------------------------
  bit     measuring;
  longint measure_total;
  longint window_start;
  longint window_end;
  longint rd_at_start;
  longint wr_at_start;
  longint rd_at_end;
  longint wr_at_end;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    if (pct <= 0) return 1'b0;
    return (rand32() % 100) < pct;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_sb.errors;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stream sampling at the falling edge
  // ---------------------------------------------------------------------------
  function automatic void sample_streams();
    bit reset_reg;
    reset_reg = !rst_n_q;

    // descriptors
    if (desc_valid_pin && desc_ready) begin
      if (enable_low_from >= 0 && cycle >= enable_low_from)
        fail("descriptor accepted after ENABLE was cleared");
      void'(u_sb.desc_accepted(desc_data_q));
      desc_valid_q = 1'b0;
      desc_accepted_count++;
      last_desc_accept = cycle;
    end

    // completions
    if (started && !reset_reg && cpl_wait_q && (!cpl_valid || cpl_data != cpl_data_q))
      fail("completion withdrawn or changed before it was taken");
    if (cpl_valid && cpl_ready_q) begin
      u_sb.completion(cpl_data);
      cpl_seen.push_back('{cycle, int'(cpl_data[7:0])});
    end
    cpl_wait_q = cpl_valid && !cpl_ready_q && !reset_reg;
    cpl_data_q = cpl_data;

    // ordering requests
    if (ord_valid_pin && ord_req_ready) begin
      ord_t rec;
      rec = ord_cur;
      rec.accepted  = cycle;
      rec.offered   = -1;
      rec.reported  = 1'b0;
      rec.free_path = uncontended(rec.addr);
      ord_pending.push_back(rec);
      ord_accepted_at[rec.id] = cycle;
      ord_valid_q = 1'b0;
    end

    // grants
    if (ord_gnt_valid && started && !reset_reg) begin
      if (!gnt_wait_q) begin
        grant_offer(ord_gnt_addr, ord_gnt_host);
      end else if (ord_gnt_addr != gnt_addr_q || ord_gnt_host != gnt_host_q) begin
        fail("grant changed before it was taken");
      end
      if (gnt_ready_q) begin
        grant_take(ord_gnt_addr, ord_gnt_host);
        gnt_wait_q = 1'b0;
      end else begin
        gnt_wait_q = 1'b1;
        gnt_addr_q = ord_gnt_addr;
        gnt_host_q = ord_gnt_host;
      end
    end else begin
      if (gnt_wait_q && !reset_reg) fail("grant withdrawn before it was taken");
      gnt_wait_q = 1'b0;
    end

    // six-cycle limit without contention
    foreach (ord_pending[i]) begin
      if (!gnt_ready_q && ord_pending[i].offered < 0) ord_pending[i].free_path = 1'b0;
      if (ord_pending[i].free_path && ord_pending[i].offered < 0 && !ord_pending[i].reported
          && cycle > ord_pending[i].accepted + 6) begin
        fail($sformatf("ordering request for line %h accepted in cycle %0d without contention has no grant by cycle %0d",
                       ord_pending[i].addr, ord_pending[i].accepted, cycle));
        ord_pending[i].reported = 1'b1;
      end
    end
  endfunction

  // A request meets no contention when nothing covers its line, the drain
  // window has ended, and each other accepted request is either free itself,
  // so its grant leaves in an earlier cycle, or held by a copy. Held requests
  // in all of control's ORD_HELD places are contention too (Weywot-SGC
  // interface, section 5).
  function automatic bit uncontended(bit [LINE_W-1:0] addr);
    int held;
    if (u_sb.live_covers(addr) || u_fabric.line_busy(addr) || cycle < grant_from) return 1'b0;
    held = 0;
    foreach (ord_pending[i]) begin
      if (ord_pending[i].offered >= 0 || ord_pending[i].addr == addr) return 1'b0;
      if (ord_pending[i].free_path) continue;
      if (!u_sb.live_covers(ord_pending[i].addr) && !u_fabric.line_busy(ord_pending[i].addr)) return 1'b0;
      held++;
    end
    return held < ORD_HELD;
  endfunction

  function automatic void grant_offer(bit [LINE_W-1:0] addr, bit [7:0] host);
    int match;
    match = -1;
    foreach (ord_pending[i]) begin
      if (ord_pending[i].offered < 0 && ord_pending[i].addr == addr && ord_pending[i].host == host) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("grant for line %h host %0d matches no accepted request", addr, host));
      return;
    end
    for (int i = 0; i < match; i++) begin
      if (ord_pending[i].addr == addr && ord_pending[i].offered < 0)
        fail($sformatf("grant for line %h host %0d overtakes an older request of host %0d to the same line",
                       addr, host, ord_pending[i].host));
    end
    ord_pending[match].offered = cycle;
    grant_offered[ord_pending[match].id] = cycle;

    // the grant of a request that met contention, such as a held request
    // just released, can take the cycle of a younger free request
    if (!ord_pending[match].free_path) begin
      foreach (ord_pending[i]) if (ord_pending[i].offered < 0) ord_pending[i].free_path = 1'b0;
    end
    if (cycle < grant_from)
      fail($sformatf("grant for line %h inside the drain window after rst_n (allowed from cycle %0d)", addr, grant_from));
    if (u_fabric.line_busy(addr))
      fail($sformatf("grant for line %h while a fabric read or write of the line is outstanding", addr));
    if (ord_pending[match].free_path) begin
      int latency;
      latency = int'(cycle - ord_pending[match].accepted);
      if (latency > ord_latency_max) ord_latency_max = latency;
      ord_latency_checked++;
      if (latency > 6 && !ord_pending[match].reported)
        fail($sformatf("ordering request for line %h accepted in cycle %0d without contention offered %0d cycles later",
                       addr, ord_pending[match].accepted, latency));
    end
  endfunction

  function automatic void grant_take(bit [LINE_W-1:0] addr, bit [7:0] host);
    foreach (ord_pending[i]) begin
      if (ord_pending[i].offered >= 0 && ord_pending[i].addr == addr && ord_pending[i].host == host) begin
        if (ord_pending[i].has_data) begin
          u_fabric.host_write(addr, ord_pending[i].data);
          u_sb.host_write(addr, ord_pending[i].data, ord_pending[i].before_elem);
        end
        grant_taken[ord_pending[i].id] = cycle;
        ord_pending.delete(i);
        ord_granted++;
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors of resets, readies and axil_phase
  // ---------------------------------------------------------------------------
  function automatic void monitors();
    if (!started) return;

    // every ready of the core domain is low while its registered reset is
    if (!rst_n_q && cycle > 3) begin
      if (desc_ready)        fail("desc_ready high during the core reset");
      if (ord_req_ready)     fail("ord_req_ready high during the core reset");
      if (fab0_rd_rsp_ready) fail("fab0_rd_rsp_ready high during the core reset");
      if (fab1_rd_rsp_ready) fail("fab1_rd_rsp_ready high during the core reset");
    end

    // AXI4-Lite readies from the first clk_axil edge that samples the reset
    if (axil_rst_seen && cycle > 3) begin
      if (axil_awready) fail("axil_awready high during the AXI4-Lite reset");
      if (axil_wready)  fail("axil_wready high during the AXI4-Lite reset");
      if (axil_arready) fail("axil_arready high during the AXI4-Lite reset");
    end

    // ENABLE returned to 0 by the AXI4-Lite reset holds desc_ready low
    if (ready_low_from >= 0 && cycle >= ready_low_from && desc_ready)
      fail("desc_ready high after the AXI4-Lite reset cleared ENABLE");

    // clk_axil runs unless both resets are asserted
    if (both_low_at >= 0 && cycle > both_low_at + 4 && cycle > 4) begin
      if (axil_phase == phase_last) fail("axil_phase did not toggle, so clk_axil has stopped");
    end
    phase_last = axil_phase;

    // throughput window
    if (measuring) begin
      longint rd_now;
      rd_now = u_fabric.rd_lines[0] + u_fabric.rd_lines[1];
      if (window_start < 0 && rd_now * 20 >= measure_total) begin
        window_start = cycle;
        rd_at_start  = rd_now;
        wr_at_start  = u_fabric.wr_lines[0] + u_fabric.wr_lines[1];
      end
      if (window_end < 0 && rd_now * 10 >= measure_total * 9) begin
        window_end = cycle;
        rd_at_end  = rd_now;
        wr_at_end  = u_fabric.wr_lines[0] + u_fabric.wr_lines[1];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drive after sampling
  // ---------------------------------------------------------------------------
  // inputs for the rising edge that ends this cycle; transfers then change
  // the state, which reaches the pins at the next falling edge
  function automatic void drive_streams();
    if (!desc_valid_q && desc_queue.size() != 0 && !chance(desc_gap_pct)) begin
      desc_data_q  = desc_queue.pop_front();
      desc_valid_q = 1'b1;
    end
    desc_valid_pin = desc_valid_q;
    desc_data_pin  = desc_data_q;
    cpl_ready_q = powered && chance(cpl_ready_pct);
    if (!ord_valid_q && ord_queue.size() != 0 && !chance(ord_gap_pct)) begin
      ord_cur     = ord_queue.pop_front();
      ord_valid_q = 1'b1;
    end
    ord_valid_pin = ord_valid_q;
    ord_addr_pin  = ord_cur.addr;
    ord_host_pin  = ord_cur.host;
    gnt_ready_q = powered && !gnt_hold_low && chance(gnt_ready_pct);
  endfunction

  function automatic void apply_resets(bit want_rst_n, bit want_axil_rst_n);
    if (rst_n_q && !want_rst_n) begin
      epoch_at = cycle + 1;
      reset_began = cycle;
      u_fabric.quiet_from  = cycle + 2;
      u_fabric.quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      u_fabric.cut_from    = cycle + 2;
      grant_from           = 64'h7FFF_FFFF_FFFF_FFFF;
      ord_voided += ord_pending.size();
      ord_pending.delete();
      flush_at = cycle + 1;
    end
    if (!rst_n_q && want_rst_n) begin
      reset_end_at = cycle;
      u_fabric.quiet_until = cycle + 1 + DRAIN_CYCLES;
      grant_from           = cycle + 1 + DRAIN_CYCLES;
    end
    if (!want_rst_n && !want_axil_rst_n) both_low_at = cycle;
    rst_n_q      = want_rst_n;
    axil_rst_n_q = want_axil_rst_n;
  endfunction

  // ---------------------------------------------------------------------------
  // Central step at every falling edge
  // ---------------------------------------------------------------------------
  bit want_rst_n;
  bit want_axil_rst_n;

  always @(negedge clk) begin
    bit [LINE_W-1:0] line;
    bit [63:0]       strb;
    bit              poison;
    bit              edge_next;

    // AXI4-Lite reset as the next clk_axil edge will see it
    edge_next = axil_phase;

    if (started) begin
      monitors();
      drive_streams();
      sample_streams();
      u_fabric.drive();
      u_fabric.sample();

      // a transfer in the cycle after the reset is sampled still counts as delivered
      if (epoch_at >= 0 && cycle >= epoch_at) begin
        u_fabric.new_epoch();
        epoch_at = -1;
      end
      if (flush_at >= 0 && cycle >= flush_at) begin
        u_sb.core_reset();
        flush_at = -1;
      end
      while (u_fabric.next_write(line, strb, poison)) u_sb.write_seen(line, strb, poison);
    end
    u_axil.step();

    apply_resets(want_rst_n, want_axil_rst_n);
    // With both resets low clk_axil stops, so no edge samples the reset then
    // and the AXI4-Lite readies keep whatever state they started with.
    if (edge_next && (rst_n_q || axil_rst_n_q)) axil_rst_seen = !axil_rst_n_q;

    if (started && total_errors() > 0 && !finishing) begin
      finishing = 1'b1;
    end
    if (cycle > budget && !finishing) begin
      fail($sformatf("watchdog: run %s passed its budget of %0d cycles", test_name, budget));
      finishing = 1'b1;
    end
  end

  assign rst_n         = rst_n_q;
  assign axil_rst_n    = axil_rst_n_q;
  assign scan_en       = 1'b0;
  assign scan_in       = '0;
  assign desc_valid    = desc_valid_pin;
  assign desc_data     = desc_data_pin;
  assign cpl_ready     = cpl_ready_q;
  assign ord_req_valid = ord_valid_pin;
  assign ord_req_addr  = ord_addr_pin;
  assign ord_req_host  = ord_host_pin;
  assign ord_gnt_ready = gnt_ready_q;

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic axil_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata,
                             output bit [1:0] resp, input int limit = 400, input bit [3:0] strobe = 4'hF);
    longint deadline;
    u_axil.start(write, addr, data, strobe);
    deadline = cycle + limit;
    while (!u_axil.done) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("AXI4-Lite %s of 0x%03h got no response in %0d cycles", write ? "write" : "read", addr, limit));
        u_axil.abort();
        rdata = '0;
        resp  = 2'b11;
        return;
      end
    end
    rdata = u_axil.read_data;
    resp  = u_axil.response;
    u_axil.done = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = OKAY, bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit [1:0]  resp;
    axil_access(1'b1, addr, data, unused, resp, 400, strobe);
    if (resp != expect_resp) fail($sformatf("write of 0x%03h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = OKAY);
    bit [1:0] resp;
    axil_access(1'b0, addr, '0, data, resp);
    if (resp != expect_resp) fail($sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, expect_resp));
    if (addr == REG_STATUS && resp == OKAY) status_seen(data);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // IDLE at 1 while disabled means nothing accepted is still open
  function automatic void status_seen(bit [31:0] data);
    if (!data[0] || enable_state) return;
    if (u_axil.handshake_cycle > reset_began + 4 && u_axil.handshake_cycle < grant_from)
      fail("STATUS.IDLE reads 1 during a core reset or its drain window");
    if (u_sb.outstanding() != 0)
      fail($sformatf("STATUS.IDLE reads 1 with %0d accepted descriptors not completed", u_sb.outstanding()));
    if (u_fabric.reads_outstanding() != 0 || u_fabric.writes_outstanding() != 0)
      fail("STATUS.IDLE reads 1 with fabric reads or writes outstanding");
  endfunction

  task automatic set_enable(bit value);
    if (value) begin
      enable_low_from = -1;
      ready_low_from  = -1;
    end
    reg_write(REG_ENABLE, {31'b0, value});
    enable_state = value;
    if (!value) enable_low_from = cycle + 1;
    else begin
      enable_low_from = -1;
      ready_low_from  = -1;
    end
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    bit [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    do begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value) return;
    end while (cycle < deadline);
    fail($sformatf("%s: STATUS bit %0d did not reach %0d within %0d cycles", what, bit_index, value, limit));
  endtask

  task automatic write_entry(int index, longint base, longint limit_line, int owner, bit perm_read, bit perm_write);
    bit [127:0] entry;
    longint     sent;
    bit [31:0]  data;
    entry = '0;
    entry[39:0]  = base[39:0];
    entry[79:40] = limit_line[39:0];
    entry[87:80] = owner[7:0];
    entry[88]    = perm_read;
    entry[89]    = perm_write;
    reg_write(REG_SEG_INDEX, index);
    reg_write(REG_SEG_DATA0, entry[31:0]);
    reg_write(REG_SEG_DATA1, entry[63:32]);
    reg_write(REG_SEG_DATA2, entry[95:64]);
    reg_write(REG_SEG_DATA3, entry[127:96]);
    reg_write(REG_SEG_CMD, 32'd1);
    sent = cycle;
    do begin
      reg_read(REG_STATUS, data);
      if (data[2] && u_axil.handshake_cycle > sent + 16)
        fail("TABLE_BUSY still 1 more than 16 cycles after a table write");
    end while (data[2] && cycle < sent + 400);
    u_sb.set_entry(index, entry);
  endtask

  task automatic read_entry(int index, output bit [127:0] entry);
    bit [31:0] data;
    longint    sent;
    reg_write(REG_SEG_INDEX, index);
    reg_write(REG_SEG_CMD, 32'd2);
    sent = cycle;
    do begin
      reg_read(REG_STATUS, data);
    end while (data[2] && cycle < sent + 400);
    reg_read(REG_SEG_DATA0, data);
    entry[31:0] = data;
    reg_read(REG_SEG_DATA1, data);
    entry[63:32] = data;
    reg_read(REG_SEG_DATA2, data);
    entry[95:64] = data;
    reg_read(REG_SEG_DATA3, data);
    entry[127:96] = data;
  endtask

  // ---------------------------------------------------------------------------
  // Address plan: host h owns segment h, lines [h << 32, (h << 32) + 2^32 - 1]
  // ---------------------------------------------------------------------------
  localparam int SEG_RO_HOST1    = 8;
  localparam int SEG_WO_HOST1    = 9;
  localparam int SEG_HOST2_ONLY  = 10;
  localparam int SEG_ALL_HOST1   = 11;
  localparam int SEG_TINY_HOST1  = 12;
  localparam int SEG_REVOKE      = 13;
  localparam int SEG_PAGE_BASE   = 20;

  longint src_next [8];
  longint dst_next [8];

  function automatic longint host_base(int host);
    return longint'(host) << 32;
  endfunction

  function automatic longint alloc_src(int host, int lines);
    longint line;
    line = src_next[host];
    src_next[host] += lines + 3;
    return line;
  endfunction

  function automatic longint alloc_dst(int host, int lines);
    longint line;
    line = dst_next[host];
    dst_next[host] += lines + 3;
    return line;
  endfunction

  task automatic setup_table();
    for (int h = 1; h <= 4; h++) write_entry(h, host_base(h), host_base(h) + 64'hFFFF_FFFF, h, 1'b1, 1'b1);
    write_entry(SEG_RO_HOST1,   longint'(8) << 32,  (longint'(8) << 32) + 64'hF_FFFF,  1, 1'b1, 1'b0);
    write_entry(SEG_WO_HOST1,   longint'(9) << 32,  (longint'(9) << 32) + 64'hF_FFFF,  1, 1'b0, 1'b1);
    write_entry(SEG_HOST2_ONLY, longint'(10) << 32, (longint'(10) << 32) + 64'hF_FFFF, 2, 1'b1, 1'b1);
    write_entry(SEG_ALL_HOST1,  0,                  64'hFF_FFFF_FFFF,                  1, 1'b1, 1'b1);
    write_entry(SEG_TINY_HOST1, longint'(12) << 32, (longint'(12) << 32) + 63,         1, 1'b1, 1'b1);
    write_entry(SEG_REVOKE,     longint'(13) << 32, (longint'(13) << 32) + 64'hF_FFFF, 1, 1'b1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------
  function automatic bit [117:0] element(int src_seg, int dst_seg, longint src_line, longint dst_byte, int length);
    elem_t e;
    e.src_seg  = src_seg[7:0];
    e.dst_seg  = dst_seg[7:0];
    e.src_line = src_line[39:0];
    e.dst_byte = dst_byte[45:0];
    e.len_m1   = 16'(length - 1);
    return e;
  endfunction

  // same-host copy of fresh lines
  function automatic bit [117:0] fresh(int host, int length, int offset = 0);
    int lines;
    lines = (length + 63) / 64;
    return element(host, host, alloc_src(host, lines), alloc_dst(host, lines + 1) * 64 + offset, length);
  endfunction

  // returns the index of element 0 in acceptance order
  function automatic int send(int host, bit chain, bit [117:0] e0, bit has_e1 = 1'b0, bit [117:0] e1 = '0);
    desc_t d;
    int    first;
    d.host        = host[7:0];
    d.tag         = tag_next[host][7:0];
    d.chain       = chain;
    d.elem1_valid = has_e1;
    d.reserved    = '0;
    d.elem0       = e0;
    d.elem1       = has_e1 ? e1 : '0;
    tag_next[host]++;
    desc_queue.push_back(d);
    first = elems_sent;
    elems_sent += has_e1 ? 2 : 1;
    desc_sent++;
    return first;
  endfunction

  function automatic longint src_of(bit [117:0] e);
    elem_t x;
    x = elem_t'(e);
    return longint'(x.src_line);
  endfunction

  function automatic longint dst_line_of(bit [117:0] e);
    elem_t x;
    x = elem_t'(e);
    return longint'(x.dst_byte >> 6);
  endfunction

  function automatic void mark_poison(longint line);
    u_fabric.poison_line[line[39:0]] = 1'b1;
    u_sb.poison_line[line[39:0]]     = 1'b1;
  endfunction

  function automatic void mark_err(longint line);
    u_fabric.err_line[line[39:0]] = 1'b1;
    u_sb.err_line[line[39:0]]     = 1'b1;
  endfunction

  function automatic void hold_acks(longint first, int count);
    for (int i = 0; i < count; i++) u_fabric.hold_ack[40'(first + i)] = 1'b1;
  endfunction

  function automatic void release_acks(longint first, int count);
    for (int i = 0; i < count; i++) u_fabric.hold_ack.delete(40'(first + i));
  endfunction

  function automatic void hold_rsps(longint first, int count);
    for (int i = 0; i < count; i++) u_fabric.hold_rsp[40'(first + i)] = 1'b1;
  endfunction

  function automatic void release_rsps(longint first, int count);
    for (int i = 0; i < count; i++) u_fabric.hold_rsp.delete(40'(first + i));
  endfunction

  function automatic bit was_read(longint line);
    return u_fabric.first_rd.exists(line[39:0]);
  endfunction

  function automatic int reads_of(longint line);
    if (!u_fabric.rd_count.exists(line[39:0])) return 0;
    return u_fabric.rd_count[line[39:0]];
  endfunction

  function automatic bit was_written(longint line);
    return u_fabric.first_wr.exists(line[39:0]);
  endfunction

  task automatic wait_read(longint line, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!was_read(line) && cycle < deadline) @(negedge clk);
    if (!was_read(line)) fail($sformatf("%s: line %h was not read within %0d cycles", what, line, limit));
  endtask

  task automatic wait_written(longint line, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!was_written(line) && cycle < deadline) @(negedge clk);
    if (!was_written(line)) fail($sformatf("%s: line %h was not written within %0d cycles", what, line, limit));
  endtask

  task automatic expect_not_read(longint line, string what);
    if (was_read(line)) fail($sformatf("%s: line %h was read at cycle %0d", what, line, u_fabric.first_rd[line[39:0]]));
  endtask

  // ---------------------------------------------------------------------------
  // Ordering requests
  // ---------------------------------------------------------------------------
  function automatic int request(longint line, int host, bit has_data = 1'b0, bit [511:0] data = '0,
                                 int before_elem = -1);
    ord_t r;
    r.addr        = line[39:0];
    r.host        = host[7:0];
    r.accepted    = -1;
    r.offered     = -1;
    r.free_path   = 1'b0;
    r.reported    = 1'b0;
    r.has_data    = has_data;
    r.data        = data;
    r.before_elem = before_elem;
    r.id          = ord_ids;
    ord_ids++;
    ord_queue.push_back(r);
    return r.id;
  endfunction

  function automatic bit granted(int id);
    return grant_taken.exists(id);
  endfunction

  function automatic bit [511:0] host_data(int salt);
    bit [511:0] out;
    for (int w = 0; w < 16; w++) out[w*32 +: 32] = 32'hC0DE_0000 ^ (salt * 16 + w) * 32'h0101_0101;
    return out;
  endfunction

  task automatic wait_granted(int id, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!granted(id) && cycle < deadline) @(negedge clk);
    if (!granted(id)) fail($sformatf("%s: no grant within %0d cycles", what, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Waiting for the engine, and the memory check
  // ---------------------------------------------------------------------------
  function automatic bit quiet();
    return desc_queue.size() == 0 && !desc_valid_q && u_sb.outstanding() == 0
           && ord_queue.size() == 0 && !ord_valid_q && ord_pending.size() == 0
           && u_fabric.reads_outstanding() == 0 && u_fabric.writes_outstanding() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!quiet() && cycle < deadline && !finishing) @(negedge clk);
    if (finishing) forever @(negedge clk);
    if (!quiet())
      fail($sformatf("%s: still busy after %0d cycles (%0d descriptors open, %0d queued, %0d requests open, %0d reads and %0d writes on the fabric)",
                     what, limit, u_sb.outstanding(), desc_queue.size(), ord_pending.size(),
                     u_fabric.reads_outstanding(), u_fabric.writes_outstanding()));
  endtask

  task automatic wait_accepted(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while ((desc_queue.size() != 0 || desc_valid_q) && cycle < deadline) @(negedge clk);
    if (desc_queue.size() != 0 || desc_valid_q) fail($sformatf("%s: descriptors not accepted within %0d cycles", what, limit));
  endtask

  task automatic check_memory(string what);
    bit [LINE_W-1:0] line;
    int              bad;
    bad = 0;
    u_sb.replay();
    if (u_fabric.mem_first(line)) begin
      do begin
        if (!u_sb.line_matches(line, u_fabric.mem_line(line))) begin
          bad++;
          if (bad <= 4) fail($sformatf("%s: line %h holds %h, expected %h", what, line,
                                       u_fabric.mem_line(line), u_sb.val_of(line)));
        end
      end while (u_fabric.mem_next(line));
    end
    if (u_sb.exp_first(line)) begin
      do begin
        if (!u_sb.line_matches(line, u_fabric.mem_line(line))) begin
          bad++;
          if (bad <= 4) fail($sformatf("%s: line %h holds %h, expected %h", what, line,
                                       u_fabric.mem_line(line), u_sb.val_of(line)));
        end
      end while (u_sb.exp_next(line));
    end
    if (bad > 4) fail($sformatf("%s: %0d lines differ from the expected image", what, bad));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Answers are paused around a core reset so that every late one arrives
  // after the lanes have left reset, where the count in DROP_COUNT is exact.
  task automatic core_reset(int length, bit pause = 1'b1);
    if (pause) begin
      u_fabric.pause_rsp = 1'b1;
      u_fabric.pause_ack = 1'b1;
      while (u_fabric.rsp_busy[0] || u_fabric.rsp_busy[1]) @(negedge clk);
      @(negedge clk);
    end
    want_rst_n = 1'b0;
    wait_cycles(length);
    want_rst_n = 1'b1;
    @(negedge clk);
    fork
      begin
        wait_cycles(10);
        u_fabric.pause_rsp = 1'b0;
        u_fabric.pause_ack = 1'b0;
      end
    join_none
  endtask

  task automatic forget_after_drain();
    while (cycle < reset_end_at + 1 + DRAIN_CYCLES + 300) @(negedge clk);
    u_sb.forget_zombies();
  endtask

  task automatic power_up();
    want_rst_n      = 1'b0;
    want_axil_rst_n = 1'b0;
    wait_cycles(2);
    started = 1'b1;
    wait_cycles(14);
    want_rst_n = 1'b1;
    wait_cycles(2);
    powered = 1'b1;
    wait_cycles(8);
    want_axil_rst_n = 1'b1;
    wait_cycles(2);
    u_fabric.checking   = 1'b1;
    u_fabric.enabled    = 1'b1;
    u_fabric.quiet_from = cycle;
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint total_lines;
    int     rd_rate;
    int     wr_rate;
    int     host;

    // the round trip at the pins stays within 48 to 56 cycles
    u_fabric.rd_latency  = 47;
    u_fabric.rd_jitter   = 8;
    u_fabric.ack_latency = 47;
    u_fabric.ack_jitter  = 8;
    $display("fabric: read request to last response beat 48 to 56 cycles, first write beat to acknowledgement 48 to 56 cycles, every ready high, responses in random order across tags and ports");
    set_enable(1'b1);

    total_lines = 0;
    host = 1;

    // single elements, aligned and unaligned destinations
    for (int i = 0; i < 8; i++) begin
      int len0;
      int len1;
      int off0;
      int off1;
      len0 = urange(4096, 65536);
      len1 = urange(4096, 65536);
      off0 = (i % 2 == 0) ? 0 : urange(1, 63);
      off1 = (i % 3 == 0) ? 0 : urange(1, 63);
      void'(send(host, 1'b0, fresh(host, len0, off0), 1'b1, fresh(host, len1, off1)));
      total_lines += (len0 + 63) / 64 + (len1 + 63) / 64;
      host = host % 4 + 1;
    end

    // gather lists of 4 KB pieces into one unaligned destination
    for (int list = 0; list < 3; list++) begin
      longint dst;
      int     off;
      off = urange(1, 63);
      dst = alloc_dst(host, 16 * 64 + 2) * 64 + off;
      for (int piece = 0; piece < 8; piece++) begin
        bit [117:0] e0;
        bit [117:0] e1;
        e0 = element(host, host, alloc_src(host, 64), dst + (2 * piece) * 4096, 4096);
        e1 = element(host, host, alloc_src(host, 64), dst + (2 * piece + 1) * 4096, 4096);
        void'(send(host, piece != 7, e0, 1'b1, e1));
        total_lines += 128;
      end
      host = host % 4 + 1;
    end

    measure_total = total_lines;
    window_start  = -1;
    window_end    = -1;
    measuring     = 1'b1;
    wait_idle(60000, "workload");
    measuring = 1'b0;
    check_memory("workload");

    if (window_start < 0 || window_end <= window_start) begin
      fail("workload: no steady-state window was measured");
      return;
    end
    rd_rate = int'(((rd_at_end - rd_at_start) * 1000) / (window_end - window_start));
    wr_rate = int'(((wr_at_end - wr_at_start) * 1000) / (window_end - window_start));
    $display("workload: %0d lines read in all, window of %0d cycles from cycle %0d", total_lines,
             window_end - window_start, window_start);
    $display("FIGURE rd_lines_per_kcycle %0d", rd_rate);
    $display("FIGURE wr_lines_per_kcycle %0d", wr_rate);
    if (rd_rate < 980) fail($sformatf("workload reads %0d lines per 1,000 cycles, below 980", rd_rate));
    if (wr_rate < 980) fail($sformatf("workload writes %0d lines per 1,000 cycles, below 980", wr_rate));
  endtask

  // ---------------------------------------------------------------------------
  // Run: overlap
  // ---------------------------------------------------------------------------
  task automatic run_overlap();
    bit [117:0] a;
    bit [117:0] b;
    bit [117:0] c;
    longint     dz;
    bit [117:0] held [$];

    set_enable(1'b1);

    // later source meets earlier destination
    a = fresh(1, 512);
    hold_acks(dst_line_of(a), 9);
    void'(send(1, 1'b0, a));
    wait_written(dst_line_of(a) + 7, 400, "overlap read-after-write");
    b = element(1, 1, dst_line_of(a) + 2, alloc_dst(1, 5) * 64, 256);
    void'(send(1, 1'b0, b));
    wait_cycles(300);
    expect_not_read(src_of(b), "overlap read-after-write: later copy read before the earlier one ended");
    release_acks(dst_line_of(a), 9);
    wait_idle(2000, "overlap read-after-write");

    // later destination meets earlier source
    a = fresh(1, 512);
    hold_rsps(src_of(a) + 5, 1);
    void'(send(1, 1'b0, a));
    wait_read(src_of(a) + 7, 400, "overlap write-after-read");
    b = element(1, 1, alloc_src(1, 2), (src_of(a) + 3) * 64 + 5, 100);
    void'(send(1, 1'b0, b));
    wait_cycles(300);
    expect_not_read(src_of(b), "overlap write-after-read: later copy started before the earlier one ended");
    release_rsps(src_of(a) + 5, 1);
    wait_idle(2000, "overlap write-after-read");

    // destinations meet by byte
    a = fresh(1, 190, 10);
    hold_acks(dst_line_of(a), 4);
    void'(send(1, 1'b0, a));
    wait_written(dst_line_of(a) + 2, 400, "overlap write-after-write");
    b = element(1, 1, alloc_src(1, 3), dst_line_of(a) * 64 + 150, 150);
    void'(send(1, 1'b0, b));
    wait_cycles(300);
    expect_not_read(src_of(b), "overlap write-after-write: later copy started before the earlier one ended");
    release_acks(dst_line_of(a), 4);
    wait_idle(2000, "overlap write-after-write");

    // disjoint bytes of one line, which must not wait
    dz = alloc_dst(1, 3);
    a = element(1, 1, alloc_src(1, 1), dz * 64, 40);
    hold_acks(dz, 1);
    void'(send(1, 1'b0, a));
    wait_written(dz, 400, "overlap disjoint bytes");
    b = element(1, 1, alloc_src(1, 2), dz * 64 + 40, 88);
    void'(send(1, 1'b0, b));
    wait_read(src_of(b), 300, "overlap disjoint bytes: a copy to other bytes of a line waited (DR-03)");
    release_acks(dz, 1);
    wait_idle(2000, "overlap disjoint bytes");

    // two copies of one source, which must not wait
    a = fresh(1, 256);
    hold_acks(dst_line_of(a), 5);
    void'(send(1, 1'b0, a));
    wait_written(dst_line_of(a), 400, "overlap shared source");
    b = element(1, 1, src_of(a), alloc_dst(1, 5) * 64, 256);
    void'(send(1, 1'b0, b));
    begin
      longint deadline;
      deadline = cycle + 300;
      while (reads_of(src_of(a)) < 2 && cycle < deadline) @(negedge clk);
      if (reads_of(src_of(a)) < 2) fail("overlap shared source: a second reader of one line waited");
    end
    release_acks(dst_line_of(a), 5);
    wait_idle(2000, "overlap shared source");

    // both elements of one descriptor meet
    a = fresh(1, 128);
    b = element(1, 1, dst_line_of(a), alloc_dst(1, 3) * 64 + 7, 128);
    void'(send(1, 1'b0, a, 1'b1, b));
    wait_idle(2000, "overlap inside one descriptor");

    // back to back with one entry free (DR-16)
    held.delete();
    for (int i = 0; i < HAZ_ENTRIES - 1; i++) begin
      held.push_back(fresh(2, 64));
      hold_acks(dst_line_of(held[i]), 1);
    end
    for (int i = 0; i + 1 < HAZ_ENTRIES - 1; i += 2) void'(send(2, 1'b0, held[i], 1'b1, held[i + 1]));
    if ((HAZ_ENTRIES - 1) % 2 == 1) void'(send(2, 1'b0, held[HAZ_ENTRIES - 2]));
    wait_cycles(250);
    foreach (held[i]) if (!was_read(src_of(held[i]))) fail($sformatf("overlap one entry free: element %0d of %0d never started", i, HAZ_ENTRIES - 1));
    a = fresh(2, 64);
    b = fresh(2, 64);
    hold_acks(dst_line_of(a), 1);
    hold_acks(dst_line_of(b), 1);
    void'(send(2, 1'b0, a, 1'b1, b));
    wait_cycles(250);
    if (!was_read(src_of(a))) fail("overlap one entry free: the element for the last free entry did not start");
    expect_not_read(src_of(b), "overlap one entry free: an element started with no entry free (DR-16)");
    release_acks(dst_line_of(held[0]), 1);
    wait_read(src_of(b), 300, "overlap one entry free: element did not start after an entry freed");
    c = element(2, 2, dst_line_of(a), alloc_dst(2, 2) * 64, 64);
    void'(send(2, 1'b0, c));
    wait_cycles(250);
    expect_not_read(dst_line_of(a), "overlap one entry free: a copy ran over a held write, so its entry was lost");
    foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
    release_acks(dst_line_of(a), 1);
    wait_cycles(150);
    c = element(2, 2, dst_line_of(b), alloc_dst(2, 2) * 64, 64);
    void'(send(2, 1'b0, c));
    wait_cycles(250);
    expect_not_read(dst_line_of(b), "overlap one entry free: a copy ran over a held write, so its entry was lost");
    release_acks(dst_line_of(b), 1);
    wait_idle(3000, "overlap one entry free");

    // a lower entry frees just before back-to-back grants (R2-01)
    for (int variant = 0; variant < 2; variant++) begin
      bit [117:0] blocker;
      held.delete();
      if (variant == 0) begin
        blocker = fresh(3, 64);
        hold_acks(dst_line_of(blocker), 1);
        void'(send(3, 1'b0, blocker));
      end else begin
        for (int i = 0; i < HAZ_ENTRIES; i++) begin
          held.push_back(fresh(3, 64));
          hold_acks(dst_line_of(held[i]), 1);
        end
        for (int i = 0; i + 1 < HAZ_ENTRIES; i += 2) void'(send(3, 1'b0, held[i], 1'b1, held[i + 1]));
        if (HAZ_ENTRIES % 2 == 1) void'(send(3, 1'b0, held[HAZ_ENTRIES - 1]));
        wait_cycles(250);
        for (int i = 1; i < 8 && i < HAZ_ENTRIES; i += 2) release_acks(dst_line_of(held[i]), 1);
        blocker = held[0];
      end
      wait_written(dst_line_of(blocker), 400, "overlap entry reuse");
      wait_cycles(100);
      a = element(3, 3, dst_line_of(blocker), alloc_dst(3, 2) * 64, 64);
      b = fresh(3, 64);
      hold_acks(dst_line_of(a), 1);
      hold_acks(dst_line_of(b), 1);
      void'(send(3, 1'b0, a, 1'b1, b));
      wait_cycles(150);
      expect_not_read(dst_line_of(blocker), "overlap entry reuse: element read a line with a write still held");
      release_acks(dst_line_of(blocker), 1);
      wait_read(src_of(b), 300, "overlap entry reuse: back-to-back elements did not start");
      c = element(3, 3, dst_line_of(a), alloc_dst(3, 2) * 64, 64);
      void'(send(3, 1'b0, c));
      wait_cycles(200);
      expect_not_read(dst_line_of(a), "overlap entry reuse: first of two back-to-back elements lost its entry (R2-01)");
      release_acks(dst_line_of(a), 1);
      wait_cycles(150);
      c = element(3, 3, dst_line_of(b), alloc_dst(3, 2) * 64, 64);
      void'(send(3, 1'b0, c));
      wait_cycles(200);
      expect_not_read(dst_line_of(b), "overlap entry reuse: second of two back-to-back elements lost its entry (R2-01)");
      release_acks(dst_line_of(b), 1);
      foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
      wait_idle(3000, "overlap entry reuse");
    end

    // a later reader of an open copy's destination waits, whatever the copy's entry
    for (int entry = 0; entry < HAZ_ENTRIES - 1; entry++) begin
      held.delete();
      for (int i = 0; i < entry; i++) begin
        held.push_back(fresh(3, 64));
        hold_acks(dst_line_of(held[i]), 1);
        void'(send(3, 1'b0, held[i]));
      end
      a = fresh(1, 256);
      hold_acks(dst_line_of(a) + 3, 1);
      void'(send(1, 1'b0, a));
      wait_written(dst_line_of(a) + 3, 400, "overlap in every entry");
      b = element(1, 1, dst_line_of(a) + 1, alloc_dst(1, 3) * 64, 128);
      void'(send(1, 1'b0, b));
      wait_cycles(200);
      expect_not_read(src_of(b), $sformatf("overlap in every entry, entry %0d: later copy read before the earlier one ended", entry));
      release_acks(dst_line_of(a) + 3, 1);
      foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
      wait_idle(3000, "overlap in every entry");
    end

    // chains of overlapping copies with random timing
    u_fabric.rd_jitter = 40;
    for (int i = 0; i < 24; i++) begin
      longint base;
      base = alloc_src(4, 0);
      a = element(4, 4, base, (base + 40) * 64 + urange(0, 63), urange(64, 2048));
      b = element(4, 4, base + urange(0, 60), (base + 100) * 64 + urange(0, 63), urange(64, 2048));
      void'(send(4, 1'b0, a, 1'b1, b));
      void'(alloc_src(4, 120));
    end
    wait_idle(20000, "overlap random");
    check_memory("overlap");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ordering
  // ---------------------------------------------------------------------------
  task automatic run_ordering();
    bit [117:0] a;
    bit [117:0] b;
    bit [117:0] p [$];
    bit [117:0] q [$];
    int         id;
    int         id2;
    int         id3;
    longint     line;

    set_enable(1'b1);
    gnt_ready_pct = 100;

    // latency on an idle engine (DR-14)
    for (int i = 0; i < 16; i++) begin
      id = request(host_base(2) + 64'h7000_0000 + i * 17, 2);
      wait_granted(id, 40, "ordering latency on an idle engine");
      wait_cycles(urange(0, 5));
    end

    // latency beside unrelated copies
    for (int i = 0; i < 6; i++) void'(send(3, 1'b0, fresh(3, 4096), 1'b1, fresh(3, 4096)));
    wait_cycles(100);
    for (int i = 0; i < 16; i++) begin
      id = request(host_base(2) + 64'h7100_0000 + i * 5, 2);
      wait_granted(id, 40, "ordering latency beside copies");
      wait_cycles(urange(0, 9));
    end
    wait_idle(8000, "ordering latency");

    // latency beside requests held by a copy
    run_latency_beside_held();

    // held on a source line not yet read
    a = fresh(1, 64 * 64);
    hold_rsps(src_of(a) + 40, 1);
    void'(send(1, 1'b0, a));
    wait_read(src_of(a) + 40, 400, "ordering source hold");
    id = request(src_of(a) + 40, 3, 1'b1, host_data(1));
    wait_cycles(200);
    if (granted(id)) fail("ordering source hold: host write granted before the copy read its line");
    release_rsps(src_of(a) + 40, 1);
    wait_granted(id, 400, "ordering source hold");
    wait_idle(3000, "ordering source hold");

    // held on a destination line not yet acknowledged
    a = fresh(1, 16 * 64);
    hold_acks(dst_line_of(a) + 5, 1);
    void'(send(1, 1'b0, a));
    wait_written(dst_line_of(a) + 5, 400, "ordering destination hold");
    id = request(dst_line_of(a) + 5, 3, 1'b1, host_data(2));
    wait_cycles(200);
    if (granted(id)) fail("ordering destination hold: host write granted before the copy's write was acknowledged");
    release_acks(dst_line_of(a) + 5, 1);
    wait_granted(id, 400, "ordering destination hold");
    wait_idle(3000, "ordering destination hold");

    // overtaking, but not to the same line
    a = fresh(1, 32 * 64);
    hold_rsps(src_of(a) + 20, 1);
    void'(send(1, 1'b0, a));
    wait_read(src_of(a) + 20, 400, "ordering overtaking");
    id  = request(src_of(a) + 20, 1);
    id2 = request(host_base(2) + 64'h7200_0000, 2);
    id3 = request(src_of(a) + 20, 2);
    wait_granted(id2, 60, "ordering overtaking: a free line waited behind a held one");
    wait_cycles(150);
    if (granted(id) || granted(id3)) fail("ordering overtaking: held line granted early");
    release_rsps(src_of(a) + 20, 1);
    wait_granted(id3, 400, "ordering overtaking");
    if (granted(id) && granted(id3) && grant_taken[id3] < grant_taken[id])
      fail("ordering overtaking: the later request to one line was granted first");
    wait_idle(3000, "ordering overtaking");

    // four held requests and more behind them
    a = fresh(1, 64 * 64);
    hold_rsps(src_of(a) + 50, 4);
    void'(send(1, 1'b0, a));
    wait_read(src_of(a) + 53, 400, "ordering capacity");
    for (int i = 0; i < 4; i++) void'(request(src_of(a) + 50 + i, 4));
    for (int i = 0; i < 3; i++) void'(request(host_base(2) + 64'h7300_0000 + i, 4));
    wait_cycles(200);
    release_rsps(src_of(a) + 50, 4);
    wait_idle(3000, "ordering capacity");

    // two elements queued on one lane, host write to the second's source (DR-01)
    p.delete();
    q.delete();
    for (int i = 0; i < LANES; i++) p.push_back(fresh(1, 64 * 64));
    for (int i = 0; i < LANES; i++) q.push_back(fresh(1, 16 * 64));
    for (int i = 0; i < LANES; i++) void'(send(1, 1'b0, p[i]));
    void'(send(1, 1'b0, q[0]));
    for (int i = 1; i < LANES; i++) void'(send(1, 1'b0, q[i]));
    // queued elements with no conflict pass the check within a few cycles
    wait_cycles(60);
    if (was_read(src_of(q[0]))) fail("ordering DR-01: set-up failed, the queued element has already started");
    id = request(src_of(q[0]) + 4, 3, 1'b1, host_data(3));
    wait_granted(id, 3000, "ordering DR-01");
    if (granted(id)) begin
      line = src_of(q[0]) + 4;
      if (!u_fabric.last_rsp.exists(line[39:0]) || u_fabric.last_rsp[line[39:0]] > grant_taken[id])
        fail("ordering DR-01: host write granted before the queued copy read its line");
    end
    wait_idle(6000, "ordering DR-01");

    // acknowledgements and responses out of order across the ports (R2-02)
    begin
      longint d0;
      longint s0;
      d0 = alloc_dst(1, 6);
      d0 = d0 + (d0 % 2);
      s0 = alloc_src(1, 6);
      s0 = s0 + (s0 % 2);
      a = element(1, 1, s0, d0 * 64, 4 * 64);
      hold_acks(d0, 1);
      hold_acks(d0 + 3, 1);
      hold_rsps(s0, 1);
      void'(send(1, 1'b0, a));
      wait_read(s0 + 3, 400, "ordering out-of-order answers");
      id = request(s0, 3, 1'b1, host_data(4));
      wait_cycles(150);
      if (granted(id)) fail("ordering out-of-order answers: source line granted while its response is held (R2-02)");
      release_rsps(s0, 1);
      wait_written(d0 + 3, 400, "ordering out-of-order answers");
      wait_cycles(100);
      id2 = request(d0, 3, 1'b1, host_data(5));
      wait_cycles(150);
      if (granted(id2)) fail("ordering out-of-order answers: destination line granted before its acknowledgement (R2-02)");
      release_acks(d0, 1);
      release_acks(d0 + 3, 1);
      wait_granted(id2, 400, "ordering out-of-order answers");
      wait_idle(3000, "ordering out-of-order answers");
    end

    // a request and an element checked in the same cycle (R2-04)
    for (int offset = -3; offset <= 10; offset++) begin
      longint s;
      longint target;
      int     b_index;
      bit     b_started;
      bit     b_before;
      longint deadline;
      s = alloc_src(1, 72);
      target = s + 60;
      a = element(1, 1, s, alloc_dst(1, 65) * 64, 64 * 64);
      b = element(1, 1, s + 40, alloc_dst(1, 33) * 64, 32 * 64);
      hold_rsps(target, 1);
      void'(send(1, 1'b0, a));
      wait_read(s + 63, 400, "ordering same cycle");
      wait_cycles(80);

      // a hold on line s + 50 keeps a started element short of the line
      hold_rsps(s + 50, 1);
      if (offset < 0) begin
        b_index = elems_sent;
        id = request(target, 3, 1'b1, host_data(10 + offset), b_index);
        wait_cycles(-offset);
        void'(send(1, 1'b0, b));
      end else begin
        b_index = send(1, 1'b0, b);
        wait_cycles(offset);
        id = request(target, 3, 1'b1, host_data(10 + offset), b_index);
      end
      wait_cycles(150);
      if (granted(id)) fail($sformatf("ordering same cycle, offset %0d: grant while the line is held", offset));
      release_rsps(target, 1);
      deadline = cycle + 200;
      while (!granted(id) && cycle < deadline) @(negedge clk);
      b_started = reads_of(s + 40) > 1;
      b_before  = reads_of(target) > 1;
      if (granted(id) && b_started && !b_before)
        fail($sformatf("ordering same cycle, offset %0d: granted while an element that started before the grant had not read the line (R2-04)", offset));
      release_rsps(s + 50, 1);
      wait_granted(id, 400, "ordering same cycle");
      wait_idle(3000, "ordering same cycle");

      // an element that passed its check first read the old line
      if (b_before) u_sb.move_host_write(target[39:0], b_index + 1);
    end

    // a replicated page and a host write inside it (DR-02)
    run_replication();

    // counterexample scenarios of the ordering models
    run_model_cases();

    // requests held at a full grant output, and requests to one line in any held place
    run_held_covers();
    run_same_line_pairs();

    // progress pointers of every entry, with copies running on the other lanes
    run_pointer_rounds();

    // a request that waits while control's places are full, and later copies of its line
    run_later_copies();

    check_memory("ordering");
    $display("ordering: %0d grants without contention, the longest %0d cycles after the request", ord_latency_checked,
             ord_latency_max);
  endtask

  // Three requests to lines that no copy covers are accepted in consecutive
  // cycles while a copy holds up to three others. Each of the three must be
  // offered in cycle t + 5.
  task automatic run_latency_beside_held();
    for (int held = 3; held >= 0; held--) begin
      bit [117:0] a;
      int         ids [3];
      int         waiting [$];
      longint     first;
      string      what;

      what = $sformatf("ordering latency beside %0d held requests", held);
      a = fresh(1, 256 * 64);
      void'(send(1, 1'b0, a));
      wait_read(src_of(a), 400, what);
      for (int k = 0; k < held; k++) waiting.push_back(request(dst_line_of(a) + 200 + 4 * k, 2));
      wait_requests_accepted(what);
      wait_cycles(10);

      for (int j = 0; j < 3; j++) ids[j] = request(host_base(2) + 64'h7800_0000 + 8 * held + j, 2);
      for (int j = 0; j < 3; j++) wait_granted(ids[j], 60, what);
      first = ord_accept_of(ids[0]);
      for (int j = 0; j < 3; j++) begin
        if (ord_accept_of(ids[j]) != first + j)
          fail($sformatf("%s: set-up failed, request %0d accepted in cycle %0d, not %0d", what, j, ord_accept_of(ids[j]), first + j));
        else if (granted(ids[j]) && grant_offered[ids[j]] != first + j + 5)
          fail($sformatf("%s: request %0d for a free line offered %0d cycles after its acceptance, not 5", what, j,
                         grant_offered[ids[j]] - first - j));
      end
      foreach (waiting[k]) if (granted(waiting[k])) fail($sformatf("%s: set-up failed, a held request was granted early", what));
      wait_idle(3000, what);
    end
  endtask

  // One 16 KB page copied to every host while host 1 writes line 200 of it.
  // Copies that started before the request read the old line, the rest wait.
  task automatic run_replication();
    longint page;
    int     first_copy;
    int     copies;
    int     id;
    longint dsts [$];
    longint accepted_at;
    longint bound;
    bit     seen_new;
    bit [511:0] old_line;

    page = alloc_src(1, 256);
    for (int h = 1; h <= 4; h++) write_entry(SEG_PAGE_BASE + h, page, page + 255, h, 1'b1, 1'b0);
    old_line = u_fabric.mem_line(page + 200);
    first_copy = elems_sent;
    copies = 0;
    for (int i = 0; i < 16; i++) begin
      int host0;
      int host1;
      longint d0;
      longint d1;
      host0 = i % 4 + 1;
      host1 = host0;
      d0 = alloc_dst(host0, 257);
      d1 = alloc_dst(host1, 257);
      dsts.push_back(d0);
      dsts.push_back(d1);
      void'(send(host0, 1'b0, element(SEG_PAGE_BASE + host0, host0, page, d0 * 64, 16384), 1'b1,
                 element(SEG_PAGE_BASE + host1, host1, page, d1 * 64, 16384)));
      copies += 2;
    end
    wait_cycles(1500);
    id = request(page + 200, 1, 1'b1, host_data(40), first_copy + copies);
    while (ord_valid_q || ord_queue.size() != 0) @(negedge clk);
    accepted_at = cycle;
    bound = longint'(HAZ_ENTRIES) * 256 * 5 / 4 + 400;
    wait_granted(id, int'(bound), "ordering replication: hold not bounded (DR-02)");
    if (granted(id)) $display("ordering replication: host write held %0d cycles, bound %0d", grant_taken[id] - accepted_at, bound);
    wait_idle(20000, "ordering replication");

    // copies read old data up to some point in acceptance order, then new data
    seen_new = 1'b0;
    for (int k = 0; k < copies; k++) begin
      bit [511:0] got;
      got = u_fabric.mem_line(dsts[k] + 200);
      if (got == old_line) begin
        if (seen_new) fail($sformatf("ordering replication: copy %0d read the old line after an earlier copy read the new one", k));
      end else if (got == host_data(40)) begin
        if (u_fabric.first_wr.exists(40'(dsts[k])) && u_fabric.first_wr[40'(dsts[k])] < accepted_at)
          fail($sformatf("ordering replication: copy %0d started before the request but read the new line", k));
        if (!seen_new) begin
          seen_new = 1'b1;
          u_sb.move_host_write(40'(page + 200), first_copy + k);
        end
      end else begin
        fail($sformatf("ordering replication: copy %0d holds neither the old nor the new line", k));
      end
    end
  endtask

  // With ord_gnt_ready low, four grants fill the grant output (control's grant
  // and skid registers, the top's port register and its skid), and the
  // requests after them stay held although nothing covers their lines.
  task automatic fill_grant_output(longint base);
    gnt_hold_low = 1'b1;
    for (int k = 0; k < 4; k++) void'(request(base + k, 2));
    while (ord_valid_q || ord_queue.size() != 0) @(negedge clk);
    wait_cycles(20);
  endtask

  task automatic wait_requests_accepted(string what);
    longint deadline;
    deadline = cycle + 100;
    while ((ord_valid_q || ord_queue.size() != 0) && cycle < deadline) @(negedge clk);
    if (ord_valid_q || ord_queue.size() != 0) fail($sformatf("%s: set-up failed, requests not accepted", what));
    wait_cycles(10);
  endtask

  // An element that covers a held request's line must not start before its
  // grant. The lines lie in the upper half of one 64-line block, and each of
  // the four held places is tried with an element that reads the line and one
  // that writes it.
  task automatic run_held_covers();
    longint     block;
    longint     lines [4];
    int         ids [4];
    bit [117:0] late;

    block = (alloc_src(1, 192) + 63) / 64 * 64;
    for (int j = 0; j < 4; j++) lines[j] = block + 40 + 4 * j;

    // elements next to held lines of another block, reading and then writing, do not wait
    for (int writes = 0; writes < 2; writes++) begin
      bit [117:0] beside [$];
      longint     deadline;
      longint     near [4];
      near[0] = (alloc_src(1, 192) + 63) / 64 * 64 + 40;
      for (int k = 1; k < 4; k++) near[k] = near[0] + 4 * k;
      fill_grant_output(host_base(2) + 64'h7480_0000 + 8 * writes);
      for (int k = 0; k < 4; k++) ids[k] = request(near[k], 2);
      wait_requests_accepted("ordering held covers");
      beside.delete();
      for (int j = 0; j < 4; j++) begin
        if (writes == 0) begin
          beside.push_back(element(SEG_ALL_HOST1, 1, near[j] + 1, alloc_dst(1, 3) * 64, 2 * 64));
          beside.push_back(element(SEG_ALL_HOST1, 1, near[j] - 2, alloc_dst(1, 3) * 64, 2 * 64));
        end else begin
          beside.push_back(element(1, SEG_ALL_HOST1, alloc_src(1, 2), (near[j] + 1) * 64 + 8, 64 + 40));
          beside.push_back(element(1, SEG_ALL_HOST1, alloc_src(1, 2), (near[j] - 2) * 64 + 8, 64 + 40));
        end
      end
      foreach (beside[i]) void'(send(1, 1'b0, beside[i]));
      deadline = cycle + 600;
      foreach (beside[i]) begin
        while (!was_read(src_of(beside[i])) && cycle < deadline) @(negedge clk);
        if (!was_read(src_of(beside[i])))
          fail($sformatf("ordering held covers: an element next to held line %h, %s, waited for the request",
                         near[i / 2], writes ? "writing" : "reading"));
      end
      gnt_hold_low = 1'b0;
      wait_idle(3000, "ordering held covers");
    end

    for (int j = 0; j < 4; j++) begin
      for (int writes = 0; writes < 2; writes++) begin
        fill_grant_output(host_base(2) + 64'h7400_0000 + 8 * (2 * j + writes));
        for (int k = 0; k < 4; k++) ids[k] = request(lines[k], 2);
        wait_requests_accepted("ordering held covers");
        if (writes == 0) late = element(SEG_ALL_HOST1, 1, lines[j] - 1, alloc_dst(1, 4) * 64 + 8, 3 * 64);
        else late = element(1, SEG_ALL_HOST1, alloc_src(1, 4), (lines[j] - 1) * 64 + 8, 2 * 64 + 40);
        void'(send(1, 1'b0, late));
        wait_accepted(100, "ordering held covers");
        wait_cycles(150);
        expect_not_read(src_of(late), $sformatf("ordering held covers, place %0d, %s: element covering a held line started before its grant",
                                                j, writes ? "write" : "read"));
        gnt_hold_low = 1'b0;
        wait_granted(ids[j], 200, "ordering held covers");
        wait_idle(3000, "ordering held covers");
      end
    end
  endtask

  // A long copy is stopped by a held response near its start, with requests on
  // a source line, a destination line and a destination line more than 512
  // lines on. Other copies run meanwhile. Each grant must follow the copy's
  // last access to its line, and the source request must follow the held
  // response closely. Copies held open on the lower entries move the long copy
  // to every entry in turn.
  task automatic run_pointer_rounds();
    for (int entry = 0; entry < HAZ_ENTRIES - 1; entry++) begin
      bit [117:0] held [$];
      longint     src;
      longint     dst;
      longint     t_rsp;
      int         id_far;
      int         id_near;
      int         id_src;

      for (int i = 0; i < entry; i++) begin
        held.push_back(fresh(3, 64));
        hold_acks(dst_line_of(held[i]), 1);
        void'(send(3, 1'b0, held[i]));
      end
      src = alloc_src(1, 540);
      dst = (alloc_dst(1, 2100) + 1023) / 1024 * 1024;
      hold_rsps(src + 2, 1);
      void'(send(1, 1'b0, element(SEG_ALL_HOST1, SEG_ALL_HOST1, src, dst * 64, 540 * 64)));
      wait_read(src + 2, 400, "ordering pointer rounds");
      wait_cycles(100);

      // the far line is 512 lines past one that the pointer steps over first
      id_far  = request(dst + 520, 2);
      id_near = request(dst + 4, 2);
      id_src  = request(src + 3, 2);
      wait_requests_accepted("ordering pointer rounds");
      for (int i = 0; i < HAZ_ENTRIES - 1 - entry && i < 4; i++) void'(send(4, 1'b0, fresh(4, 16 * 64)));
      wait_accepted(200, "ordering pointer rounds");
      wait_cycles(20);
      foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
      wait_cycles(300);
      if (granted(id_src) || granted(id_near) || granted(id_far))
        fail($sformatf("ordering pointer rounds, entry %0d: a request was granted while the copy was stopped before its line", entry));

      release_rsps(src + 2, 1);
      wait_granted(id_src, 400, $sformatf("ordering pointer rounds, entry %0d, source line", entry));
      wait_granted(id_near, 400, $sformatf("ordering pointer rounds, entry %0d, near destination line", entry));
      wait_granted(id_far, 3000, $sformatf("ordering pointer rounds, entry %0d, far destination line", entry));
      t_rsp = u_fabric.last_rsp.exists(40'(src + 2)) ? u_fabric.last_rsp[40'(src + 2)] : -1;
      expect_order(t_rsp, taken(id_src), 30, $sformatf("ordering pointer rounds, entry %0d, source line", entry));
      expect_order(u_fabric.last_ack.exists(40'(dst + 4)) ? u_fabric.last_ack[40'(dst + 4)] : -1, taken(id_near), 0,
                   $sformatf("ordering pointer rounds, entry %0d, near destination line", entry));
      expect_order(u_fabric.last_ack.exists(40'(dst + 520)) ? u_fabric.last_ack[40'(dst + 520)] : -1, taken(id_far), 0,
                   $sformatf("ordering pointer rounds, entry %0d, far destination line", entry));
      wait_idle(4000, "ordering pointer rounds");
    end
  endtask

  // Two requests to one line, the older in the last held place and the younger
  // in a lower one, become eligible together and are granted in order. With
  // the grant output full, two of the six accepted requests are grants in
  // control's grant registers, so four places can be filled.
  task automatic run_same_line_pairs();
    for (int place = 0; place < ORD_HELD - 3; place++) begin
      longint     line;
      bit [117:0] holder;
      int         older;
      int         younger;
      int         dummies [$];

      line   = alloc_src(1, 16) + 4;
      holder = element(SEG_ALL_HOST1, 1, line - 2, alloc_dst(1, 9) * 64, 8 * 64);
      hold_rsps(line, 1);
      void'(send(1, 1'b0, holder));
      wait_read(line, 400, "ordering same-line pair");

      // the grant output fills, then the held places
      fill_grant_output(host_base(2) + 64'h7500_0000 + 8 * place);
      dummies.delete();
      for (int k = 0; k < place; k++) void'(request(line + 1 + k, 2));
      for (int k = place; k < ORD_HELD - 3; k++) dummies.push_back(request(host_base(2) + 64'h7600_0000 + 8 * place + k, 2));
      older = request(line, 3);
      wait_requests_accepted("ordering same-line pair");

      // the free requests leave, and the younger one takes the lowest free place
      gnt_hold_low = 1'b0;
      foreach (dummies[k]) wait_granted(dummies[k], 200, "ordering same-line pair");
      younger = request(line, 4);
      wait_requests_accepted("ordering same-line pair");
      release_rsps(line, 1);
      wait_granted(younger, 400, "ordering same-line pair");
      if (!granted(older)) fail($sformatf("ordering same-line pair, place %0d: the older request was not granted", place));
      else if (granted(younger) && grant_taken[older] >= grant_taken[younger])
        fail($sformatf("ordering same-line pair, place %0d: the younger request was granted first", place));
      wait_idle(3000, "ordering same-line pair");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counterexamples of the ordering models, one directed scenario each
  // ---------------------------------------------------------------------------
  localparam int SEG_CASES = 30;

  task automatic wait_event(string kind, longint line, int limit, string what, output longint at);
    longint deadline;
    bit     seen;
    deadline = cycle + limit;
    at = -1;
    do begin
      case (kind)
        "rd":  seen = u_fabric.first_rd.exists(line[39:0]);
        "rsp": seen = u_fabric.last_rsp.exists(line[39:0]);
        "wr":  seen = u_fabric.last_wr.exists(line[39:0]);
        "ack": seen = u_fabric.last_ack.exists(line[39:0]);
        default: seen = 1'b0;
      endcase
      if (seen) begin
        case (kind)
          "rd":  at = u_fabric.first_rd[line[39:0]];
          "rsp": at = u_fabric.last_rsp[line[39:0]];
          "wr":  at = u_fabric.last_wr[line[39:0]];
          default: at = u_fabric.last_ack[line[39:0]];
        endcase
        return;
      end
      @(negedge clk);
    end while (cycle < deadline);
    fail($sformatf("%s: no %s of line %h within %0d cycles", what, kind, line, limit));
  endtask

  task automatic expect_order(longint first, longint then, int margin, string what);
    if (first < 0 || then < 0) begin
      fail($sformatf("%s: an expected event did not occur", what));
    end else if (then <= first) begin
      fail($sformatf("%s: grant in cycle %0d is not after the fabric event of cycle %0d", what, then, first));
    end else if (margin > 0 && then > first + margin) begin
      fail($sformatf("%s: grant in cycle %0d more than %0d cycles after cycle %0d", what, then, margin, first));
    end
  endtask

  function automatic longint ord_accept_of(int id);
    return ord_accepted_at.exists(id) ? ord_accepted_at[id] : -1;
  endfunction

  function automatic longint taken(int id);
    return grant_taken.exists(id) ? grant_taken[id] : -1;
  endfunction

  task automatic run_model_cases();
    longint     t;
    longint     t_ack;
    longint     t_rsp;
    longint     base;
    int         id;
    int         first;

    write_entry(SEG_CASES, 0, 64'hFFFF, 1, 1'b1, 1'b1);
    u_fabric.rd_latency  = 40;
    u_fabric.rd_jitter   = 0;
    u_fabric.ack_latency = 40;
    u_fabric.ack_jitter  = 0;

    // ordering_dst_pulse_order.json: acknowledgements out of order across the ports
    base = 64'h1000;
    hold_acks(base + 2, 1);
    void'(send(1, 1'b0, element(SEG_CASES, SEG_CASES, base, (base + 2) * 64, 128)));
    wait_event("ack", base + 3, 500, "ordering_dst_pulse_order", t);
    wait_cycles(20);
    id = request(base + 2, 2, 1'b1, host_data(101));
    wait_cycles(180);
    release_acks(base + 2, 1);
    wait_event("ack", base + 2, 100, "ordering_dst_pulse_order", t_ack);
    wait_granted(id, 100, "ordering_dst_pulse_order");
    expect_order(t_ack, taken(id), 20, "ordering_dst_pulse_order");
    wait_idle(2000, "ordering_dst_pulse_order");

    // ordering_free_entry_reuse.json: back-to-back grants as P's entry frees
    base = 64'h2000;
    reg_write(REG_DROP_COUNT, 0);
    hold_acks(base + 3, 1);
    void'(send(1, 1'b0, element(SEG_CASES, SEG_CASES, base, (base + 1) * 64, 64)));
    void'(send(1, 1'b0, element(SEG_CASES, SEG_CASES, base + 1, (base + 3) * 64, 64), 1'b1,
               element(SEG_CASES, SEG_CASES, base, (base + 2) * 64, 64)));
    wait_event("ack", base + 2, 800, "ordering_free_entry_reuse", t);
    wait_cycles(10);
    id = request(base + 3, 2, 1'b1, host_data(102));
    wait_event("wr", base + 3, 800, "ordering_free_entry_reuse", t);
    while (cycle < t + 300) @(negedge clk);
    if (granted(id)) fail("ordering_free_entry_reuse: host write granted while the copy's write to its line is held");
    release_acks(base + 3, 1);
    wait_event("ack", base + 3, 100, "ordering_free_entry_reuse", t_ack);
    wait_granted(id, 100, "ordering_free_entry_reuse");
    expect_order(t_ack, taken(id), 20, "ordering_free_entry_reuse");
    wait_idle(2000, "ordering_free_entry_reuse");
    reg_expect(REG_DROP_COUNT, 0, "ordering_free_entry_reuse DROP_COUNT");

    // ordering_same_cycle_request.json: request offset k after the descriptor
    for (int k = 0; k <= 15; k++) begin
      longint t_rd;
      longint t_desc;
      base  = 64'h3000 + k * 16;
      first = send(1, 1'b0, element(SEG_CASES, SEG_CASES, base, (base + 1) * 64, 64));
      hold_rsps(base, 1);
      while (desc_valid_q || desc_queue.size() != 0) @(negedge clk);
      t_desc = last_desc_accept;
      while (cycle < t_desc + k) @(negedge clk);
      id = request(base, 2, 1'b1, host_data(110 + k), first);
      wait_event("rd", base, 500, "ordering_same_cycle_request", t_rd);
      while (cycle < t_rd + 100) @(negedge clk);
      release_rsps(base, 1);
      wait_granted(id, 300, "ordering_same_cycle_request");
      wait_idle(2000, "ordering_same_cycle_request");
      t_rsp = u_fabric.last_rsp.exists(base[39:0]) ? u_fabric.last_rsp[base[39:0]] : -1;
      if (taken(id) >= t_rd && taken(id) <= t_rsp)
        fail($sformatf("ordering_same_cycle_request, k %0d: grant in cycle %0d while the read of the line was outstanding (%0d to %0d)",
                       k, taken(id), t_rd, t_rsp));
      if (taken(id) > t_rsp) begin
        expect_order(t_rsp, taken(id), 20, $sformatf("ordering_same_cycle_request, k %0d", k));
        u_sb.move_host_write(base[39:0], first + 1);
      end else if (grant_offered[id] > ord_accept_of(id) + 6) begin
        fail($sformatf("ordering_same_cycle_request, k %0d: grant ahead of the copy offered more than 6 cycles after the request", k));
      end
    end

    // ordering_src_pulse_order.json: responses out of order across the ports
    base = 64'h5000;
    hold_rsps(base, 1);
    void'(send(1, 1'b0, element(SEG_CASES, SEG_CASES, base, (base + 2) * 64, 128)));
    wait_event("rsp", base + 1, 500, "ordering_src_pulse_order", t);
    wait_cycles(20);
    id = request(base, 2, 1'b1, host_data(103));
    wait_cycles(180);
    release_rsps(base, 1);
    wait_event("rsp", base, 100, "ordering_src_pulse_order", t_rsp);
    wait_granted(id, 100, "ordering_src_pulse_order");
    expect_order(t_rsp, taken(id), 20, "ordering_src_pulse_order");
    wait_idle(2000, "ordering_src_pulse_order");

    // ordering_reset_drain.json: a write from before rst_n lands in the drain window
    base = 64'h6000;
    reg_write(REG_DROP_COUNT, 0);
    hold_acks(base + 1, 1);
    first = send(1, 1'b0, element(SEG_CASES, SEG_CASES, base, (base + 1) * 64, 64));
    wait_event("wr", base + 1, 500, "ordering_reset_drain", t);
    while (cycle < t + 10) @(negedge clk);
    want_rst_n = 1'b0;
    wait_cycles(2);
    id = request(base + 1, 2, 1'b1, host_data(104));
    wait_cycles(2);
    want_rst_n = 1'b1;
    while (cycle < t + 300) @(negedge clk);
    release_acks(base + 1, 1);
    wait_event("ack", base + 1, 100, "ordering_reset_drain", t_ack);
    wait_granted(id, DRAIN_CYCLES + 100, "ordering_reset_drain");
    if (ord_accept_of(id) != reset_end_at + 1)
      fail($sformatf("ordering_reset_drain: request accepted in cycle %0d, not in the first cycle after the reset (%0d)",
                     ord_accept_of(id), reset_end_at + 1));
    expect_order(t_ack, taken(id), 0, "ordering_reset_drain");
    if (taken(id) < reset_end_at + 1 + DRAIN_CYCLES || taken(id) > reset_end_at + 1 + DRAIN_CYCLES + 20)
      fail($sformatf("ordering_reset_drain: grant in cycle %0d, expected %0d to %0d cycles after the reset", taken(id) - reset_end_at - 1,
                     DRAIN_CYCLES, DRAIN_CYCLES + 20));
    forget_after_drain();
    wait_idle(2000, "ordering_reset_drain");
    reg_expect(REG_DROP_COUNT, 1, "ordering_reset_drain DROP_COUNT");
    if (u_sb.descs[u_sb.elems[first].desc].completed >= 0)
      fail("ordering_reset_drain: the descriptor cut by the reset completed");
  endtask

  // A long copy holds four requests on its destination. A request for line X,
  // which no copy covers, is then followed by a copy that covers X, writing it
  // last in the first round and reading it in the second. That copy must wait
  // for the grant, and the grant must not wait for the copy.
  task automatic run_later_copies();
    set_enable(1'b1);
    gnt_ready_pct        = 100;
    u_fabric.rd_latency  = 29;
    u_fabric.rd_jitter   = 0;
    u_fabric.ack_latency = 29;
    u_fabric.ack_jitter  = 0;

    for (int reads = 0; reads < 2; reads++) begin
      bit [117:0] long_copy;
      bit [117:0] later;
      longint     line;
      longint     deadline;
      longint     started_at;
      int         held [4];
      int         id;
      string      what;

      what = reads ? "later copy reading X" : "later copy writing X last";
      long_copy = fresh(1, 65536);
      void'(send(1, 1'b0, long_copy));
      wait_read(src_of(long_copy), 400, what);
      for (int k = 0; k < 4; k++) held[k] = request(dst_line_of(long_copy) + 900 + 8 * k, 2);
      wait_requests_accepted(what);

      // the request for X, then the later copy
      if (reads) begin
        later = fresh(3, 4 * 64);
        line  = src_of(later) + 2;
      end else begin
        later = fresh(3, 65536);
        line  = dst_line_of(later) + 1023;
      end
      id = request(line, 2);
      wait_requests_accepted(what);
      wait_cycles(10);
      void'(send(3, 1'b0, later));
      wait_accepted(100, what);

      deadline = cycle + 3000;
      while (!granted(id) && !was_read(src_of(later)) && cycle < deadline) @(negedge clk);
      started_at = was_read(src_of(later)) ? u_fabric.first_rd[40'(src_of(later))] : -1;
      if (started_at >= 0 && (!granted(id) || started_at < grant_taken[id]))
        fail($sformatf("%s: a copy accepted after the request for line %h read in cycle %0d, before the request's grant",
                       what, line, started_at));
      else if (!granted(id))
        fail($sformatf("%s: the request for line %h was not granted", what, line));
      else if (grant_offered[id] > ord_accept_of(id) + 6)
        fail($sformatf("%s: the request for line %h was offered %0d cycles after its acceptance", what, line,
                       grant_offered[id] - ord_accept_of(id)));
      foreach (held[k]) if (granted(held[k])) fail($sformatf("%s: set-up failed, a held request was granted early", what));
      wait_idle(6000, what);
    end
    check_memory("later copies");
  endtask

  // ---------------------------------------------------------------------------
  // Run: faults
  // ---------------------------------------------------------------------------
  task automatic run_faults();
    bit [31:0]  data;
    bit [127:0] entry;

    set_enable(1'b1);
    reg_write(REG_FAULT_COUNT, 0);

    // source faults: range, owner, permission, wrap, below base
    void'(send(1, 1'b0, element(SEG_TINY_HOST1, 1, (longint'(12) << 32) + 60, alloc_dst(1, 9) * 64, 512)));
    void'(send(1, 1'b0, element(SEG_HOST2_ONLY, 1, (longint'(10) << 32) + 5, alloc_dst(1, 2) * 64, 64)));
    void'(send(1, 1'b0, element(SEG_WO_HOST1, 1, (longint'(9) << 32) + 5, alloc_dst(1, 2) * 64, 64)));
    void'(send(1, 1'b0, element(SEG_ALL_HOST1, 1, 64'hFF_FFFF_FFFE, alloc_dst(1, 5) * 64, 256)));
    void'(send(1, 1'b0, element(SEG_RO_HOST1, 1, (longint'(8) << 32) - 1, alloc_dst(1, 2) * 64, 128)));

    // destination faults: range, owner, permission, wrap
    void'(send(1, 1'b0, element(1, SEG_TINY_HOST1, alloc_src(1, 2), ((longint'(12) << 32) + 63) * 64 + 10, 60)));
    void'(send(1, 1'b0, element(1, SEG_HOST2_ONLY, alloc_src(1, 2), ((longint'(10) << 32) + 5) * 64, 64)));
    void'(send(1, 1'b0, element(1, SEG_RO_HOST1, alloc_src(1, 2), ((longint'(8) << 32) + 5) * 64, 64)));
    void'(send(1, 1'b0, element(SEG_ALL_HOST1, SEG_ALL_HOST1, alloc_src(1, 4), 64'h3FFF_FFFF_FF80, 200)));
    void'(send(2, 1'b0, element(2, SEG_ALL_HOST1, alloc_src(2, 2), alloc_dst(2, 2) * 64, 64)));

    // both ends bad, and faults in element 1 only
    void'(send(1, 1'b0, element(SEG_WO_HOST1, SEG_RO_HOST1, (longint'(9) << 32), (longint'(8) << 32) * 64, 64)));
    void'(send(1, 1'b0, fresh(1, 512), 1'b1, element(1, SEG_RO_HOST1, alloc_src(1, 2), (longint'(8) << 32) * 64, 64)));
    void'(send(1, 1'b0, element(1, SEG_RO_HOST1, alloc_src(1, 2), (longint'(8) << 32) * 64, 64), 1'b1,
               element(SEG_WO_HOST1, 1, (longint'(9) << 32), alloc_dst(1, 2) * 64, 64)));

    // at the limit of a segment, which passes
    void'(send(1, 1'b0, element(SEG_TINY_HOST1, SEG_ALL_HOST1, (longint'(12) << 32) + 56, alloc_dst(1, 9) * 64, 512)));
    void'(send(1, 1'b0, element(1, SEG_TINY_HOST1, alloc_src(1, 1), ((longint'(12) << 32) + 63) * 64 + 32, 32)));
    wait_idle(3000, "faults");

    // a gather list cut by a fault, with another host in between
    void'(send(1, 1'b1, fresh(1, 300)));
    void'(send(1, 1'b1, fresh(1, 200), 1'b1, element(1, SEG_HOST2_ONLY, alloc_src(1, 1), (longint'(10) << 32) * 64, 64)));
    void'(send(2, 1'b0, fresh(2, 700)));
    void'(send(1, 1'b1, fresh(1, 100)));
    void'(send(1, 1'b1, fresh(1, 100), 1'b1, fresh(1, 4000)));
    void'(send(1, 1'b0, fresh(1, 100)));
    void'(send(1, 1'b0, fresh(1, 100)));
    void'(send(3, 1'b1, element(3, SEG_TINY_HOST1, alloc_src(3, 1), 0, 64)));
    void'(send(3, 1'b0, fresh(3, 64)));
    void'(send(3, 1'b0, fresh(3, 64)));
    wait_idle(4000, "faults chain");

    // revoking a segment after idle (DR-21)
    void'(send(1, 1'b0, element(1, SEG_REVOKE, alloc_src(1, 4), ((longint'(13) << 32) + 100) * 64, 256)));
    wait_idle(2000, "faults revoke");
    set_enable(1'b0);
    wait_status(0, 1'b1, 2000, "faults revoke");
    write_entry(SEG_REVOKE, longint'(13) << 32, (longint'(13) << 32) + 64'hF_FFFF, 1, 1'b1, 1'b0);
    read_entry(SEG_REVOKE, entry);
    if (entry[89] != 1'b0 || entry[88] != 1'b1) fail("faults revoke: table reads back the old entry");
    set_enable(1'b1);
    void'(send(1, 1'b0, element(1, SEG_REVOKE, alloc_src(1, 4), ((longint'(13) << 32) + 200) * 64, 256)));
    void'(send(1, 1'b0, element(SEG_REVOKE, 1, (longint'(13) << 32) + 300, alloc_dst(1, 5) * 64, 256)));
    wait_idle(2000, "faults revoke");

    run_completion_turns();
    run_completion_sweep();
    run_queue_turns();

    check_memory("faults");
    reg_read(REG_FAULT_COUNT, data);
    if (data != u_sb.fault_count) fail($sformatf("FAULT_COUNT reads %0d, expected %0d", data, u_sb.fault_count));
    reg_write(REG_FAULT_COUNT, 32'h1234);
    reg_expect(REG_FAULT_COUNT, 0, "FAULT_COUNT after a clearing write");
  endtask

  // With cpl_ready low, four completions fill the completion output (control's
  // output and skid registers, the top's port register and its skid) and leave
  // their sequencer slots.
  task automatic fill_completion_output();
    cpl_ready_pct = 0;
    for (int k = 0; k < 4; k++) void'(send(4, 1'b0, element(SEG_TINY_HOST1, 4, 0, 0, 64)));
    wait_accepted(200, "completion output");
    wait_cycles(80);
  endtask

  // A ready completion is passed by at most INFLIGHT_DESC - 1 completions of
  // other hosts, however many the other hosts keep ready. Host 1's copy is
  // queued behind a varying number of host 2's descriptors, and hosts 2 and 3
  // then keep faults ready while the port takes about one completion in four
  // cycles.
  task automatic run_completion_turns();
    int most_others;
    most_others = 0;
    for (int place = 1; place < INFLIGHT_DESC; place++) begin
      bit [117:0] opener;
      bit [117:0] watched;
      int         first;
      int         others;
      longint     t_ack;
      longint     counted_from;

      // the completion output fills
      cpl_seen.delete();
      fill_completion_output();

      // host 2's open copy with its faults behind it, then host 1's copy
      opener = fresh(2, 64);
      hold_acks(dst_line_of(opener), 1);
      void'(send(2, 1'b0, opener));
      for (int i = 1; i < place; i++) void'(send(2, 1'b0, element(SEG_TINY_HOST1, 2, 0, 0, 64)));
      watched = fresh(1, 64);
      hold_acks(dst_line_of(watched), 1);
      first = send(1, 1'b0, watched);
      wait_accepted(400, "completion turns");
      wait_written(dst_line_of(watched), 400, "completion turns");

      // other hosts keep completions ready, with at most place + 1 descriptors open
      release_acks(dst_line_of(opener), 1);
      cpl_ready_pct = 25;
      for (int n = 0; n < 60; n++) begin
        while (desc_valid_q || desc_queue.size() != 0 || u_sb.outstanding() > place) @(negedge clk);
        void'(send(2 + n % 2, 1'b0, element(SEG_TINY_HOST1, 2 + n % 2, 0, 0, 64)));
        if (n == 15) release_acks(dst_line_of(watched), 1);
      end
      wait_idle(4000, "completion turns");
      cpl_ready_pct = 100;

      // count from a margin after the copy's acknowledgement
      t_ack = u_fabric.last_ack.exists(40'(dst_line_of(watched))) ? u_fabric.last_ack[40'(dst_line_of(watched))] : -1;
      counted_from = t_ack + 30;
      others       = 0;
      foreach (cpl_seen[i]) begin
        if (cpl_seen[i].at > counted_from && cpl_seen[i].at < u_sb.descs[u_sb.elems[first].desc].completed
            && cpl_seen[i].host != 1) others++;
      end
      if (others > most_others) most_others = others;
      if (t_ack < 0) fail("completion turns: the watched copy was never acknowledged");
      else if (others > INFLIGHT_DESC - 1)
        fail($sformatf("completion turns, place %0d: host 1's ready completion waited for %0d completions of other hosts",
                       place, others));
      cpl_seen.delete();
    end
    $display("completion turns: at most %0d completions of hosts 2 and 3 passed a ready one of host 1", most_others);
  endtask

  // Host 1's copy takes the lowest slot and host 2's chain of 15 descriptors
  // the slots above it. Host 1's copy ends while host 2's chain is leaving
  // slowly, and the run prints how many of host 2's completions passed it.
  task automatic run_completion_sweep();
    bit [117:0] watched;
    bit [117:0] opener;
    int         first;
    int         host2_seen;
    int         passed;
    longint     t_ack;
    longint     done_at;
    longint     deadline;

    // output full, then host 1's copy and host 2's chain fill the sequencer
    cpl_seen.delete();
    fill_completion_output();
    watched = fresh(1, 64);
    opener  = fresh(2, 64);
    hold_acks(dst_line_of(watched), 1);
    hold_acks(dst_line_of(opener), 1);
    first = send(1, 1'b0, watched);
    void'(send(2, 1'b0, opener));
    for (int i = 0; i < 14; i++) void'(send(2, 1'b0, element(SEG_TINY_HOST1, 2, 0, 0, 64)));
    wait_accepted(400, "completion sweep");
    wait_written(dst_line_of(watched), 400, "completion sweep");
    wait_written(dst_line_of(opener), 400, "completion sweep");

    // host 2's chain starts to leave, then host 1's copy ends
    release_acks(dst_line_of(opener), 1);
    wait_cycles(40);
    cpl_ready_pct = 10;
    deadline = cycle + 2000;
    do begin
      @(negedge clk);
      host2_seen = 0;
      foreach (cpl_seen[i]) if (cpl_seen[i].host == 2) host2_seen++;
    end while (host2_seen < 2 && cycle < deadline);
    release_acks(dst_line_of(watched), 1);
    wait_idle(4000, "completion sweep");
    cpl_ready_pct = 100;

    t_ack   = u_fabric.last_ack.exists(40'(dst_line_of(watched))) ? u_fabric.last_ack[40'(dst_line_of(watched))] : -1;
    done_at = u_sb.descs[u_sb.elems[first].desc].completed;
    passed  = 0;
    foreach (cpl_seen[i]) if (cpl_seen[i].host == 2 && cpl_seen[i].at > t_ack + 30 && cpl_seen[i].at < done_at) passed++;
    if (t_ack < 0) fail("completion sweep: the watched copy was never acknowledged");
    else if (passed > INFLIGHT_DESC - 1)
      fail($sformatf("completion sweep: host 1's ready completion waited for %0d completions of host 2", passed));
    $display("completion sweep: %0d completions of host 2 passed a ready one of host 1", passed);
    cpl_seen.delete();
  endtask

  // The queue's macro has one port, which alternates between writes and reads
  // while both wait. Source faults leave the checker at one a cycle, so with
  // the macro full and a descriptor offered in every cycle, at least every
  // other cycle must accept one. Behind a stopped completion port the slots
  // fill first and then the macro's 64 places.
  localparam int DESC_QUEUE = 64;

  task automatic run_queue_turns();
    int     filled_from;
    int     stalled_at;
    int     start;
    int     taken;
    longint deadline;

    // the queue fills behind a stopped completion port
    cpl_ready_pct = 0;
    desc_gap_pct  = 0;
    filled_from   = desc_accepted_count;
    for (int k = 0; k < 160; k++) void'(send(4, 1'b0, element(SEG_TINY_HOST1, 4, 0, 0, 64)));
    do begin
      stalled_at = desc_accepted_count;
      wait_cycles(40);
    end while (desc_accepted_count != stalled_at);
    if (desc_queue.size() == 0) fail("queue turns: every descriptor was accepted, so the queue never filled");
    $display("queue turns: %0d descriptors accepted with the completion port stopped", stalled_at - filled_from);
    if (stalled_at - filled_from < INFLIGHT_DESC + DESC_QUEUE)
      fail($sformatf("queue turns: %0d descriptors accepted with the completion port stopped, fewer than the %0d slots and %0d queue places",
                     stalled_at - filled_from, INFLIGHT_DESC, DESC_QUEUE));

    // acceptance from the first completion on, while the macro drains and fills
    cpl_seen.delete();
    cpl_ready_pct = 100;
    deadline = cycle + 200;
    while (cpl_seen.size() == 0 && cycle < deadline) @(negedge clk);
    start = desc_accepted_count;
    wait_cycles(64);
    taken = desc_accepted_count - start;
    if (taken < 28)
      fail($sformatf("queue turns: %0d descriptors accepted in 64 cycles with the macro holding descriptors", taken));
    wait_accepted(2000, "queue turns");
    wait_idle(2000, "queue turns");
  endtask

  // ---------------------------------------------------------------------------
  // Run: poison
  // ---------------------------------------------------------------------------
  task automatic run_poison();
    longint     t_err;
    bit [117:0] e0;
    bit [117:0] e1;
    bit [117:0] blocker;
    bit [31:0]  data;
    int         first;

    set_enable(1'b1);
    u_fabric.rd_jitter = 60;

    // poisoned line in a two-lane descriptor, then more work (DR-08)
    for (int which = 0; which < 2; which++) begin
      e0 = fresh(1, 64 * 64);
      e1 = fresh(1, 65536, 8);
      if (which == 0) mark_poison(src_of(e0) + 2);
      else mark_poison(src_of(e1) + 3);
      u_fabric.poison_beats = which + 1;
      first = send(1, 1'b0, e0, 1'b1, e1);
      void'(send(1, 1'b0, fresh(1, 8192, 3), 1'b1, fresh(1, 8192)));
      void'(send(2, 1'b0, fresh(2, 8192), 1'b1, fresh(2, 4096, 17)));
      wait_idle(20000, "poison two lanes");
      if (u_sb.elems[first + (1 - which)].writes > 512)
        fail($sformatf("poison two lanes: the sibling element wrote %0d lines after the poisoned read",
                       u_sb.elems[first + (1 - which)].writes));
    end

    // an abort sent for one descriptor never stands for a later sibling's own
    u_fabric.poison_beats = 0;
    for (int lanes_held = 0; lanes_held < LANES; lanes_held++) begin
      bit [117:0] held [$];
      int         early;
      int         late;
      for (int i = 0; i < lanes_held; i++) begin
        held.push_back(fresh(3, 64));
        hold_acks(dst_line_of(held[i]), 1);
        void'(send(3, 1'b0, held[i]));
      end
      e0 = fresh(1, 4096);
      mark_poison(src_of(e0));
      early = send(1, 1'b0, e0, 1'b1, fresh(1, 65536, 5));
      e1 = fresh(2, 65536);
      mark_poison(src_of(e1) + 150);
      late = send(2, 1'b0, fresh(2, 65536, 9), 1'b1, e1);
      wait_accepted(200, "poison later sibling");
      // the held copies only move the later elements to other lanes and entries
      wait_cycles(150);
      foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
      wait_idle(20000, "poison later sibling");
      if (u_sb.elems[early + 1].writes > 512)
        fail($sformatf("poison later sibling: the first sibling wrote %0d lines after the poisoned read", u_sb.elems[early + 1].writes));
      if (u_sb.elems[late].writes > 512)
        fail($sformatf("poison later sibling: the second sibling wrote %0d lines after the poisoned read", u_sb.elems[late].writes));
    end

    // the sibling waits at the hazard check, so it copies nothing
    u_fabric.poison_beats = 0;
    blocker = fresh(1, 128);
    hold_acks(dst_line_of(blocker), 3);
    void'(send(1, 1'b0, blocker));
    wait_written(dst_line_of(blocker) + 1, 400, "poison refused sibling");
    e0 = fresh(1, 512);
    e1 = element(1, 1, dst_line_of(blocker), alloc_dst(1, 3) * 64, 128);
    mark_poison(src_of(e0));
    first = send(1, 1'b0, e0, 1'b1, e1);
    wait_cycles(300);
    release_acks(dst_line_of(blocker), 3);
    wait_idle(3000, "poison refused sibling");
    if (u_sb.elems[first + 1].writes != 0)
      fail("poison refused sibling: the sibling element that had not started was copied");

    // short poisoned copies, single and in chains
    for (int i = 0; i < 6; i++) begin
      int length;
      length = urange(1, 900);
      e0 = fresh(2, length, urange(0, 63));
      mark_poison(src_of(e0) + urange(0, (length - 1) / 64));
      void'(send(2, i % 2 == 0, e0));
      void'(send(2, 1'b0, fresh(2, urange(1, 900), urange(0, 63))));
    end
    wait_idle(5000, "poison short");

    // write errors
    reg_write(REG_WRERR_COUNT, 0);
    e0 = fresh(3, 16 * 64);
    mark_err(dst_line_of(e0) + 5);
    void'(send(3, 1'b0, e0));
    e0 = fresh(3, 700, 30);
    e1 = fresh(3, 3000, 9);
    mark_err(dst_line_of(e1) + 2);
    void'(send(3, 1'b1, e0, 1'b1, e1));
    void'(send(3, 1'b0, fresh(3, 5000, 1)));
    e0 = fresh(4, 2000);
    e1 = fresh(4, 2000);
    mark_err(dst_line_of(e1));
    mark_poison(src_of(e0) + 20);
    void'(send(4, 1'b0, e0, 1'b1, e1));
    wait_idle(5000, "poison write errors");

    check_memory("poison");
    reg_read(REG_POISON_COUNT, data);
    if (data != u_sb.poison_count) fail($sformatf("POISON_COUNT reads %0d, expected %0d", data, u_sb.poison_count));
    reg_read(REG_WRERR_COUNT, data);
    if (data != u_sb.wrerr_count) fail($sformatf("WRERR_COUNT reads %0d, expected %0d", data, u_sb.wrerr_count));

    // a write error reported in every completion slot, from every lane
    for (int slot = 0; slot < INFLIGHT_DESC; slot++) begin
      for (int lane = 0; lane < LANES && lane <= slot; lane++) begin
        bit [117:0] held [$];
        fill_completion_output();
        held.delete();
        for (int i = 0; i < lane; i++) begin
          held.push_back(fresh(3, 64));
          hold_acks(dst_line_of(held[i]), 1);
          void'(send(3, 1'b0, held[i]));
        end
        for (int i = lane; i < slot; i++) void'(send(2, 1'b0, element(SEG_TINY_HOST1, 2, 0, 0, 64)));
        e0 = fresh(1, 64);
        mark_err(dst_line_of(e0));
        void'(send(1, 1'b0, e0));
        wait_accepted(400, "poison error slots");
        wait_event("ack", dst_line_of(e0), 600, "poison error slots", t_err);
        wait_cycles(40);
        foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
        cpl_ready_pct = 100;
        wait_idle(3000, "poison error slots");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: abort
  // ---------------------------------------------------------------------------
  // Placement by the dispatch rules: an element takes the lowest free hazard
  // entry, and of the lanes with credit the one with the most, the lowest
  // index on a tie. A lane ends its elements in the order it took them,
  // because their destination lines leave one ring in order, so only the
  // older of two held copies on a lane can end. A state holds three bits for
  // each entry, 0 while it is free and the lane + 1 while a copy holds it, and
  // above them one bit for each entry whose copy is the younger on its lane.
  localparam int PLAN_SEND = -1;

  int     plan_op      [longint];
  longint plan_parent  [longint];
  longint plan_target  [HAZ_ENTRIES][LANES];
  int     plan_blocker [HAZ_ENTRIES][LANES];

  function automatic int plan_field(longint state, int entry);
    return int'((state >> (3 * entry)) & 7);
  endfunction

  function automatic bit plan_younger(longint state, int entry);
    return state[3 * HAZ_ENTRIES + entry];
  endfunction

  function automatic int plan_credit(longint state, int lane);
    int credit;
    credit = LANE_QUEUE;
    for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) == lane + 1) credit--;
    return credit;
  endfunction

  function automatic int plan_entry(longint state, int skip = -1);
    for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) == 0 && e != skip) return e;
    return -1;
  endfunction

  function automatic int plan_lane(longint state);
    int credit [LANES];
    int best;
    for (int l = 0; l < LANES; l++) credit[l] = LANE_QUEUE;
    for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) != 0) credit[plan_field(state, e) - 1]--;
    best = -1;
    for (int l = 0; l < LANES; l++) if (credit[l] > 0 && (best < 0 || credit[l] > credit[best])) best = l;
    return best;
  endfunction

  function automatic longint plan_send(longint state);
    int entry;
    int lane;
    entry = plan_entry(state);
    lane  = plan_lane(state);
    if (entry < 0 || lane < 0) return -1;
    state |= longint'(lane + 1) << (3 * entry);
    if (plan_credit(state, lane) < LANE_QUEUE - 1) state[3 * HAZ_ENTRIES + entry] = 1'b1;
    return state;
  endfunction

  function automatic longint plan_release(longint state, int entry);
    int lane;
    lane = plan_field(state, entry) - 1;
    if (lane < 0 || plan_younger(state, entry)) return -1;
    state &= ~(longint'(7) << (3 * entry));
    for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) == lane + 1) state[3 * HAZ_ENTRIES + e] = 1'b0;
    return state;
  endfunction

  function automatic void plan_visit(longint state, longint parent, int op, ref longint queue [$]);
    if (state < 0 || plan_op.exists(state)) return;
    plan_parent[state] = parent;
    plan_op[state]     = op;
    queue.push_back(state);
  endfunction

  // For every entry and lane, the shortest sequence of held copies sent and
  // released after which the sibling of a poisoned element takes them. The
  // poisoned element must go to a lane without held copies, or it could not
  // end. Its sibling waits for a blocker, which is either the poisoned element
  // or an older held copy released after it. An entry freed in cycle t can be
  // written only from t + 2, and the sibling is granted before that, so it
  // takes the lowest free entry other than the blocker's, and the lane with
  // the most credit once the blocker's credit is back. The sibling's entry is
  // aimed at and not checked, so a placement that differs only moves a case
  // to another pair.
  function automatic void plan_all();
    longint queue [$];
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      for (int l = 0; l < LANES; l++) begin
        plan_target[e][l]  = -1;
        plan_blocker[e][l] = -1;
      end
    end
    plan_visit(0, -1, PLAN_SEND, queue);
    while (queue.size() != 0) begin
      longint state;
      int     entry;
      int     lane;
      state = queue.pop_front();
      entry = plan_entry(state);
      lane  = plan_lane(state);
      if (entry >= 0 && lane >= 0 && plan_credit(state, lane) == LANE_QUEUE) begin
        int other;
        other = plan_entry(state, entry);
        if (other >= 0 && plan_target[other][lane] < 0) plan_target[other][lane] = state;
        for (int x = 0; x < HAZ_ENTRIES; x++) begin
          longint after;
          int     free_lane;
          after = plan_release(state, x);
          if (after < 0) continue;
          free_lane = plan_lane(after);
          if (free_lane >= 0 && plan_target[entry][free_lane] < 0) begin
            plan_target[entry][free_lane]  = state;
            plan_blocker[entry][free_lane] = x;
          end
        end
      end
      plan_visit(plan_send(state), state, PLAN_SEND, queue);
      for (int e = 0; e < HAZ_ENTRIES; e++) plan_visit(plan_release(state, e), state, e, queue);
    end
  endfunction

  // one line copied into eight reserved lines, which a sibling can read
  function automatic bit [117:0] held_copy(int host);
    return element(host, host, alloc_src(host, 1), alloc_dst(host, 8) * 64, 64);
  endfunction

  // Element 1 reads the line that the blocker writes, so it waits at the
  // hazard check until element 0 has ended on its poisoned read and the
  // blocker has ended, and is then sent to a lane with its descriptor already
  // poisoned. Its responses are held back meanwhile, so a lane that never
  // stops it copies every line once they are let go. The held copies belong
  // to hosts 2 and 3, except a blocker, which the sibling of host 1 must be
  // allowed to read.
  task automatic abort_case(int entry, int lane);
    int         steps [$];
    int         last_fill;
    longint     state;
    int         blocker;
    int         first;
    longint     at;
    longint     dst;
    bit [117:0] held [HAZ_ENTRIES];
    bit [117:0] e0;
    bit [117:0] e1;
    string      what;

    what    = $sformatf("abort at entry %0d, lane %0d", entry, lane);
    blocker = plan_blocker[entry][lane];
    state   = plan_target[entry][lane];
    while (state != 0) begin
      steps.push_front(plan_op[state]);
      state = plan_parent[state];
    end
    last_fill = -1;
    foreach (steps[i]) begin
      if (steps[i] == PLAN_SEND && plan_entry(state) == blocker) last_fill = i;
      state = (steps[i] == PLAN_SEND) ? plan_send(state) : plan_release(state, steps[i]);
    end
    state = 0;

    // held copies on the other entries and lanes
    foreach (steps[i]) begin
      if (steps[i] == PLAN_SEND) begin
        int     e;
        int     l;
        int     host;
        longint line;
        e = plan_entry(state);
        l = plan_lane(state);
        host = (i == last_fill) ? 1 : 2 + e % 2;
        held[e] = held_copy(host);
        line = src_of(held[e]);
        hold_acks(dst_line_of(held[e]), 1);
        void'(send(host, 1'b0, held[e]));
        wait_event("rd", line, 300, what, at);
        if (at >= 0 && u_fabric.first_lane[line[39:0]] != l)
          fail($sformatf("%s: a copy went to lane %0d, where the dispatch rule gives lane %0d",
                         what, u_fabric.first_lane[line[39:0]], l));
        state = plan_send(state);
        wait_cycles(8);
      end else begin
        release_acks(dst_line_of(held[steps[i]]), 1);
        wait_event("ack", dst_line_of(held[steps[i]]), 300, what, at);
        wait_cycles(12);
        state = plan_release(state, steps[i]);
      end
    end

    // the poisoned descriptor
    e0  = held_copy(1);
    dst = (blocker < 0) ? dst_line_of(e0) : dst_line_of(held[blocker]);
    e1  = element(1, 1, dst, alloc_dst(1, 9) * 64 + 16, 512);
    mark_poison(src_of(e0));
    hold_rsps(dst, 8);
    first = send(1, 1'b0, e0, 1'b1, e1);
    wait_event("rd", src_of(e0), 300, what, at);
    if (at >= 0 && u_fabric.first_lane[40'(src_of(e0))] != plan_lane(state))
      fail($sformatf("%s: element 0 went to lane %0d, where the dispatch rule gives lane %0d",
                     what, u_fabric.first_lane[40'(src_of(e0))], plan_lane(state)));
    wait_cycles(150);
    if (blocker >= 0) begin
      release_acks(dst_line_of(held[blocker]), 1);
      wait_event("ack", dst_line_of(held[blocker]), 300, what, at);
      state = plan_release(state, blocker);
      wait_cycles(60);
    end
    release_rsps(dst, 8);
    wait_cycles(150);
    if (u_sb.elems[first + 1].writes != 0)
      fail($sformatf("%s: the sibling of a poisoned read wrote %0d lines, so it was not stopped",
                     what, u_sb.elems[first + 1].writes));

    for (int e = 0; e < HAZ_ENTRIES; e++) if (plan_field(state, e) != 0) release_acks(dst_line_of(held[e]), 1);
    wait_idle(3000, what);
  endtask

  task automatic run_abort();
    bit [31:0] data;
    int        cases;
    set_enable(1'b1);
    u_fabric.poison_beats = 0;
    reg_write(REG_POISON_COUNT, 0);
    plan_all();
    cases = 0;
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (plan_target[e][l] < 0) continue;
        abort_case(e, l);
        cases++;
      end
    end
    $display("abort: %0d pairs of entry and lane reached, of %0d", cases, HAZ_ENTRIES * LANES);
    check_memory("abort");
    reg_read(REG_POISON_COUNT, data);
    if (data != u_sb.poison_count) fail($sformatf("POISON_COUNT reads %0d, expected %0d", data, u_sb.poison_count));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic shared by several runs
  // ---------------------------------------------------------------------------
  typedef struct {
    longint src;
    longint src_lines;
    longint dst_byte;
    int     length;
  } recent_t;

  recent_t recent [$];

  function automatic int cap(int length, int limit);
    if (limit < 1) return 1;
    return (length < limit) ? length : limit;
  endfunction

  function automatic bit [117:0] random_element(int host, int fault_pct, int poison_pct, int err_pct, int overlap_pct);
    int      length;
    int      lines;
    int      offset;
    longint  src;
    longint  dst;
    int      src_seg;
    int      dst_seg;
    bit      reused;
    recent_t r;

    case (urange(0, 19))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: length = urange(1, 2048);
      12, 13, 14, 15, 16:                   length = urange(2048, 8192);
      default:                              length = urange(8192, 20000);
    endcase
    lines   = (length + 63) / 64;
    offset  = urange(0, 63);
    src     = alloc_src(host, lines);
    dst     = alloc_dst(host, lines + 1) * 64 + offset;
    src_seg = host;
    dst_seg = host;
    reused  = 1'b0;

    // overlap with a recent element of the same host
    if (chance(overlap_pct) && recent.size() != 0) begin
      r = recent[urange(0, recent.size() - 1)];
      // the reused range caps the length, so an element never meets itself
      if ((r.src >> 32) == host && r.src_lines > 4) begin
        int k;
        k = urange(0, 3);
        reused = 1'b1;
        case (urange(0, 3))
          0: begin
            src = r.dst_byte / 64 + k + 1;
            length = cap(length, int'(r.length / 64 - k - 2) * 64);
          end
          1: begin
            src = r.src + k;
            length = cap(length, int'(r.src_lines - k) * 64);
          end
          2: begin
            dst = (r.src + k) * 64 + offset;
            length = cap(length, int'(r.src_lines - k - 1) * 64);
          end
          default: begin
            dst = r.dst_byte + urange(0, 100);
            length = cap(length, r.length - 100);
          end
        endcase
        lines = (length + 63) / 64;
      end
    end

    if (chance(fault_pct)) begin
      if (chance(50)) src_seg = SEG_TINY_HOST1;
      else dst_seg = SEG_RO_HOST1;
    end else if (!reused && chance(poison_pct)) begin
      mark_poison(src + urange(0, lines - 1));
    end else if (!reused && chance(err_pct)) begin
      mark_err(dst / 64 + urange(0, (offset + length - 1) / 64));
    end
    if (!reused) begin
      r.src       = src;
      r.src_lines = lines;
      r.dst_byte  = dst;
      r.length    = length;
      recent.push_back(r);
      if (recent.size() > 24) void'(recent.pop_front());
    end
    return element(src_seg, dst_seg, src, dst, length);
  endfunction

  task automatic random_traffic(int count, int fault_pct, int poison_pct, int err_pct, int overlap_pct, int ord_pct);
    for (int i = 0; i < count; i++) begin
      int host;
      host = urange(1, 4);
      if (chance(70)) void'(send(host, chance(20), random_element(host, fault_pct, poison_pct, err_pct, overlap_pct), 1'b1,
                                 random_element(host, fault_pct, poison_pct, err_pct, overlap_pct)));
      else void'(send(host, chance(20), random_element(host, fault_pct, poison_pct, err_pct, overlap_pct)));
      if (chance(ord_pct)) begin
        if (recent.size() != 0 && chance(60)) begin
          recent_t r;
          r = recent[urange(0, recent.size() - 1)];
          if (chance(50)) void'(request(r.src + urange(0, int'(r.src_lines) - 1), urange(1, 4)));
          else void'(request(r.dst_byte / 64 + urange(0, int'(r.src_lines)), urange(1, 4)));
        end else begin
          void'(request(host_base(5) + urange(0, 1000), urange(1, 4)));
        end
      end
      while (desc_queue.size() > 6) @(negedge clk);
      wait_cycles(urange(0, 30));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    bit [31:0] data;
    set_enable(1'b1);

    // idle cycles between the two beats of every response, one lane at a time
    u_fabric.rd_jitter        = 0;
    u_fabric.rd_req_ready_pct = 20;
    u_fabric.rsp_gap_pct      = 100;
    u_fabric.rsp_gap_max      = 4;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [117:0] held [$];
      // copies held open on the lower lanes send the element to this one
      for (int i = 0; i < lane; i++) begin
        held.push_back(fresh(1, 64));
        hold_acks(dst_line_of(held[i]), 1);
        void'(send(1, 1'b0, held[i]));
      end
      wait_cycles(100);
      void'(send(2, 1'b0, fresh(2, 4096, 8 * lane)));
      wait_cycles(700);
      foreach (held[i]) release_acks(dst_line_of(held[i]), 1);
      wait_idle(3000, "backpressure split responses");
    end
    check_memory("backpressure split responses");

    u_fabric.rd_req_ready_pct = 55;
    u_fabric.rsp_valid_pct    = 60;
    u_fabric.wr_ready_pct     = 50;
    u_fabric.rd_jitter        = 40;
    u_fabric.ack_jitter       = 40;
    u_fabric.rsp_gap_pct      = 30;
    u_fabric.rsp_gap_max      = 6;
    desc_gap_pct  = 50;
    cpl_ready_pct = 40;
    ord_gap_pct   = 50;
    gnt_ready_pct = 40;
    u_axil.wait_pct = 60;
    fork
      random_traffic(100, 5, 3, 3, 25, 30);
      begin
        for (int i = 0; i < 40; i++) begin
          reg_read(REG_STATUS, data);
          reg_read(REG_ID, data);
          if (data != ID_VALUE) fail("backpressure: ID reads wrong");
          wait_cycles(urange(10, 60));
        end
      end
    join
    wait_idle(40000, "backpressure");
    check_memory("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------
  task automatic run_random();
    bit [31:0] data;
    set_enable(1'b1);
    u_fabric.rd_req_ready_pct = urange(70, 100);
    u_fabric.rsp_valid_pct    = urange(70, 100);
    u_fabric.wr_ready_pct     = urange(70, 100);
    u_fabric.rd_jitter        = urange(0, 60);
    u_fabric.ack_jitter       = urange(0, 60);
    u_fabric.poison_beats     = 0;
    u_fabric.rsp_gap_pct      = 40;
    u_fabric.rsp_gap_max      = 8;
    cpl_ready_pct = urange(60, 100);
    gnt_ready_pct = urange(60, 100);
    random_traffic(160, 6, 4, 4, 30, 25);
    wait_idle(40000, "random");
    check_memory("random");
    reg_read(REG_FAULT_COUNT, data);
    if (data != u_sb.fault_count) fail($sformatf("FAULT_COUNT reads %0d, expected %0d", data, u_sb.fault_count));
    reg_read(REG_POISON_COUNT, data);
    if (data != u_sb.poison_count) fail($sformatf("POISON_COUNT reads %0d, expected %0d", data, u_sb.poison_count));
    reg_read(REG_WRERR_COUNT, data);
    if (data != u_sb.wrerr_count) fail($sformatf("WRERR_COUNT reads %0d, expected %0d", data, u_sb.wrerr_count));
  endtask

  // ---------------------------------------------------------------------------
  // Run: core_reset
  // ---------------------------------------------------------------------------
  task automatic run_core_reset();
    bit [31:0]  data;
    bit [117:0] e;
    longint     stale;
    int         id;
    int         most;
    longint     deadline;
    longint     held_line;

    set_enable(1'b1);
    void'(send(1, 1'b0, fresh(1, 3000, 5), 1'b1, fresh(1, 5000)));
    wait_idle(3000, "core reset warm-up");

    // late answers: reads come back 160 to 200 cycles after their request
    u_fabric.rd_latency  = 160;
    u_fabric.rd_jitter   = 40;
    u_fabric.ack_latency = 190;
    u_fabric.ack_jitter  = 20;
    for (int i = 0; i < 8; i++) begin
      e = fresh(i % 4 + 1, 16384, i * 3);
      if (i == 0) held_line = src_of(e) + 100;
      void'(send(i % 4 + 1, 1'b0, e));
    end

    hold_rsps(held_line, 1);
    deadline = cycle + 800;
    do begin
      @(negedge clk);
      most = 0;
      for (int l = 0; l < LANES; l++) if (u_fabric.lane_reads(l) > most) most = u_fabric.lane_reads(l);
    end while (most < READ_TAGS && cycle < deadline);
    if (most < READ_TAGS) fail($sformatf("core reset: only %0d reads outstanding on one lane before the reset", most));

    // a held request, which the reset voids
    wait_read(held_line, 800, "core reset held request");
    id = request(held_line, 1);
    deadline = cycle + 600;
    while (u_fabric.writes_outstanding() < 8 && cycle < deadline) @(negedge clk);
    stale = -1;
    if (u_fabric.ack_pend[0].size() != 0) stale = longint'(u_fabric.ack_pend[0][0].addr);
    else if (u_fabric.ack_pend[1].size() != 0) stale = longint'(u_fabric.ack_pend[1][0].addr);
    if (stale < 0) fail("core reset: no write in flight before the reset");

    // cut a write between its beats (R2-06)
    u_fabric.stall_cycles      = 40;
    u_fabric.stall_after_beat0 = 1'b1;
    deadline = cycle + 400;
    while (!u_fabric.cut_pending() && cycle < deadline) @(negedge clk);
    if (!u_fabric.cut_pending()) fail("core reset: no write was cut");

    // descriptor and host write offered from the first cycle after the reset
    e = fresh(1, 1000, 9);
    core_reset_with_offers(e, stale, held_line);
    if (u_sb.descs.size() > 0) begin
      int last;
      last = u_sb.descs.size() - 1;
      if (u_sb.descs[last].accepted != reset_end_at + 1)
        fail($sformatf("core reset: descriptor offered in the first cycle after the reset accepted in cycle %0d, not %0d",
                       u_sb.descs[last].accepted, reset_end_at + 1));
    end
    forget_after_drain();
    wait_idle(6000, "core reset");
    if (!u_fabric.cut_seen) fail("core reset: the cut write never finished its line");
    if (granted(id)) fail("core reset: a request accepted before the reset was granted");
    check_memory("core reset");
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected)
      fail($sformatf("core reset: DROP_COUNT reads %0d, expected %0d late answers", data, u_fabric.drops_expected));
    reg_read(REG_ENABLE, data);
    if (data != 1) fail("core reset: ENABLE lost across rst_n alone");

    // a reset with descriptors queued and a reset while idle
    u_fabric.rd_latency  = 24;
    u_fabric.rd_jitter   = 16;
    u_fabric.ack_latency = 40;
    u_fabric.ack_jitter  = 16;
    for (int i = 0; i < 30; i++) void'(send(i % 4 + 1, i % 3 == 0, fresh(i % 4 + 1, urange(64, 6000), urange(0, 63))));
    wait_cycles(60);
    core_reset(12);
    forget_after_drain();
    wait_idle(20000, "core reset with a full queue");
    core_reset(5);
    wait_cycles(2);
    void'(send(2, 1'b0, fresh(2, 640)));
    wait_idle(3000, "core reset while idle");
    check_memory("core reset again");
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected)
      fail($sformatf("core reset: DROP_COUNT reads %0d, expected %0d", data, u_fabric.drops_expected));

    // One-cycle resets while the fabric holds every write back, so that each
    // lane offers a beat that its port has not taken, the staged lanes'
    // beats among them (u_lane3 on port 0, u_lane0 on port 1). Nothing may
    // reach the fabric in the drain window, and every line keeps its pair.
    u_fabric.rd_latency  = 47;
    u_fabric.rd_jitter   = 8;
    u_fabric.ack_latency = 47;
    u_fabric.ack_jitter  = 8;
    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int i = 0; i < 8; i++) begin
        void'(send(i % 4 + 1, 1'b0, fresh(i % 4 + 1, 16384, i * 7 + pulse), 1'b1, fresh(i % 4 + 1, 16384, i * 5 + pulse)));
      end
      wait_cycles(400);
      u_fabric.wr_ready_pct = 0;
      wait_cycles(30);
      core_reset(1);
      u_fabric.wr_ready_pct = 100;
      forget_after_drain();
      wait_idle(20000, "one-cycle core reset");
      check_memory("one-cycle core reset");
    end
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected)
      fail($sformatf("core reset: DROP_COUNT reads %0d after the one-cycle resets, expected %0d", data,
                     u_fabric.drops_expected));

    // copies with an empty first beat, accepted in the drain window
    run_drain_first_beat();
  endtask

  // Copies accepted in the first cycles after rst_n write their first lines
  // from byte 32 or later, so beat 0 of each takes no byte. It must still wait
  // for the drain window to end, because the write tags of the copies cut by
  // the reset stay outstanding until their late acknowledgements. The first
  // round has one such copy on lane 0, and the second has eight, enough to
  // fill every lane, on both ports. A host write to each first line is
  // announced in the window and must wait for that line's acknowledgement.
  task automatic run_drain_first_beat();
    bit [31:0] data;
    longint    baseline;

    u_fabric.rd_latency  = 29;
    u_fabric.rd_jitter   = 0;
    u_fabric.ack_latency = 29;
    u_fabric.ack_jitter  = 0;
    reg_write(REG_DROP_COUNT, 0);
    baseline = u_fabric.drops_expected;

    for (int round = 0; round < 2; round++) begin
      bit [117:0] early [$];
      bit [117:0] late  [$];
      int         ids   [$];
      int         first;
      longint     at;
      string      what;

      what = round ? "drain window, every lane" : "drain window, lane 0";

      // copies written in full, with their acknowledgements held
      for (int i = 0; i <= 3 * round; i++) begin
        early.push_back(fresh(i + 1, 16 * 64));
        hold_acks(dst_line_of(early[i]), 16);
        void'(send(i + 1, 1'b0, early[i]));
      end
      foreach (early[i]) wait_event("wr", dst_line_of(early[i]) + 15, 600, what, at);
      wait_cycles(5);

      // copies offered during the reset
      want_rst_n = 1'b0;
      while (rst_n_q) @(negedge clk);
      @(negedge clk);
      first = elems_sent;
      if (round == 0) begin
        longint line;
        line = alloc_dst(1, 3);
        line += line % 2;
        late.push_back(element(1, 1, alloc_src(1, 1), line * 64 + 32, 32));
        void'(send(1, 1'b0, late[0]));
      end else begin
        for (int k = 0; k < 8; k++) begin
          int     host;
          int     length;
          longint line;
          host   = k / 2 + 1;
          length = urange(1, 600);
          line   = alloc_dst(host, length / 64 + 3);
          line  += (line + k) % 2;
          late.push_back(element(host, host, alloc_src(host, length / 64 + 1), line * 64 + urange(32, 63), length));
        end
        for (int k = 0; k < 8; k += 2) void'(send(k / 2 + 1, 1'b0, late[k], 1'b1, late[k + 1]));
      end
      wait_cycles(1);
      want_rst_n = 1'b1;
      wait_accepted(100, what);
      if (u_sb.descs[u_sb.elems[first].desc].accepted != reset_end_at + 1)
        fail($sformatf("%s: set-up failed, the first copy was accepted in cycle %0d, not %0d", what,
                       u_sb.descs[u_sb.elems[first].desc].accepted, reset_end_at + 1));

      // the held acknowledgements arrive in the window, then the host writes
      while (cycle < reset_end_at + 60) @(negedge clk);
      foreach (early[i]) release_acks(dst_line_of(early[i]), 16);
      while (cycle < reset_end_at + 160) @(negedge clk);
      for (int k = 0; k < late.size() && k < 6; k++) ids.push_back(request(dst_line_of(late[k]), 2));

      foreach (ids[k]) begin
        longint line;
        line = dst_line_of(late[k]);
        wait_granted(ids[k], DRAIN_CYCLES + 400, what);
        if (!was_written(line)) begin
          fail($sformatf("%s: line %h was never written", what, line));
        end else if (u_fabric.first_wr[40'(line)] < reset_end_at + 1 + DRAIN_CYCLES) begin
          fail($sformatf("%s: beat 0 of line %h went out in cycle %0d, %0d cycles after the reset", what, line,
                         u_fabric.first_wr[40'(line)], u_fabric.first_wr[40'(line)] - reset_end_at));
        end
        expect_order(u_fabric.last_ack.exists(40'(line)) ? u_fabric.last_ack[40'(line)] : -1, taken(ids[k]), 0,
                     $sformatf("%s, host write to line %h", what, line));
      end
      forget_after_drain();
      wait_idle(4000, what);
    end

    check_memory("drain window");
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected - baseline)
      fail($sformatf("drain window: DROP_COUNT reads %0d, expected %0d late acknowledgements", data,
                     u_fabric.drops_expected - baseline));
  endtask

  task automatic core_reset_with_offers(bit [117:0] e, longint stale, longint held_line);
    u_fabric.pause_rsp = 1'b1;
    u_fabric.pause_ack = 1'b1;
    while (u_fabric.rsp_busy[0] || u_fabric.rsp_busy[1]) @(negedge clk);
    @(negedge clk);
    want_rst_n = 1'b0;
    release_rsps(held_line, 1);
    wait_cycles(4);

    // clk_axil keeps running through a core reset
    reg_expect(REG_ID, ID_VALUE, "AXI4-Lite read during the core reset");
    wait_cycles(10);

    // a descriptor and a host write to a line with a stale write in flight
    void'(send(1, 1'b0, e));
    if (stale >= 0) void'(request(stale, 3, 1'b1, host_data(77)));
    wait_cycles(4);
    want_rst_n = 1'b1;
    @(negedge clk);
    wait_cycles(10);
    u_fabric.pause_rsp = 1'b0;
    wait_cycles(80);
    u_fabric.pause_ack = 1'b0;
    if (stale >= 0) begin
      wait_cycles(3);
      if (!ord_pending.size()) fail("core reset: host write offered in the first cycle after the reset was not accepted");
      else if (ord_pending[0].accepted != reset_end_at + 1)
        fail($sformatf("core reset: host write accepted in cycle %0d, not in the first cycle after the reset", ord_pending[0].accepted));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: axil_reset
  // ---------------------------------------------------------------------------
  task automatic run_axil_reset();
    bit [31:0] data;
    longint    baseline;
    int        injected;

    set_enable(1'b1);
    reg_write(REG_PORT_SEL, 0);
    for (int i = 0; i < 16; i++) void'(send(i % 4 + 1, 1'b0, fresh(i % 4 + 1, urange(2000, 9000), urange(0, 63))));
    wait_cycles(200);

    // AXI4-Lite reset alone in mid-traffic
    u_axil.abort();
    want_axil_rst_n = 1'b0;
    enable_state = 1'b0;
    wait_cycles(6);
    enable_low_from = cycle;
    ready_low_from  = cycle;
    wait_cycles(10);
    want_axil_rst_n = 1'b1;

    // access from the first cycle after
    reg_expect(REG_ENABLE, 0, "ENABLE in the first cycle after the AXI4-Lite reset");
    reg_expect(REG_PORT_SEL, 0, "PORT_SEL after the AXI4-Lite reset");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after the AXI4-Lite reset");
    reg_expect(REG_FAULT_COUNT, 0, "FAULT_COUNT after the AXI4-Lite reset");
    reg_expect(REG_SEG_INDEX, 0, "SEG_INDEX after the AXI4-Lite reset");

    // the core finishes what it accepted while ENABLE is 0
    baseline = cycle;
    while (u_sb.outstanding() != 0 && cycle < baseline + 20000) @(negedge clk);
    if (u_sb.outstanding() != 0) fail("AXI4-Lite reset: accepted work did not finish");
    set_enable(1'b1);
    wait_idle(20000, "AXI4-Lite reset");
    check_memory("AXI4-Lite reset");

    // a core reset alone while the register file works (DR-19)
    core_reset(20, 1'b1);
    wait_cycles(4);
    reg_expect(REG_ID, ID_VALUE, "ID after the core reset");
    wait_cycles(DRAIN_CYCLES + 20);

    // one-cycle events are never missed (DR-20)
    reg_write(REG_DROP_COUNT, 0);
    baseline = u_fabric.drops_expected;
    injected = 0;
    for (int burst = 0; burst < 12; burst++) begin
      int count;
      count = urange(1, 4);
      for (int k = 0; k < count; k++) begin
        int port;
        port = urange(0, 1);
        if (chance(50)) u_fabric.add_spurious_rsp(port, 7'(urange(0, 127)));
        else u_fabric.add_spurious_ack(port, 7'(urange(0, 127)));
        injected++;
      end
      if (chance(50)) begin
        u_fabric.add_spurious_ack(0, 7'(urange(0, 127)));
        u_fabric.add_spurious_ack(1, 7'(urange(0, 127)));
        injected += 2;
      end
      wait_cycles(urange(1, 9));
    end
    wait_cycles(40);
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected - baseline)
      fail($sformatf("DROP_COUNT reads %0d after %0d dropped answers", data, u_fabric.drops_expected - baseline));

    // completions back to back count once each
    reg_write(REG_FAULT_COUNT, 0);
    baseline = u_sb.fault_count;
    for (int i = 0; i < 7; i++) void'(send(i % 4 + 1, 1'b0, element(SEG_TINY_HOST1, i % 4 + 1, 0, 0, 64)));
    wait_idle(2000, "AXI4-Lite reset fault count");
    reg_read(REG_FAULT_COUNT, data);
    if (data != u_sb.fault_count - baseline)
      fail($sformatf("FAULT_COUNT reads %0d after %0d faults", data, u_sb.fault_count - baseline));

    // a second AXI4-Lite reset during register traffic
    u_axil.start(1'b0, REG_STATUS, 0);
    wait_cycles(1);
    u_axil.abort();
    want_axil_rst_n = 1'b0;
    enable_state = 1'b0;
    wait_cycles(6);
    enable_low_from = cycle;
    ready_low_from  = cycle;
    wait_cycles(10);
    want_axil_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after the AXI4-Lite reset");
    set_enable(1'b1);
    void'(send(2, 1'b0, fresh(2, 1000, 3)));
    wait_idle(3000, "AXI4-Lite reset end");
    check_memory("AXI4-Lite reset end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: regs
  // ---------------------------------------------------------------------------
  task automatic set_port_sel(int bit_index);
    set_enable(1'b0);
    wait_status(0, 1'b1, 4000, "PORT_SEL change");
    reg_write(REG_PORT_SEL, bit_index);
    wait_status(1, 1'b1, 200, "PORT_SEL change");
    u_fabric.port_sel = bit_index;
    set_enable(1'b1);
  endtask

  // Two lanes with lines staged for one write port take it in turns, a whole
  // line each. Sources lie on port 0 and destinations on port 1, which stays
  // closed until both lanes have staged lines and is then slowed.
  task automatic run_write_turns();
    int lanes [$];
    int first_of [int];
    int last_of [int];
    int shared_start;
    int shared_end;
    int run;
    int longest;

    u_fabric.wr_ready_pct = 0;
    u_fabric.wr_lane_log[1].delete();
    u_fabric.log_wr_lanes = 1'b1;
    for (int h = 1; h <= 2; h++)
      void'(send(h, 1'b0, element(h, h, alloc_src(h, 128), (host_base(h) + 64'h9010_0000) * 64, 8192)));
    wait_cycles(300);
    u_fabric.wr_ready_pct = 30;
    wait_idle(8000, "write turns");
    u_fabric.log_wr_lanes = 1'b0;
    u_fabric.wr_ready_pct = 100;
    check_memory("write turns");

    // longest run of one lane while both have lines to write
    lanes = u_fabric.wr_lane_log[1];
    foreach (lanes[i]) begin
      if (!first_of.exists(lanes[i])) first_of[lanes[i]] = i;
      last_of[lanes[i]] = i;
    end
    if (last_of.num() != 2) begin
      fail($sformatf("write turns: port 1 carried lines of %0d lanes, expected 2", last_of.num()));
      return;
    end
    shared_start = 0;
    shared_end   = lanes.size();
    foreach (first_of[l]) if (first_of[l] > shared_start) shared_start = first_of[l];
    foreach (last_of[l]) if (last_of[l] < shared_end) shared_end = last_of[l];
    run     = 0;
    longest = 0;
    for (int i = shared_start; i <= shared_end; i++) begin
      run = (i > shared_start && lanes[i] == lanes[i - 1]) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    if (shared_end - shared_start < 64)
      fail($sformatf("write turns: the two lanes shared port 1 for only %0d lines", shared_end - shared_start));
    if (longest > 2)
      fail($sformatf("write turns: one lane wrote %0d lines in a row on port 1 while the other had lines waiting", longest));
  endtask
  task automatic run_regs();
    bit [31:0]  data;
    bit [127:0] entry;
    bit [127:0] pattern_entry;
    int         id;
    bit [117:0] a;
    bit [117:0] b;
    bit [3:0]   strobes [6];
    bit [31:0]  word;
    bit [31:0]  value;

    // identification and reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(12'h001, ID_VALUE, "ID with address bits [1:0] set");
    reg_expect(REG_ENABLE, 0, "ENABLE reset value");
    reg_expect(REG_PORT_SEL, 0, "PORT_SEL reset value");
    reg_expect(REG_SEG_INDEX, 0, "SEG_INDEX reset value");
    for (int i = 0; i < 4; i++) reg_expect(REG_SEG_DATA0 + 4 * i, 0, "SEG_DATA reset value");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT reset value");
    reg_expect(REG_FAULT_COUNT, 0, "FAULT_COUNT reset value");
    reg_expect(REG_POISON_COUNT, 0, "POISON_COUNT reset value");
    reg_expect(REG_WRERR_COUNT, 0, "WRERR_COUNT reset value");
    reg_expect(REG_SEG_CMD, 0, "SEG_CMD reads zero");
    wait_status(0, 1'b1, 1500, "regs idle after reset");
    wait_status(1, 1'b1, 200, "regs PORT_SEL applied after reset");
    reg_read(REG_STATUS, data);
    if (data[31:3] != 0 || data[2]) fail($sformatf("STATUS reads 0x%08h at idle", data));

    // read and write fields
    reg_write(REG_ENABLE, 32'hFFFF_FFFE);
    reg_expect(REG_ENABLE, 0, "ENABLE takes bit 0 only");
    reg_write(REG_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_ENABLE, 1, "ENABLE takes bit 0 only");
    reg_write(REG_ENABLE, 0);
    reg_expect(REG_ENABLE, 0, "ENABLE cleared");
    reg_write(REG_PORT_SEL, 32'hFFFF_FFED);
    reg_expect(REG_PORT_SEL, 32'h2D, "PORT_SEL keeps bits [5:0]");
    reg_write(REG_PORT_SEL, 0);
    reg_write(REG_SEG_INDEX, 32'h1234_56A5);
    reg_expect(REG_SEG_INDEX, 32'hA5, "SEG_INDEX keeps bits [7:0]");
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_SEG_DATA0 + 4 * i, 32'h5A00_0000 + i * 32'h0101_0101);
      reg_expect(REG_SEG_DATA0 + 4 * i, 32'h5A00_0000 + i * 32'h0101_0101, "SEG_DATA read back");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);

    // unmapped addresses
    reg_expect_resp(12'h028, SLVERR);
    reg_expect_resp(12'h02C, SLVERR);
    reg_expect_resp(12'h040, SLVERR);
    reg_expect_resp(12'hFFC, SLVERR);
    reg_write(12'h040, 32'hFFFF_FFFF, SLVERR);
    reg_write(12'h800, 32'hFFFF_FFFF, SLVERR);

    // SEG_DATA written byte by byte
    strobes = '{4'h0, 4'h5, 4'hA, 4'h3, 4'hC, 4'h9};
    for (int i = 0; i < 4; i++) begin
      word = 32'h5A00_0000 + i * 32'h0101_0101;
      foreach (strobes[k]) begin
        value = rand32();
        reg_write(REG_SEG_DATA0 + 4 * i, value, OKAY, strobes[k]);
        for (int n = 0; n < 4; n++) if (strobes[k][n]) word[8 * n +: 8] = value[8 * n +: 8];
        reg_expect(REG_SEG_DATA0 + 4 * i, word, $sformatf("SEG_DATA%0d written with strobes %h", i, strobes[k]));
      end
    end

    // fields in byte 0 act only with strobe 0
    reg_write(REG_ENABLE, 32'hFFFF_FFFF, OKAY, 4'hE);
    reg_expect(REG_ENABLE, 0, "ENABLE written without strobe 0");
    reg_write(REG_PORT_SEL, 32'hFFFF_FFFF, OKAY, 4'hE);
    reg_expect(REG_PORT_SEL, 0, "PORT_SEL written without strobe 0");
    reg_write(REG_SEG_INDEX, 32'hFFFF_FF3C, OKAY, 4'hE);
    reg_expect(REG_SEG_INDEX, 32'hA5, "SEG_INDEX written without strobe 0");

    // table commands: only SEG_CMD[1:0] is decoded, and 0 and 3 do nothing
    reg_write(REG_SEG_INDEX, 32'h40);
    for (int i = 0; i < 4; i++) reg_write(REG_SEG_DATA0 + 4 * i, 32'h3C00_0000 + i * 32'h0011_2233);
    reg_write(REG_SEG_CMD, 32'hABCD_EF05);
    wait_status(2, 1'b0, 400, "regs table write with upper command bits set");
    for (int i = 0; i < 4; i++) reg_write(REG_SEG_DATA0 + 4 * i, 32'h0F0F_0000 + i);
    reg_write(REG_SEG_CMD, 32'h7FFF_FFFE);
    wait_status(2, 1'b0, 400, "regs table read with upper command bits set");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_SEG_DATA0 + 4 * i, 32'h3C00_0000 + i * 32'h0011_2233, "table entry after commands with upper bits set");
    for (int code = 0; code < 4; code++) begin
      if (code == 1 || code == 2) continue;
      for (int i = 0; i < 4; i++) reg_write(REG_SEG_DATA0 + 4 * i, 32'h6600_0000 + code * 16 + i);
      reg_write(REG_SEG_CMD, 32'hFFFF_FFFC | code);
      reg_read(REG_STATUS, data);
      if (data[2]) fail($sformatf("TABLE_BUSY reads 1 after SEG_CMD code %0d, which does nothing", code));
      for (int i = 0; i < 4; i++)
        reg_expect(REG_SEG_DATA0 + 4 * i, 32'h6600_0000 + code * 16 + i, $sformatf("SEG_DATA after SEG_CMD code %0d", code));
    end
    reg_write(REG_SEG_CMD, 32'h2, OKAY, 4'hE);
    reg_read(REG_STATUS, data);
    if (data[2]) fail("TABLE_BUSY reads 1 after a read command written without strobe 0");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_SEG_DATA0 + 4 * i, 32'h6600_0030 + i, "SEG_DATA after a read command without strobe 0");
    read_entry(32'h40, entry);
    for (int i = 0; i < 4; i++)
      if (entry[32 * i +: 32] != 32'h3C00_0000 + i * 32'h0011_2233)
        fail($sformatf("table entry 0x40 word %0d reads %h after commands that do nothing", i, entry[32 * i +: 32]));

    // table entries written and read back
    for (int k = 0; k < 6; k++) begin
      int index;
      index = (k == 0) ? 0 : (k == 1) ? 255 : (k == 2) ? 127 : urange(30, 250);
      pattern_entry = {38'b0, 2'(k), 8'(index), 40'(64'h12_3456_0000 + k), 40'(64'hAB_CDEF_0000 + k * 7)};
      write_entry(index, pattern_entry[39:0], pattern_entry[79:40], pattern_entry[87:80], pattern_entry[88], pattern_entry[89]);
      for (int i = 0; i < 4; i++) reg_write(REG_SEG_DATA0 + 4 * i, 0);
      read_entry(index, entry);
      if (entry != pattern_entry) fail($sformatf("table entry %0d reads %h, expected %h", index, entry, pattern_entry));
    end
    setup_table();

    // disable under a continuous descriptor stream, then move PORT_SEL (DR-07)
    set_enable(1'b1);
    for (int i = 0; i < 200; i++) void'(send(i % 4 + 1, 1'b0, fresh(i % 4 + 1, urange(64, 4000), urange(0, 63))));
    wait_cycles(300);
    set_enable(1'b0);
    wait_status(0, 1'b1, 20000, "regs disable under load");
    if (!desc_valid_q) fail("regs disable under load: the descriptor stream was not held");
    reg_write(REG_PORT_SEL, 3);
    wait_status(1, 1'b1, 200, "regs PORT_SEL change");
    u_fabric.port_sel = 3;
    set_enable(1'b1);
    wait_idle(40000, "regs after PORT_SEL change");
    check_memory("regs PORT_SEL");

    // write turns on one port, selected by line bit 20
    set_port_sel(20);
    run_write_turns();
    set_port_sel(3);

    // IDLE stays 0 while an element waits behind a held request (R2-03)
    gnt_hold_low = 1'b1;
    a = fresh(1, 64 * 4);
    id = request(src_of(a) + 2, 2);
    wait_cycles(30);
    b = element(1, 1, src_of(a), alloc_dst(1, 5) * 64, 256);
    void'(send(1, 1'b0, b));
    wait_accepted(100, "regs idle with a waiting element");
    set_enable(1'b0);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATUS, data);
      wait_cycles(20);
    end
    if (was_read(src_of(a)) && grant_offered.exists(id) && u_fabric.first_rd[40'(src_of(a))] < grant_offered[id])
      fail("regs idle: element covering a held line started before the grant");
    gnt_hold_low = 1'b0;
    wait_idle(3000, "regs idle with a waiting element");
    wait_status(0, 1'b1, 200, "regs idle at the end");

    // counters clear on any write, whatever its strobes
    reg_write(REG_DROP_COUNT, 1);
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT cleared");
    set_enable(1'b1);
    void'(send(1, 1'b0, element(SEG_WO_HOST1, 1, (longint'(9) << 32) + 5, alloc_dst(1, 2) * 64, 64)));
    wait_idle(2000, "regs fault count");
    wait_cycles(12);
    reg_expect(REG_FAULT_COUNT, 32'(u_sb.fault_count), "FAULT_COUNT after a source fault");
    reg_write(REG_FAULT_COUNT, 32'hFFFF_FFFF, OKAY, 4'h0);
    reg_expect(REG_FAULT_COUNT, 0, "FAULT_COUNT after a clearing write without strobes");
    check_memory("regs");
  endtask

  // Every tag is named twice by a response and twice by an acknowledgement
  // while nothing is outstanding, so every one must be dropped and counted.
  task automatic sweep_drops();
    bit [31:0] data;
    longint    baseline;
    longint    deadline;
    reg_write(REG_DROP_COUNT, 0);
    baseline = u_fabric.drops_expected;
    for (int round = 0; round < 2; round++) begin
      for (int tag = 0; tag < 128; tag++) begin
        u_fabric.add_spurious_rsp((tag + round) % 2, 7'(tag));
        u_fabric.add_spurious_ack((tag + round) % 2, 7'(tag));
      end
    end
    deadline = cycle + 4000;
    while (cycle < deadline && (u_fabric.inject_rsp[0].size() != 0 || u_fabric.inject_rsp[1].size() != 0
                                || u_fabric.inject_ack[0].size() != 0 || u_fabric.inject_ack[1].size() != 0
                                || u_fabric.rsp_busy[0] || u_fabric.rsp_busy[1])) @(negedge clk);
    wait_cycles(40);
    reg_read(REG_DROP_COUNT, data);
    if (data != u_fabric.drops_expected - baseline)
      fail($sformatf("drop sweep: DROP_COUNT reads %0d after %0d answers for tags not outstanding", data,
                     u_fabric.drops_expected - baseline));
  endtask

  task automatic reg_expect_resp(bit [11:0] addr, bit [1:0] resp);
    bit [31:0] data;
    reg_read(addr, data, resp);
    if (data != 0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", addr, data));
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    errors          = 0;
    started         = 1'b0;
    powered         = 1'b0;
    finishing       = 1'b0;
    rst_n_q         = 1'b0;
    axil_rst_n_q    = 1'b0;
    want_rst_n      = 1'b0;
    want_axil_rst_n = 1'b0;
    axil_rst_seen   = 1'b0;
    reset_end_at    = -1;
    grant_from      = 64'h7FFF_FFFF_FFFF_FFFF;
    both_low_at     = 0;
    phase_last      = 1'b0;
    flush_at        = -1;
    epoch_at        = -1;
    reset_began     = 0;
    desc_valid_q    = 1'b0;
    desc_data_q     = '0;
    desc_valid_pin  = 1'b0;
    desc_data_pin   = '0;
    ord_valid_pin   = 1'b0;
    ord_addr_pin    = '0;
    ord_host_pin    = '0;
    desc_gap_pct    = 0;
    desc_sent       = 0;
    elems_sent      = 0;
    desc_accepted_count = 0;
    last_desc_accept = -1;
    enable_state    = 1'b0;
    enable_low_from = -1;
    ready_low_from  = -1;
    cpl_ready_q     = 1'b0;
    cpl_ready_pct   = 100;
    cpl_wait_q      = 1'b0;
    cpl_data_q      = '0;
    ord_valid_q     = 1'b0;
    ord_cur.addr    = '0;
    ord_cur.host    = '0;
    ord_gap_pct     = 0;
    gnt_ready_pct   = 100;
    gnt_hold_low    = 1'b0;
    gnt_ready_q     = 1'b0;
    gnt_wait_q      = 1'b0;
    ord_ids         = 0;
    ord_granted     = 0;
    ord_voided      = 0;
    ord_latency_max = 0;
    ord_latency_checked = 0;
    measuring       = 1'b0;
    window_start    = -1;
    window_end      = -1;
    for (int h = 0; h < 256; h++) tag_next[h] = 0;
    for (int h = 0; h < 8; h++) begin
      src_next[h] = host_base(h) + 64'h1000;
      dst_next[h] = host_base(h) + 64'h8000_0000;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
    u_fabric.rng = rng ^ 64'h5555_AAAA_3333_CCCC;
    u_axil.rng   = rng ^ 64'h0F0F_F0F0_1234_4321;
    case (test_name)
      "workload":     budget = 40000;
      "overlap":      budget = 40000;
      "ordering":     budget = 60000;
      "faults":       budget = 25000;
      "poison":       budget = 30000;
      "backpressure": budget = 60000;
      "core_reset":   budget = 30000;
      "axil_reset":   budget = 40000;
      "regs":         budget = 40000;
      "random":       budget = 60000;
      "abort":        budget = 60000;
      default:        budget = 1000;
    endcase

    power_up();

    // a copy sent inside the drain window that follows power-up must wait it out
    if (test_name == "core_reset") begin
      write_entry(1, host_base(1), host_base(1) + 64'hFFFF_FFFF, 1, 1'b1, 1'b1);
      set_enable(1'b1);
      void'(send(1, 1'b0, fresh(1, 640, 3)));
      wait_accepted(100, "descriptor in the drain window after power-up");
      if (cycle >= grant_from) fail("set-up: the descriptor missed the drain window after power-up");
    end
    if (test_name != "regs") setup_table();
    while (cycle < grant_from) @(negedge clk);

    case (test_name)
      "workload":     run_workload();
      "overlap":      run_overlap();
      "ordering":     run_ordering();
      "faults":       run_faults();
      "poison":       run_poison();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "axil_reset":   run_axil_reset();
      "regs":         run_regs();
      "random":       run_random();
      "abort":        run_abort();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    wait_idle(20000, "end of run");
    if (test_name != "workload") sweep_drops();
    if (u_sb.outstanding() != 0) fail("descriptors without completion at the end of the run");
    if (ord_pending.size() != 0) fail("ordering requests without grant at the end of the run");
    $display("run %s: %0d descriptors, %0d completions, %0d grants, %0d requests voided, %0d fabric reads",
             test_name, desc_accepted_count, u_sb.completions, ord_granted, ord_voided, u_fabric.rd_requests);
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (finishing) forever @(negedge clk);
    if (total_errors() != 0) $display("BENCH FAIL run %s: %0d checks failed", test_name, total_errors());
    else $display("BENCH PASS");
    $finish;
  endtask

  // stop soon after the first failure, and at the budget
  initial begin
    wait (finishing);
    wait_cycles(20);
    @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL run %s: %0d checks failed", test_name, total_errors());
    $finish;
  end

endmodule
