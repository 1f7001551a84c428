// =============================================================================
// sgc_dispatch.sv : element dispatch to the least loaded lane
// =============================================================================

module sgc_dispatch
  import sgc_pkg::*;
#(
  parameter int SLOT_W = 4
)
(
  input  logic                          clk,
  input  logic                          rst,

  // granted elements
  input  logic                          grant_valid,
  input  logic [ENTRY_W-1:0]            grant_entry,

  // entry read
  output logic [ENTRY_W-1:0]            read_entry,
  input  logic [LINE_W-1:0]             read_src_line,
  input  logic [BYTE_W-1:0]             read_dst_byte,
  input  logic [LEN_W-1:0]              read_dst_last_low,

  // entry state
  input  logic [HAZ_ENTRIES-1:0]        entry_valid,
  input  logic [HAZ_ENTRIES-1:0]        entry_free,
  input  logic [HAZ_ENTRIES*SLOT_W-1:0] entry_slot,
  input  logic [INFLIGHT_DESC-1:0]      slot_poisoned,

  // elements of a poisoned descriptor that never reached a lane
  output logic                          refuse_valid,
  output logic [ENTRY_W-1:0]            refuse_entry,

  // lane links
  input  logic [LANES-1:0]              end_valid,
  output logic [LANES-1:0]              lane_elem_valid,
  output logic [LANES*LINK_W-1:0]       lane_elem_data,
  output logic [LANES-1:0]              lane_abort_valid,
  output logic [LANES*ABORT_INDEX_W-1:0] lane_abort_entry,

  output logic                          busy
);

  localparam int QUEUE_W  = $clog2(HAZ_ENTRIES + 1);
  localparam int INDEX_W  = $clog2(HAZ_ENTRIES);
  localparam int CREDIT_W = $clog2(LANE_QUEUE + 1);
  localparam int LANE_W   = $clog2(LANES);
  localparam int BUNDLE_W = LINK_W * LINK_BEATS;

  // ---------------------------------------------------------------------------
  // Queue of granted entries, in grant order
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0] queue_q [HAZ_ENTRIES];
  logic [INDEX_W-1:0] queue_head_q;
  logic [INDEX_W-1:0] queue_tail_q;
  logic [QUEUE_W-1:0] queue_count_q;
  logic               queue_valid;
  logic               pop;

  assign queue_valid = queue_count_q != '0;
  assign read_entry  = queue_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + QUEUE_W'(grant_valid) - QUEUE_W'(pop);
      if (grant_valid) begin
        queue_tail_q <= (queue_tail_q == INDEX_W'(HAZ_ENTRIES - 1)) ? '0 : queue_tail_q + 1'b1;
      end
      if (pop) begin
        queue_head_q <= (queue_head_q == INDEX_W'(HAZ_ENTRIES - 1)) ? '0 : queue_head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      queue_q[queue_tail_q] <= grant_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane choice: most credit among lanes with a free link, lowest index on a tie
  // ---------------------------------------------------------------------------
  logic [CREDIT_W-1:0] credit_q [LANES];
  logic [LANES-1:0]    link_valid_q;
  logic [2:0]          link_left_q [LANES];
  logic [BUNDLE_W-1:0] link_data_q [LANES];
  logic [ENTRY_W-1:0]  link_entry_q [LANES];

  logic [LANES-1:0]    eligible;
  logic [LANES-1:0]    best;
  logic [LANE_W-1:0]   best_lane;
  logic                send;
  link_elem_t          bundle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = (credit_q[l] != '0) & (link_left_q[l] <= 3'd1);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      best[l] = eligible[l];
      for (int m = 0; m < LANES; m++) begin
        if (m < l) begin
          best[l] = best[l] & ~(eligible[m] & (credit_q[m] >= credit_q[l]));
        end else if (m > l) begin
          best[l] = best[l] & ~(eligible[m] & (credit_q[m] > credit_q[l]));
        end
      end
    end
  end

  always_comb begin
    best_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (best[l]) begin
        best_lane = LANE_W'(l);
      end
    end
  end

  // Send and refusal read a copy of each entry's poison bit registered a cycle
  // before, which keeps the table lookups off the link load enables. A
  // descriptor is poisoned once and stays so while its elements live, so the
  // copy is late by at most a cycle. In the cycle after an entry's grant the
  // copy still belongs to the entry's previous slot and is not trusted. An
  // element sent before its copy shows poison is aborted below like any sent
  // sibling, so only a known poisoned element is refused.
  logic [HAZ_ENTRIES-1:0] entry_poisoned_q;
  logic [HAZ_ENTRIES-1:0] entry_fresh_q;
  logic                   poisoned_known;

  always_ff @(posedge clk) begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      entry_poisoned_q[e] <= slot_poisoned[entry_slot[SLOT_W*e +: SLOT_W]];
      entry_fresh_q[e]    <= grant_valid & (grant_entry == ENTRY_W'(e));
    end
  end

  assign poisoned_known = entry_poisoned_q[read_entry[INDEX_W-1:0]] & ~entry_fresh_q[read_entry[INDEX_W-1:0]];
  assign refuse_valid   = queue_valid & poisoned_known;
  assign refuse_entry   = read_entry;
  assign send           = queue_valid & ~poisoned_known & (eligible != '0);
  assign pop           = refuse_valid | send;

  // segment fields are not used by a lane and go out as zero
  assign bundle.reserved      = '0;
  assign bundle.entry         = read_entry;
  assign bundle.elem.len_m1   = '0;
  assign bundle.elem.dst_byte = read_dst_byte;
  assign bundle.elem.src_line = read_src_line;
  assign bundle.elem.dst_seg  = '0;
  assign bundle.elem.src_seg  = '0;

  // ---------------------------------------------------------------------------
  // Credits and links
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        credit_q[l]    <= CREDIT_W'(LANE_QUEUE);
        link_left_q[l] <= 3'd0;
      end
      link_valid_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit_q[l] <= credit_q[l] - CREDIT_W'(send & best[l]) + CREDIT_W'(end_valid[l]);
        if (send & best[l]) begin
          link_left_q[l]  <= 3'd4;
          link_valid_q[l] <= 1'b1;
        end else if (link_left_q[l] != 3'd0) begin
          link_left_q[l]  <= link_left_q[l] - 3'd1;
          link_valid_q[l] <= link_left_q[l] != 3'd1;
        end
      end
    end
  end

  // The length travels in the last beat, so it is subtracted after the send
  // from registered ends and joins the bundle on the shift into that beat.
  localparam int LEN_LSB = ELEM_W - LEN_W - LINK_W * (LINK_BEATS - 1);

  logic [LEN_W-1:0] link_last_q  [LANES];
  logic [LEN_W-1:0] link_first_q [LANES];
  logic [LEN_W-1:0] link_len_q   [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (send & best[l]) begin
        link_data_q[l]  <= BUNDLE_W'(bundle);
        link_entry_q[l] <= read_entry;
        link_last_q[l]  <= read_dst_last_low;
        link_first_q[l] <= read_dst_byte[LEN_W-1:0];
      end else if (link_left_q[l] == 3'd2) begin
        link_data_q[l]  <= (link_data_q[l] >> LINK_W) | (BUNDLE_W'(link_len_q[l]) << LEN_LSB);
      end else if (link_left_q[l] != 3'd0) begin
        link_data_q[l]  <= link_data_q[l] >> LINK_W;
      end
      link_len_q[l] <= link_last_q[l] - link_first_q[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_elem_data[LINK_W*l +: LINK_W] = link_data_q[l][LINK_W-1:0];
    end
  end

  assign lane_elem_valid = link_valid_q;

  // ---------------------------------------------------------------------------
  // Entry state: sent, lane, abort sent
  // ---------------------------------------------------------------------------
  logic [HAZ_ENTRIES-1:0] sent_q;
  logic [HAZ_ENTRIES-1:0] abort_sent_q;
  logic [LANE_W-1:0]      lane_q [HAZ_ENTRIES];
  logic [HAZ_ENTRIES-1:0] need_abort;
  logic [HAZ_ENTRIES-1:0] abort_pick;
  logic [LANES-1:0]       abort_any;
  logic [ABORT_INDEX_W-1:0] abort_entry [LANES];

  // An abort waits for the element's last link beat, so a lane never sees an
  // abort before the element that it names.
  always_comb begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      need_abort[e] = entry_valid[e]
                    & ~entry_free[e]
                    & sent_q[e]
                    & ~abort_sent_q[e]
                    & slot_poisoned[entry_slot[SLOT_W*e +: SLOT_W]]
                    & ~(link_valid_q[lane_q[e]] & (link_entry_q[lane_q[e]] == ENTRY_W'(e)));
    end
  end

  always_comb begin
    abort_pick = '0;
    for (int l = 0; l < LANES; l++) begin
      abort_any[l]   = 1'b0;
      abort_entry[l] = '0;
      for (int e = HAZ_ENTRIES - 1; e >= 0; e--) begin
        if (need_abort[e] & (lane_q[e] == LANE_W'(l))) begin
          abort_any[l]   = 1'b1;
          abort_entry[l] = ABORT_INDEX_W'(e);
        end
      end
      for (int e = 0; e < HAZ_ENTRIES; e++) begin
        if (abort_any[l] & (abort_entry[l] == ABORT_INDEX_W'(e))) begin
          abort_pick[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q       <= '0;
      abort_sent_q <= '0;
    end else begin
      for (int e = 0; e < HAZ_ENTRIES; e++) begin
        if (grant_valid & (grant_entry == ENTRY_W'(e))) begin
          sent_q[e]       <= 1'b0;
          abort_sent_q[e] <= 1'b0;
        end else begin
          if (send & (read_entry == ENTRY_W'(e))) begin
            sent_q[e] <= 1'b1;
          end
          if (abort_pick[e]) begin
            abort_sent_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HAZ_ENTRIES; e++) begin
      if (send & (read_entry == ENTRY_W'(e))) begin
        lane_q[e] <= best_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_abort_valid <= '0;
    end else begin
      lane_abort_valid <= abort_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_abort_entry[ABORT_INDEX_W*l +: ABORT_INDEX_W] <= abort_entry[l];
    end
  end

  assign busy = queue_valid | (link_valid_q != '0);

endmodule
