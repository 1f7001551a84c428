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
  input  logic [ABORT_INDEX_W-1:0] ctl_abort_entry,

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

  localparam int QUEUE_W = $clog2(LANE_QUEUE);
  localparam int SLOT_W  = $clog2(STAGE_LINES);
  localparam int STEP_W  = 12;
  localparam int SEQ_W   = 6;

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  // rst_n comes from a register in the top and is registered once more here.
  logic                     lane_rst_n;
  logic                     unused_scan;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out    = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------
  logic [PORT_SEL_W-1:0]    port_sel_q;
  logic [LINE_W-1:0]        port_bit;
  logic                     link_valid_q;
  logic [LINK_W-1:0]        link_data_q;
  logic                     abort_valid_q;
  logic [ABORT_INDEX_W-1:0] abort_entry_q;
  logic [1:0]               rsp_valid_q;
  logic [1:0][LANE_TAG_W-1:0] rsp_tag_q;
  logic [1:0][BEAT_W-1:0]   rsp_data_q;
  logic [1:0]               rsp_last_q;
  logic [1:0]               rsp_poison_q;
  logic [1:0]               ack_valid_q;
  logic [1:0][LANE_TAG_W-1:0] ack_tag_q;
  logic [1:0]               ack_err_q;
  logic [1:0]               rsp_ready;

  // port bit as a one-hot mask, values above 39 selecting bit 39
  always_ff @(posedge clk) begin
    port_sel_q <= cfg_port_sel;
    if (port_sel_q > PORT_SEL_W'(LINE_W - 1)) begin
      port_bit <= LINE_W'(1) << (LINE_W - 1);
    end else begin
      port_bit <= LINE_W'(1) << port_sel_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      link_valid_q  <= 1'b0;
      abort_valid_q <= 1'b0;
      rsp_valid_q   <= '0;
      ack_valid_q   <= '0;
    end else begin
      link_valid_q  <= ctl_elem_valid;
      abort_valid_q <= ctl_abort_valid;
      rsp_valid_q   <= {rsp1_valid & rsp_ready[1], rsp0_valid & rsp_ready[0]};
      ack_valid_q   <= {ack1_valid, ack0_valid};
    end
  end

  always_ff @(posedge clk) begin
    link_data_q   <= ctl_elem_data;
    abort_entry_q <= ctl_abort_entry;
    ack_tag_q     <= {ack1_tag, ack0_tag};
    ack_err_q     <= {ack1_err, ack0_err};
  end

  always_ff @(posedge clk) begin
    if (rsp0_valid & rsp_ready[0]) begin
      rsp_tag_q[0]    <= rsp0_tag;
      rsp_data_q[0]   <= rsp0_data;
      rsp_last_q[0]   <= rsp0_last;
      rsp_poison_q[0] <= rsp0_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp1_valid & rsp_ready[1]) begin
      rsp_tag_q[1]    <= rsp1_tag;
      rsp_data_q[1]   <= rsp1_data;
      rsp_last_q[1]   <= rsp1_last;
      rsp_poison_q[1] <= rsp1_poison;
    end
  end

  assign rsp0_ready = rsp_ready[0];
  assign rsp1_ready = rsp_ready[1];

  // ---------------------------------------------------------------------------
  // Read generator
  // ---------------------------------------------------------------------------
  logic [LANE_QUEUE-1:0]                ctx_valid;
  logic [LANE_QUEUE-1:0]                ctx_aborted;
  logic [LANE_QUEUE-1:0]                ctx_issued;
  logic [LANE_QUEUE-1:0][ENTRY_W-1:0]   ctx_entry;
  logic [LANE_QUEUE-1:0][LINE_W-1:0]    ctx_dst_line;
  logic [LANE_QUEUE-1:0]                ctx_dst_port;
  logic [LANE_QUEUE-1:0][4:0]           ctx_offset;
  logic [LANE_QUEUE-1:0]                ctx_half;
  logic [LANE_QUEUE-1:0][4:0]           ctx_last_byte;
  logic [LANE_QUEUE-1:0][STEP_W-1:0]    ctx_data_end;
  logic [LANE_QUEUE-1:0][STEP_W-1:0]    ctx_source_end;
  logic [LANE_QUEUE-1:0][STEP_W-2:0]    ctx_last_line;
  logic                                 poison_abort_valid;
  logic [QUEUE_W-1:0]                   poison_abort_elem;
  logic                                 alloc_open;
  logic [QUEUE_W-1:0]                   alloc_elem;
  logic [SLOT_W:0]                      alloc_ptr;
  logic [SLOT_W:0]                      free_ptr;
  logic [1:0]                           rsp_push;
  logic [1:0][SLOT_W-1:0]               rsp_slot;
  logic [1:0][QUEUE_W-1:0]              rsp_elem;
  logic [1:0]                           rsp_drop;
  logic [1:0]                           ack_drop;

  sgc_rdgen u_rdgen (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .port_bit           (port_bit),
    .link_valid         (link_valid_q),
    .link_data          (link_data_q),
    .abort_valid        (abort_valid_q),
    .abort_entry        (abort_entry_q),
    .ctx_valid          (ctx_valid),
    .ctx_aborted        (ctx_aborted),
    .ctx_issued         (ctx_issued),
    .ctx_entry          (ctx_entry),
    .ctx_dst_line       (ctx_dst_line),
    .ctx_dst_port       (ctx_dst_port),
    .ctx_offset         (ctx_offset),
    .ctx_half           (ctx_half),
    .ctx_last_byte      (ctx_last_byte),
    .ctx_data_end       (ctx_data_end),
    .ctx_source_end     (ctx_source_end),
    .ctx_last_line      (ctx_last_line),
    .end_valid          (ctl_end_valid),
    .poison_abort_valid (poison_abort_valid),
    .poison_abort_elem  (poison_abort_elem),
    .rdq_valid          (rdq_valid),
    .rdq_ready          (rdq_ready),
    .rdq_addr           (rdq_addr),
    .rdq_tag            (rdq_tag),
    .alloc_open         (alloc_open),
    .alloc_elem         (alloc_elem),
    .alloc_ptr          (alloc_ptr),
    .free_ptr           (free_ptr),
    .rsp_valid          (rsp_valid_q),
    .rsp_tag            (rsp_tag_q),
    .rsp_last           (rsp_last_q),
    .rsp_push           (rsp_push),
    .rsp_slot           (rsp_slot),
    .rsp_elem           (rsp_elem),
    .evt_drop           (rsp_drop)
  );

  assign evt_drop = {ack_drop, rsp_drop};

  // ---------------------------------------------------------------------------
  // Response buffers
  // ---------------------------------------------------------------------------
  logic [1:0]                           head_valid;
  logic [1:0][BEAT_W-1:0]               head_data;
  logic [1:0][SLOT_W-1:0]               head_slot;
  logic [1:0]                           head_beat;
  logic [1:0]                           head_poison;
  logic [1:0][QUEUE_W-1:0]              head_elem;
  logic [1:0]                           head_pop;

  sgc_rspbuf u_rspbuf0 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .port_rst_n  (rst_n),
    .push_held   (rsp_valid_q[0]),
    .push_valid  (rsp_push[0]),
    .push_data   (rsp_data_q[0]),
    .push_slot   (rsp_slot[0]),
    .push_beat   (rsp_last_q[0]),
    .push_poison (rsp_poison_q[0]),
    .push_elem   (rsp_elem[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[0]),
    .head_slot   (head_slot[0]),
    .head_beat   (head_beat[0]),
    .head_poison (head_poison[0]),
    .head_elem   (head_elem[0]),
    .pop         (head_pop[0]),
    .ready       (rsp_ready[0])
  );

  sgc_rspbuf u_rspbuf1 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .port_rst_n  (rst_n),
    .push_held   (rsp_valid_q[1]),
    .push_valid  (rsp_push[1]),
    .push_data   (rsp_data_q[1]),
    .push_slot   (rsp_slot[1]),
    .push_beat   (rsp_last_q[1]),
    .push_poison (rsp_poison_q[1]),
    .push_elem   (rsp_elem[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[1]),
    .head_slot   (head_slot[1]),
    .head_beat   (head_beat[1]),
    .head_poison (head_poison[1]),
    .head_elem   (head_elem[1]),
    .pop         (head_pop[1]),
    .ready       (rsp_ready[1])
  );

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------
  logic [SLOT_W:0]                      staged_ptr;
  logic                                 staged_valid;
  logic [QUEUE_W-1:0]                   staged_elem;
  logic                                 read_valid;
  logic [SLOT_W-1:0]                    read_slot;
  logic                                 read_beat;
  logic [BEAT_W-1:0]                    read_data;
  logic                                 read_poison;
  logic [SLOT_W-1:0]                    lookup_slot;
  logic [QUEUE_W-1:0]                   lookup_elem;
  logic                                 free_valid;
  logic [SLOT_W-1:0]                    free_slot;

  sgc_stage u_stage (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_slot          (head_slot),
    .head_beat          (head_beat),
    .head_poison        (head_poison),
    .head_elem          (head_elem),
    .head_pop           (head_pop),
    .alloc_open         (alloc_open),
    .alloc_elem         (alloc_elem),
    .alloc_ptr          (alloc_ptr),
    .poison_abort_valid (poison_abort_valid),
    .poison_abort_elem  (poison_abort_elem),
    .staged_ptr         (staged_ptr),
    .staged_valid       (staged_valid),
    .staged_elem        (staged_elem),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_beat          (read_beat),
    .read_data          (read_data),
    .read_poison        (read_poison),
    .lookup_slot        (lookup_slot),
    .lookup_elem        (lookup_elem),
    .free_valid         (free_valid),
    .free_slot          (free_slot)
  );

  // ---------------------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------------------
  logic [1:0]                           beat_return;
  logic [1:0]                           beat_drop;
  logic                                 line_return;
  logic                                 out_valid;
  logic                                 out_present;
  logic [QUEUE_W-1:0]                   out_elem;
  logic                                 out_last_step;
  logic [LINE_W-1:0]                    out_line;
  logic                                 out_port;
  logic                                 out_index;
  logic [BEAT_W-1:0]                    out_data;
  logic [STRB_W-1:0]                    out_strb;
  logic                                 out_poison;

  sgc_rotate u_rotate (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .port_bit       (port_bit),
    .ctx_valid      (ctx_valid),
    .ctx_aborted    (ctx_aborted),
    .ctx_issued     (ctx_issued),
    .ctx_dst_line   (ctx_dst_line),
    .ctx_dst_port   (ctx_dst_port),
    .ctx_offset     (ctx_offset),
    .ctx_half       (ctx_half),
    .ctx_last_byte  (ctx_last_byte),
    .ctx_data_end   (ctx_data_end),
    .ctx_source_end (ctx_source_end),
    .ctx_last_line  (ctx_last_line),
    .alloc_ptr      (alloc_ptr),
    .staged_ptr     (staged_ptr),
    .free_ptr       (free_ptr),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .lookup_slot    (lookup_slot),
    .lookup_elem    (lookup_elem),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_beat      (read_beat),
    .read_data      (read_data),
    .read_poison    (read_poison),
    .beat_return    (beat_return),
    .beat_drop      (beat_drop),
    .line_return    (line_return),
    .out_valid      (out_valid),
    .out_present    (out_present),
    .out_elem       (out_elem),
    .out_last_step  (out_last_step),
    .out_line       (out_line),
    .out_port       (out_port),
    .out_index      (out_index),
    .out_data       (out_data),
    .out_strb       (out_strb),
    .out_poison     (out_poison)
  );

  // ---------------------------------------------------------------------------
  // Write generator
  // ---------------------------------------------------------------------------
  logic [1:0]                           push_held;
  logic [1:0]                           push_valid;
  logic [STRB_W-1:0]                    push_strb;
  logic                                 push_poison;
  logic                                 push_last;
  logic [SEQ_W-1:0]                     push_seq;
  logic [QUEUE_W-1:0]                   push_elem;
  logic [1:0]                           tag_wanted;
  logic [1:0]                           tag_avail;
  logic [1:0][LANE_TAG_W-1:0]           tag_offer;
  logic [1:0]                           load_line;
  logic [1:0][SEQ_W-1:0]                load_seq;
  logic [1:0][QUEUE_W-1:0]              load_elem;

  sgc_wrgen u_wrgen (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ctx_valid      (ctx_valid),
    .ctx_aborted    (ctx_aborted),
    .ctx_entry      (ctx_entry),
    .staged_valid   (staged_valid),
    .staged_elem    (staged_elem),
    .beat_valid     (out_valid),
    .beat_present   (out_present),
    .beat_elem      (out_elem),
    .beat_last_step (out_last_step),
    .beat_port      (out_port),
    .beat_index     (out_index),
    .beat_strb      (out_strb),
    .beat_poison    (out_poison),
    .push_valid     (push_valid),
    .push_strb      (push_strb),
    .push_poison    (push_poison),
    .push_last      (push_last),
    .push_seq       (push_seq),
    .push_elem      (push_elem),
    .beat_drop      (beat_drop),
    .line_return    (line_return),
    .tag_wanted     (tag_wanted),
    .tag_avail      (tag_avail),
    .tag_offer      (tag_offer),
    .load_line      (load_line),
    .load_seq       (load_seq),
    .load_elem      (load_elem),
    .ack_valid      (ack_valid_q),
    .ack_tag        (ack_tag_q),
    .ack_err        (ack_err_q),
    .ctl_src_valid  (ctl_src_valid),
    .ctl_src_entry  (ctl_src_entry),
    .ctl_dst_valid  (ctl_dst_valid),
    .ctl_dst_entry  (ctl_dst_entry),
    .ctl_end_valid  (ctl_end_valid),
    .ctl_end_entry  (ctl_end_entry),
    .ctl_end_status (ctl_end_status),
    .evt_drop       (ack_drop)
  );

  // ---------------------------------------------------------------------------
  // Write buffers and output registers
  // ---------------------------------------------------------------------------
  assign push_held[0] = out_valid & out_present & ~out_port;
  assign push_held[1] = out_valid & out_present & out_port;

  sgc_wrbuf u_wrbuf0 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .push_held   (push_held[0]),
    .push_valid  (push_valid[0]),
    .push_data   (out_data),
    .push_addr   (out_line),
    .push_strb   (push_strb),
    .push_poison (push_poison),
    .push_last   (push_last),
    .push_seq    (push_seq),
    .push_elem   (push_elem),
    .tag_wanted  (tag_wanted[0]),
    .tag_avail   (tag_avail[0]),
    .tag_offer   (tag_offer[0]),
    .load_line   (load_line[0]),
    .load_seq    (load_seq[0]),
    .load_elem   (load_elem[0]),
    .beat_return (beat_return[0]),
    .wr_valid    (wr0_valid),
    .wr_ready    (wr0_ready),
    .wr_addr     (wr0_addr),
    .wr_tag      (wr0_tag),
    .wr_data     (wr0_data),
    .wr_strb     (wr0_strb),
    .wr_last     (wr0_last),
    .wr_poison   (wr0_poison)
  );

  sgc_wrbuf u_wrbuf1 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .push_held   (push_held[1]),
    .push_valid  (push_valid[1]),
    .push_data   (out_data),
    .push_addr   (out_line),
    .push_strb   (push_strb),
    .push_poison (push_poison),
    .push_last   (push_last),
    .push_seq    (push_seq),
    .push_elem   (push_elem),
    .tag_wanted  (tag_wanted[1]),
    .tag_avail   (tag_avail[1]),
    .tag_offer   (tag_offer[1]),
    .load_line   (load_line[1]),
    .load_seq    (load_seq[1]),
    .load_elem   (load_elem[1]),
    .beat_return (beat_return[1]),
    .wr_valid    (wr1_valid),
    .wr_ready    (wr1_ready),
    .wr_addr     (wr1_addr),
    .wr_tag      (wr1_tag),
    .wr_data     (wr1_data),
    .wr_strb     (wr1_strb),
    .wr_last     (wr1_last),
    .wr_poison   (wr1_poison)
  );

endmodule
