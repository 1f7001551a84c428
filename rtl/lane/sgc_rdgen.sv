// =============================================================================
// sgc_rdgen.sv : element queue, line reads and read tags
// =============================================================================

module sgc_rdgen
  import sgc_pkg::*;
#(
  localparam int QUEUE_W = $clog2(LANE_QUEUE),
  localparam int SLOT_W  = $clog2(STAGE_LINES),
  localparam int STEP_W  = 12,
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LINE_W-1:0]                   port_bit,

  // element link and abort, from the port registers
  input  logic                                link_valid,
  input  logic [LINK_W-1:0]                   link_data,
  input  logic                                abort_valid,
  input  logic [ABORT_INDEX_W-1:0]            abort_entry,

  // element contexts
  output logic [LANE_QUEUE-1:0]               ctx_valid,
  output logic [LANE_QUEUE-1:0]               ctx_aborted,
  output logic [LANE_QUEUE-1:0]               ctx_issued,
  output logic [LANE_QUEUE-1:0][ENTRY_W-1:0]  ctx_entry,
  output logic [LANE_QUEUE-1:0][LINE_W-1:0]   ctx_dst_line,
  output logic [LANE_QUEUE-1:0]               ctx_dst_port,
  output logic [LANE_QUEUE-1:0][4:0]          ctx_offset,
  output logic [LANE_QUEUE-1:0]               ctx_half,
  output logic [LANE_QUEUE-1:0][4:0]          ctx_last_byte,
  output logic [LANE_QUEUE-1:0][STEP_W-1:0]   ctx_data_end,
  output logic [LANE_QUEUE-1:0][STEP_W-1:0]   ctx_source_end,
  output logic [LANE_QUEUE-1:0][STEP_W-2:0]   ctx_last_line,
  input  logic                                end_valid,
  input  logic                                poison_abort_valid,
  input  logic [QUEUE_W-1:0]                  poison_abort_elem,

  // read requests
  output logic                                rdq_valid,
  input  logic                                rdq_ready,
  output logic [LINE_W-1:0]                   rdq_addr,
  output logic [LANE_TAG_W-1:0]               rdq_tag,

  // staging slots
  output logic                                alloc_open,
  output logic [QUEUE_W-1:0]                  alloc_elem,
  output logic [SLOT_W:0]                     alloc_ptr,
  input  logic [SLOT_W:0]                     free_ptr,

  // response headers from the port registers, port N at index N
  input  logic [1:0]                          rsp_valid,
  input  logic [1:0][LANE_TAG_W-1:0]          rsp_tag,
  input  logic [1:0]                          rsp_last,
  output logic [1:0]                          rsp_push,
  output logic [1:0][SLOT_W-1:0]              rsp_slot,
  output logic [1:0][QUEUE_W-1:0]             rsp_elem,
  output logic [1:0]                          evt_drop
);

  function automatic logic [QUEUE_W-1:0] next_elem(input logic [QUEUE_W-1:0] index);
    if (index == QUEUE_W'(LANE_QUEUE - 1)) begin
      next_elem = '0;
    end else begin
      next_elem = index + 1'b1;
    end
  endfunction

  // lowest set bit, as a tree of two-way choices
  function automatic logic [LANE_TAG_W-1:0] lowest_tag(input logic [READ_TAGS-1:0] tags);
    logic [READ_TAGS-1:0]                  any;
    logic [READ_TAGS-1:0][LANE_TAG_W-1:0]  index;
    any   = tags;
    index = '0;
    for (int level = 0; level < LANE_TAG_W; level++) begin
      for (int i = 0; i < (READ_TAGS >> (level + 1)); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | LANE_TAG_W'(1 << level));
        any[i]   = any[2*i] | any[2*i+1];
      end
    end
    lowest_tag = index[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Element link
  // ---------------------------------------------------------------------------
  logic [1:0]               link_count;
  logic [3*LINK_W-1:0]      link_held;
  logic                     link_done;
  link_elem_t               link_bundle;
  elem_t                    link_elem;
  logic                     unused_link;

  assign link_done   = link_valid & (link_count == 2'd3);
  assign link_bundle = {link_data, link_held};
  assign link_elem   = link_bundle.elem;
  assign unused_link = ^{link_bundle.reserved, link_elem.src_seg, link_elem.dst_seg};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= '0;
    end else if (link_valid) begin
      link_count <= link_count + 2'd1;
    end
  end

  // beat 0 arrives first and ends up in the low bits
  always_ff @(posedge clk) begin
    if (link_valid & ~link_done) begin
      link_held <= {link_data, link_held[3*LINK_W-1:LINK_W]};
    end
  end

  // rotator step limits
  logic [LINE_W-1:0]        link_dst_line;
  logic [16:0]              byte_sum;
  logic [STEP_W-1:0]        data_end;
  logic [STEP_W-1:0]        source_end;

  assign link_dst_line = link_elem.dst_byte[BYTE_W-1:6];
  assign byte_sum      = {1'b0, link_elem.len_m1} + 17'(link_elem.dst_byte[4:0]);
  assign data_end      = byte_sum[16:5] + STEP_W'(link_elem.dst_byte[5]);
  assign source_end    = {1'b0, link_elem.len_m1[15:6], 1'b1} + STEP_W'(link_elem.dst_byte[5]);

  // ---------------------------------------------------------------------------
  // Element contexts
  // ---------------------------------------------------------------------------
  logic [QUEUE_W-1:0]                 ctx_tail;
  logic [QUEUE_W-1:0]                 ctx_head;
  logic [LANE_QUEUE-1:0][LINE_W-1:0]  ctx_src_line;
  logic [LANE_QUEUE-1:0][9:0]         ctx_src_last;
  logic                               issue_finish;
  logic [QUEUE_W-1:0]                 issue_ptr;
  logic                               link_aborted;

  assign link_aborted = abort_valid & (ENTRY_W'(abort_entry) == link_bundle.entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_tail <= '0;
      ctx_head <= '0;
    end else begin
      if (link_done) begin
        ctx_tail <= next_elem(ctx_tail);
      end
      if (end_valid) begin
        ctx_head <= next_elem(ctx_head);
      end
    end
  end

  for (genvar e = 0; e < LANE_QUEUE; e++) begin : g_ctx
    logic alloc_here;
    logic abort_here;

    assign alloc_here = link_done & (ctx_tail == QUEUE_W'(e));
    assign abort_here = (abort_valid & ctx_valid[e] & (ctx_entry[e] == ENTRY_W'(abort_entry)))
                      | (poison_abort_valid & (poison_abort_elem == QUEUE_W'(e)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_valid[e]   <= 1'b0;
        ctx_aborted[e] <= 1'b0;
        ctx_issued[e]  <= 1'b0;
        ctx_entry[e]   <= '0;
      end else if (alloc_here) begin
        ctx_valid[e]   <= 1'b1;
        ctx_aborted[e] <= link_aborted;
        ctx_issued[e]  <= 1'b0;
        ctx_entry[e]   <= link_bundle.entry;
      end else begin
        if (end_valid & (ctx_head == QUEUE_W'(e))) begin
          ctx_valid[e] <= 1'b0;
        end
        if (abort_here) begin
          ctx_aborted[e] <= 1'b1;
        end
        if (issue_finish & (issue_ptr == QUEUE_W'(e))) begin
          ctx_issued[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        ctx_src_line[e]   <= link_elem.src_line;
        ctx_src_last[e]   <= link_elem.len_m1[15:6];
        ctx_dst_line[e]   <= link_dst_line;
        ctx_dst_port[e]   <= |(link_dst_line & port_bit);
        ctx_offset[e]     <= link_elem.dst_byte[4:0];
        ctx_half[e]       <= link_elem.dst_byte[5];
        ctx_last_byte[e]  <= byte_sum[4:0];
        ctx_data_end[e]   <= data_end;
        ctx_source_end[e] <= source_end;
        ctx_last_line[e]  <= data_end[STEP_W-1:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------
  logic [READ_TAGS-1:0]               tag_busy;
  logic [READ_TAGS-1:0][SLOT_W-1:0]   tag_slot;
  logic [READ_TAGS-1:0][QUEUE_W-1:0]  tag_elem;
  logic [1:0][READ_TAGS-1:0]          tag_release;
  logic [READ_TAGS-1:0]               tag_free;
  logic [LANE_TAG_W-1:0]              tag_pick;
  logic                               tag_any;
  logic                               issue_go;

  // A tag named by a first beat this cycle can be issued again at once. The
  // release needs no lookup because releasing an idle tag changes nothing.
  assign tag_free = ~tag_busy | tag_release[0] | tag_release[1];
  assign tag_any  = |tag_free;
  assign tag_pick = lowest_tag(tag_free);

  // The entry of the tag on offer is written whether or not it is issued,
  // because that tag is idle, so only the busy bit waits for the issue.
  for (genvar t = 0; t < READ_TAGS; t++) begin : g_tag
    logic pick_here;

    assign pick_here = tag_pick == LANE_TAG_W'(t);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_busy[t] <= 1'b0;
      end else if (issue_go & pick_here) begin
        tag_busy[t] <= 1'b1;
      end else if (tag_release[0][t] | tag_release[1][t]) begin
        tag_busy[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_slot[t] <= '0;
        tag_elem[t] <= '0;
      end else if (~rdq_valid & tag_any & pick_here) begin
        tag_slot[t] <= alloc_ptr[SLOT_W-1:0];
        tag_elem[t] <= issue_ptr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response lookup
  // ---------------------------------------------------------------------------
  logic [1:0]                         rsp_first;
  logic [1:0]                         rsp_found;
  logic [1:0][SLOT_W-1:0]             look_slot;
  logic [1:0][QUEUE_W-1:0]            look_elem;
  logic [1:0]                         line_hit;
  logic [1:0][SLOT_W-1:0]             line_slot;
  logic [1:0][QUEUE_W-1:0]            line_elem;

  // a second beat 0 with the same tag in one cycle is a fabric fault, and port 1 drops it
  assign rsp_first[0] = rsp_valid[0] & ~rsp_last[0];
  assign rsp_first[1] = rsp_valid[1] & ~rsp_last[1];
  assign rsp_found[0] = rsp_first[0] & tag_busy[rsp_tag[0]];
  assign rsp_found[1] = rsp_first[1] & tag_busy[rsp_tag[1]] & ~(rsp_found[0] & (rsp_tag[0] == rsp_tag[1]));

  for (genvar p = 0; p < 2; p++) begin : g_rsp
    assign look_slot[p]   = tag_slot[rsp_tag[p]];
    assign look_elem[p]   = tag_elem[rsp_tag[p]];
    assign tag_release[p] = rsp_first[p] ? (READ_TAGS'(1) << rsp_tag[p]) : '0;
    assign rsp_push[p]    = rsp_first[p] ? rsp_found[p] : (rsp_valid[p] & line_hit[p]);
    assign rsp_slot[p]    = rsp_first[p] ? look_slot[p] : line_slot[p];
    assign rsp_elem[p]    = rsp_first[p] ? look_elem[p] : line_elem[p];

    // beat 1 follows beat 0 on the same port, after the tag is released
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_hit[p]  <= 1'b0;
        line_slot[p] <= '0;
        line_elem[p] <= '0;
        evt_drop[p]  <= 1'b0;
      end else begin
        evt_drop[p] <= rsp_first[p] & ~rsp_found[p];
        if (rsp_valid[p]) begin
          line_hit[p] <= rsp_found[p];
        end
        if (rsp_first[p]) begin
          line_slot[p] <= look_slot[p];
          line_elem[p] <= look_elem[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic                     issue_active;
  logic [LINE_W-1:0]        issue_addr;
  logic [9:0]               issue_left;
  logic [DRAIN_W-1:0]       drain_left;
  logic                     issue_load;
  logic                     issue_skip;
  logic                     issue_stop;
  logic                     issue_last;
  logic                     slot_full;

  assign issue_load   = ~issue_active & ctx_valid[issue_ptr] & ~ctx_issued[issue_ptr];
  assign issue_skip   = issue_load & ctx_aborted[issue_ptr];
  assign issue_stop   = issue_active & ctx_aborted[issue_ptr];
  assign slot_full    = (alloc_ptr[SLOT_W] != free_ptr[SLOT_W])
                      & (alloc_ptr[SLOT_W-1:0] == free_ptr[SLOT_W-1:0]);

  // a read waits for an empty output register, so reads go out at most every two cycles
  assign issue_go     = issue_active & ~ctx_aborted[issue_ptr] & ~rdq_valid
                      & (drain_left == '0) & tag_any & ~slot_full;
  assign issue_last   = issue_go & (issue_left == '0);
  assign issue_finish = issue_skip | issue_stop | issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_ptr    <= '0;
      issue_left   <= '0;
    end else begin
      if (issue_finish) begin
        issue_ptr <= next_elem(issue_ptr);
      end
      if (issue_load & ~issue_skip) begin
        issue_active <= 1'b1;
        issue_left   <= ctx_src_last[issue_ptr];
      end else if (issue_stop | issue_last) begin
        issue_active <= 1'b0;
      end else if (issue_go) begin
        issue_left <= issue_left - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_addr <= '0;
    end else if (issue_load) begin
      issue_addr <= ctx_src_line[issue_ptr];
    end else if (issue_go) begin
      issue_addr <= issue_addr + LINE_W'(1);
    end
  end

  // no request until a response of a read issued before the reset can no longer arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= DRAIN_W'(DRAIN_CYCLES);
    end else if (drain_left != '0) begin
      drain_left <= drain_left - DRAIN_W'(1);
    end
  end

  // staging slots are handed out in source order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
    end else if (issue_go) begin
      alloc_ptr <= alloc_ptr + 1'b1;
    end
  end

  assign alloc_open = ~slot_full;
  assign alloc_elem = issue_ptr;

  // read request register, loaded whenever it is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdq_valid <= 1'b0;
    end else if (issue_go) begin
      rdq_valid <= 1'b1;
    end else if (rdq_ready) begin
      rdq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdq_addr <= '0;
      rdq_tag  <= '0;
    end else if (!rdq_valid) begin
      rdq_addr <= issue_addr;
      rdq_tag  <= tag_pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Assertions are judged once a reset has been seen: before it, the state
  // is whatever the simulator started with. This flag drives nothing but
  // the assertions.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  a_queue_overflow : assert property (@(posedge clk) !reset_seen || !rst_n || !link_done || !ctx_valid[ctx_tail]);

endmodule
