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
  output logic [CPL_LINK_W-1:0]   cpl_data,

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
  output logic [LANES*ABORT_INDEX_W-1:0] lane_abort_entry,
  input  logic [LANES-1:0]             lane_src_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_src_entry,
  input  logic [LANES-1:0]             lane_dst_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_dst_entry,
  input  logic [LANES-1:0]             lane_end_valid,
  input  logic [LANES*ENTRY_W-1:0]     lane_end_entry,
  input  logic [LANES*2-1:0]           lane_end_status
);

  localparam int SLOT_W  = $clog2(INFLIGHT_DESC);
  localparam int EVENTS  = LANES + 1;
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES);

  // ---------------------------------------------------------------------------
  // Reset, registered again at the partition edge
  // ---------------------------------------------------------------------------
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // chains are stitched after placement
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Drain window after reset, no ordering grant before it ends
  // ---------------------------------------------------------------------------
  logic [DRAIN_W-1:0] drain_count_q;
  logic               drain_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count_q <= '0;
      drain_done_q  <= 1'b0;
    end else if (~drain_done_q) begin
      drain_count_q <= drain_count_q + 1'b1;
      drain_done_q  <= drain_count_q == DRAIN_W'(DRAIN_CYCLES - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane progress inputs
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]         src_valid_q;
  logic [LANES*ENTRY_W-1:0] src_entry_q;
  logic [LANES-1:0]         dst_valid_q;
  logic [LANES*ENTRY_W-1:0] dst_entry_q;
  logic [LANES-1:0]         end_valid_q;
  logic [LANES*ENTRY_W-1:0] end_entry_q;
  logic [LANES*2-1:0]       end_status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid_q <= '0;
      dst_valid_q <= '0;
      end_valid_q <= '0;
    end else begin
      src_valid_q <= lane_src_valid;
      dst_valid_q <= lane_dst_valid;
      end_valid_q <= lane_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    src_entry_q  <= lane_src_entry;
    dst_entry_q  <= lane_dst_entry;
    end_entry_q  <= lane_end_entry;
    end_status_q <= lane_end_status;
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  logic              head_valid;
  logic [DESC_W-1:0] head_data;
  logic              head_pop;
  logic              descq_busy;

  sgc_descq u_descq (
    .clk        (clk),
    .rst        (rst),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .busy       (descq_busy)
  );

  // ---------------------------------------------------------------------------
  // Splitter
  // ---------------------------------------------------------------------------
  logic              elem_valid;
  logic              elem_take;
  logic [HOST_W-1:0] elem_host;
  logic [DTAG_W-1:0] elem_tag;
  logic              elem_chain;
  logic              elem_index;
  logic              elem_last;
  logic [SEG_W-1:0]  elem_src_seg;
  logic [SEG_W-1:0]  elem_dst_seg;
  logic [LINE_W-1:0] elem_src_line;
  logic [LINE_W-1:0] elem_src_last;
  logic              elem_src_wrap;
  logic [BYTE_W-1:0] elem_dst_byte;
  logic [BYTE_W-1:0] elem_dst_last;
  logic              elem_dst_wrap;

  sgc_split u_split (
    .clk          (clk),
    .rst          (rst),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .out_valid    (elem_valid),
    .out_take     (elem_take),
    .out_host     (elem_host),
    .out_tag      (elem_tag),
    .out_chain    (elem_chain),
    .out_index    (elem_index),
    .out_last     (elem_last),
    .out_src_seg  (elem_src_seg),
    .out_dst_seg  (elem_dst_seg),
    .out_src_line (elem_src_line),
    .out_src_last (elem_src_last),
    .out_src_wrap (elem_src_wrap),
    .out_dst_byte (elem_dst_byte),
    .out_dst_last (elem_dst_last),
    .out_dst_wrap (elem_dst_wrap)
  );

  // ---------------------------------------------------------------------------
  // Segment check
  // ---------------------------------------------------------------------------
  logic [HOST_W-1:0] chain_host;
  logic              chain_abort;
  logic              alloc_valid;
  logic              alloc_ready;
  logic [SLOT_W-1:0] alloc_slot;
  logic [HOST_W-1:0] alloc_host;
  logic [DTAG_W-1:0] alloc_tag;
  logic              alloc_chain;
  logic              alloc_two;
  logic [1:0]        alloc_fault;
  logic              alloc_abort;
  logic              push_valid;
  logic              push_ready;
  logic [SLOT_W-1:0] push_slot;
  logic              push_index;
  logic [LINE_W-1:0] push_src_line;
  logic [LINE_W-1:0] push_src_last;
  logic [BYTE_W-1:0] push_dst_byte;
  logic [BYTE_W-1:0] push_dst_last;
  logic              segchk_busy;

  sgc_segchk #(
    .SLOT_W (SLOT_W)
  ) u_segchk (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (elem_valid),
    .in_take       (elem_take),
    .in_host       (elem_host),
    .in_tag        (elem_tag),
    .in_chain      (elem_chain),
    .in_index      (elem_index),
    .in_last       (elem_last),
    .in_src_seg    (elem_src_seg),
    .in_dst_seg    (elem_dst_seg),
    .in_src_line   (elem_src_line),
    .in_src_last   (elem_src_last),
    .in_src_wrap   (elem_src_wrap),
    .in_dst_byte   (elem_dst_byte),
    .in_dst_last   (elem_dst_last),
    .in_dst_wrap   (elem_dst_wrap),
    .tab_req       (tab_req),
    .tab_we        (tab_we),
    .tab_index     (tab_index),
    .tab_wdata     (tab_wdata),
    .tab_ack       (tab_ack),
    .tab_rdata     (tab_rdata),
    .chain_host    (chain_host),
    .chain_abort   (chain_abort),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .alloc_host    (alloc_host),
    .alloc_tag     (alloc_tag),
    .alloc_chain   (alloc_chain),
    .alloc_two     (alloc_two),
    .alloc_fault   (alloc_fault),
    .alloc_abort   (alloc_abort),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_slot     (push_slot),
    .push_index    (push_index),
    .push_src_line (push_src_line),
    .push_src_last (push_src_last),
    .push_dst_byte (push_dst_byte),
    .push_dst_last (push_dst_last),
    .busy          (segchk_busy)
  );

  // ---------------------------------------------------------------------------
  // Hazard tracker and ordering check
  // ---------------------------------------------------------------------------
  logic                          grant_valid;
  logic [ENTRY_W-1:0]            grant_entry;
  logic [ENTRY_W-1:0]            read_entry;
  logic [LINE_W-1:0]             read_src_line;
  logic [BYTE_W-1:0]             read_dst_byte;
  logic [LEN_W-1:0]              read_dst_last_low;
  logic [HAZ_ENTRIES-1:0]        entry_valid;
  logic [HAZ_ENTRIES-1:0]        entry_free;
  logic [HAZ_ENTRIES*SLOT_W-1:0] entry_slot;
  logic                          refuse_valid;
  logic [ENTRY_W-1:0]            refuse_entry;
  logic                          refuse_pick;
  logic [ENTRY_W-1:0]            refuse_pick_entry;
  logic [EVENTS-1:0]             done_valid;
  logic [EVENTS*SLOT_W-1:0]      done_slot;
  logic [EVENTS-1:0]             done_index;
  logic [EVENTS*2-1:0]           done_status;
  logic                          hazard_busy;

  sgc_hazard #(
    .SLOT_W (SLOT_W),
    .EVENTS (EVENTS)
  ) u_hazard (
    .clk               (clk),
    .rst               (rst),
    .drain_done        (drain_done_q),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_slot         (push_slot),
    .push_index        (push_index),
    .push_src_line     (push_src_line),
    .push_src_last     (push_src_last),
    .push_dst_byte     (push_dst_byte),
    .push_dst_last     (push_dst_last),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .read_entry        (read_entry),
    .read_src_line     (read_src_line),
    .read_dst_byte     (read_dst_byte),
    .read_dst_last_low (read_dst_last_low),
    .entry_valid       (entry_valid),
    .entry_free        (entry_free),
    .entry_slot        (entry_slot),
    .refuse_valid      (refuse_valid),
    .refuse_entry      (refuse_entry),
    .src_valid         (src_valid_q),
    .src_entry         (src_entry_q),
    .dst_valid         (dst_valid_q),
    .dst_entry         (dst_entry_q),
    .end_valid         (end_valid_q),
    .end_entry         (end_entry_q),
    .end_status        (end_status_q),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_index        (done_index),
    .done_status       (done_status),
    .ord_req_valid     (ord_req_valid),
    .ord_req_ready     (ord_req_ready),
    .ord_req_addr      (ord_req_addr),
    .ord_req_host      (ord_req_host),
    .ord_gnt_valid     (ord_gnt_valid),
    .ord_gnt_ready     (ord_gnt_ready),
    .ord_gnt_addr      (ord_gnt_addr),
    .ord_gnt_host      (ord_gnt_host),
    .busy              (hazard_busy)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic [INFLIGHT_DESC-1:0] slot_poisoned;
  logic                     dispatch_busy;

  sgc_dispatch #(
    .SLOT_W (SLOT_W)
  ) u_dispatch (
    .clk               (clk),
    .rst               (rst),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .read_entry        (read_entry),
    .read_src_line     (read_src_line),
    .read_dst_byte     (read_dst_byte),
    .read_dst_last_low (read_dst_last_low),
    .entry_valid       (entry_valid),
    .entry_free        (entry_free),
    .entry_slot        (entry_slot),
    .slot_poisoned     (slot_poisoned),
    .refuse_valid      (refuse_pick),
    .refuse_entry      (refuse_pick_entry),
    .end_valid         (end_valid_q),
    .lane_elem_valid   (lane_elem_valid),
    .lane_elem_data    (lane_elem_data),
    .lane_abort_valid  (lane_abort_valid),
    .lane_abort_entry  (lane_abort_entry),
    .busy              (dispatch_busy)
  );

  // A refused element ends through a register, so that the queue head's table
  // read and poison lookup do not reach the hazard tracker's end logic in the
  // same cycle. The entry stays valid for that cycle, which only delays its reuse.
  always_ff @(posedge clk) begin
    if (rst) begin
      refuse_valid <= 1'b0;
    end else begin
      refuse_valid <= refuse_pick;
    end
    refuse_entry <= refuse_pick_entry;
  end

  // ---------------------------------------------------------------------------
  // Completion sequencer
  // ---------------------------------------------------------------------------
  logic cplseq_busy;

  sgc_cplseq #(
    .SLOT_W (SLOT_W),
    .EVENTS (EVENTS)
  ) u_cplseq (
    .clk           (clk),
    .rst           (rst),
    .chain_host    (chain_host),
    .chain_abort   (chain_abort),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .alloc_host    (alloc_host),
    .alloc_tag     (alloc_tag),
    .alloc_chain   (alloc_chain),
    .alloc_two     (alloc_two),
    .alloc_fault   (alloc_fault),
    .alloc_abort   (alloc_abort),
    .end_valid     (done_valid),
    .end_slot      (done_slot),
    .end_index     (done_index),
    .end_status    (done_status),
    .slot_poisoned (slot_poisoned),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .evt_fault     (evt_fault),
    .evt_poison    (evt_poison),
    .evt_wr_err    (evt_wr_err),
    .busy          (cplseq_busy)
  );

  // ---------------------------------------------------------------------------
  // Idle: nothing accepted left in the partition
  // ---------------------------------------------------------------------------
  // The descriptor taken in this cycle counts, so that the top never sees its
  // own port register and this flag empty at once while it is in flight. Idle
  // also waits for the drain window, because writes from before a reset can
  // still land until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= drain_done_q
                   & ~(desc_valid & desc_ready)
                   & ~descq_busy
                   & ~elem_valid
                   & ~segchk_busy
                   & ~hazard_busy
                   & ~dispatch_busy
                   & ~cplseq_busy;
    end
  end

endmodule
