// =============================================================================
// sgc_wrgen.sv : destination lines, write tags and progress to control
// =============================================================================

module sgc_wrgen
  import sgc_pkg::*;
#(
  localparam int QUEUE_W     = $clog2(LANE_QUEUE),
  localparam int SEQ_W       = 6,
  localparam int ORDER_LINES = 1 << SEQ_W
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // element contexts
  input  logic [LANE_QUEUE-1:0]               ctx_valid,
  input  logic [LANE_QUEUE-1:0]               ctx_aborted,
  input  logic [LANE_QUEUE-1:0][ENTRY_W-1:0]  ctx_entry,

  // lines landed in source order
  input  logic                                staged_valid,
  input  logic [QUEUE_W-1:0]                  staged_elem,

  // destination beats and element end markers from the rotator
  input  logic                                beat_valid,
  input  logic                                beat_present,
  input  logic [QUEUE_W-1:0]                  beat_elem,
  input  logic                                beat_last_step,
  input  logic                                beat_port,
  input  logic                                beat_index,
  input  logic [STRB_W-1:0]                   beat_strb,
  input  logic                                beat_poison,

  // write buffer pushes, with data and address straight from the rotator
  output logic [1:0]                          push_valid,
  output logic [STRB_W-1:0]                   push_strb,
  output logic                                push_poison,
  output logic                                push_last,
  output logic [SEQ_W-1:0]                    push_seq,
  output logic [QUEUE_W-1:0]                  push_elem,

  // credits back to the rotator
  output logic [1:0]                          beat_drop,
  output logic                                line_return,

  // write tags, port N at index N
  input  logic [1:0]                          tag_wanted,
  output logic [1:0]                          tag_avail,
  output logic [1:0][LANE_TAG_W-1:0]          tag_offer,
  input  logic [1:0]                          load_line,
  input  logic [1:0][SEQ_W-1:0]               load_seq,
  input  logic [1:0][QUEUE_W-1:0]             load_elem,

  // acknowledgements from the port registers
  input  logic [1:0]                          ack_valid,
  input  logic [1:0][LANE_TAG_W-1:0]          ack_tag,
  input  logic [1:0]                          ack_err,

  // progress to control
  output logic                                ctl_src_valid,
  output logic [ENTRY_W-1:0]                  ctl_src_entry,
  output logic                                ctl_dst_valid,
  output logic [ENTRY_W-1:0]                  ctl_dst_entry,
  output logic                                ctl_end_valid,
  output logic [ENTRY_W-1:0]                  ctl_end_entry,
  output logic [1:0]                          ctl_end_status,
  output logic [1:0]                          evt_drop
);

  function automatic logic [QUEUE_W-1:0] next_elem(input logic [QUEUE_W-1:0] index);
    if (index == QUEUE_W'(LANE_QUEUE - 1)) begin
      next_elem = '0;
    end else begin
      next_elem = index + 1'b1;
    end
  endfunction

  // lowest and highest set bit, as trees of two-way choices
  function automatic logic [LANE_TAG_W-1:0] lowest_tag(input logic [WRITE_TAGS-1:0] tags);
    logic [WRITE_TAGS-1:0]                  any;
    logic [WRITE_TAGS-1:0][LANE_TAG_W-1:0]  index;
    any   = tags;
    index = '0;
    for (int level = 0; level < LANE_TAG_W; level++) begin
      for (int i = 0; i < (WRITE_TAGS >> (level + 1)); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | LANE_TAG_W'(1 << level));
        any[i]   = any[2*i] | any[2*i+1];
      end
    end
    lowest_tag = index[0];
  endfunction

  function automatic logic [LANE_TAG_W-1:0] highest_tag(input logic [WRITE_TAGS-1:0] tags);
    logic [WRITE_TAGS-1:0]                  any;
    logic [WRITE_TAGS-1:0][LANE_TAG_W-1:0]  index;
    any   = tags;
    index = '0;
    for (int level = 0; level < LANE_TAG_W; level++) begin
      for (int i = 0; i < (WRITE_TAGS >> (level + 1)); i++) begin
        index[i] = any[2*i+1] ? (index[2*i+1] | LANE_TAG_W'(1 << level)) : index[2*i];
        any[i]   = any[2*i] | any[2*i+1];
      end
    end
    highest_tag = index[0];
  endfunction

  // more than one bit set, as a tree beside the two choices above
  function automatic logic several_tags(input logic [WRITE_TAGS-1:0] tags);
    logic [WRITE_TAGS-1:0]  any;
    logic [WRITE_TAGS-1:0]  many;
    any  = tags;
    many = '0;
    for (int level = 0; level < LANE_TAG_W; level++) begin
      for (int i = 0; i < (WRITE_TAGS >> (level + 1)); i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]  = any[2*i] | any[2*i+1];
      end
    end
    several_tags = many[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Line order
  // ---------------------------------------------------------------------------
  // Every destination line gets the next place in a ring in rotator order. A
  // place is done once its line is acknowledged, or at once for a line that is
  // dropped, and places leave the ring in order.
  logic [SEQ_W:0]                         order_head;
  logic [SEQ_W:0]                         order_tail;
  logic [ORDER_LINES-1:0]                 order_done;
  logic [ORDER_LINES-1:0][QUEUE_W-1:0]    order_elem;
  logic                                   order_add;
  logic                                   order_retire;
  logic [QUEUE_W-1:0]                     retire_elem;

  // ---------------------------------------------------------------------------
  // Beat entry
  // ---------------------------------------------------------------------------
  // A line's first beat is dropped when its element is aborted. Its second beat
  // follows the first, with no byte enabled once the element is aborted.
  logic                     entry_beat;
  logic                     entry_aborted;
  logic                     keep;
  logic                     line_open;
  logic [SEQ_W-1:0]         open_seq;

  assign entry_beat    = beat_valid & beat_present;
  assign entry_aborted = ctx_aborted[beat_elem];
  assign keep          = entry_beat & (beat_index ? line_open : ~entry_aborted);
  assign push_valid[0] = keep & ~beat_port;
  assign push_valid[1] = keep & beat_port;
  assign push_strb     = entry_aborted ? '0 : beat_strb;
  assign push_poison   = beat_poison & ~entry_aborted;
  assign push_last     = beat_index;
  assign push_seq      = beat_index ? open_seq : order_tail[SEQ_W-1:0];
  assign push_elem     = beat_elem;
  assign beat_drop[0]  = entry_beat & ~keep & ~beat_port;
  assign beat_drop[1]  = entry_beat & ~keep & beat_port;
  assign order_add     = entry_beat & ~beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      open_seq  <= '0;
    end else if (order_add) begin
      line_open <= ~entry_aborted;
      open_seq  <= order_tail[SEQ_W-1:0];
    end else if (entry_beat) begin
      line_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write tags
  // ---------------------------------------------------------------------------
  logic [WRITE_TAGS-1:0]              tag_busy;
  logic [WRITE_TAGS-1:0][SEQ_W-1:0]   tag_seq;
  logic [WRITE_TAGS-1:0][QUEUE_W-1:0] tag_elem;
  logic [1:0][WRITE_TAGS-1:0]         tag_release;
  logic [WRITE_TAGS-1:0]              tag_free;
  logic [1:0]                         ack_hit;
  logic [1:0][SEQ_W-1:0]              ack_seq;
  logic [1:0][QUEUE_W-1:0]            ack_elem;
  logic                               any_free;
  logic                               several_free;
  logic                               last_turn;
  logic                               last_to_zero;

  // a second acknowledgement of one tag in a cycle is a fabric fault, and port 1 drops it
  assign ack_hit[0] = ack_valid[0] & tag_busy[ack_tag[0]];
  assign ack_hit[1] = ack_valid[1] & tag_busy[ack_tag[1]] & ~(ack_hit[0] & (ack_tag[0] == ack_tag[1]));

  for (genvar p = 0; p < 2; p++) begin : g_ack
    assign ack_seq[p]     = tag_seq[ack_tag[p]];
    assign ack_elem[p]    = tag_elem[ack_tag[p]];
    assign tag_release[p] = ack_valid[p] ? (WRITE_TAGS'(1) << ack_tag[p]) : '0;
  end

  // An acknowledged tag can be offered again at once. The release needs no
  // lookup because releasing an idle tag changes nothing. Port 0 takes the
  // lowest free tag and port 1 the highest, so they meet only on a last free
  // tag. That one goes to the port with a first beat waiting, in turn when
  // both have one.
  assign tag_free     = ~tag_busy | tag_release[0] | tag_release[1];
  assign tag_offer[0] = lowest_tag(tag_free);
  assign tag_offer[1] = highest_tag(tag_free);
  assign any_free     = |tag_free;
  assign several_free = several_tags(tag_free);
  assign last_to_zero = ~tag_wanted[1] | (tag_wanted[0] & ~last_turn);
  assign tag_avail[0] = several_free | (any_free & last_to_zero);
  assign tag_avail[1] = several_free | (any_free & ~last_to_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_turn <= 1'b0;
    end else if (any_free & ~several_free & (&tag_wanted)) begin
      last_turn <= ~last_turn;
    end
  end

  // The offered tags are idle, so their entries are written every cycle and
  // only the busy bit waits for the line to be taken.
  for (genvar t = 0; t < WRITE_TAGS; t++) begin : g_tag
    logic offer0;
    logic offer1;

    assign offer0 = tag_avail[0] & (tag_offer[0] == LANE_TAG_W'(t));
    assign offer1 = tag_avail[1] & (tag_offer[1] == LANE_TAG_W'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_busy[t] <= 1'b0;
      end else if ((load_line[0] & offer0) | (load_line[1] & offer1)) begin
        tag_busy[t] <= 1'b1;
      end else if (tag_release[0][t] | tag_release[1][t]) begin
        tag_busy[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_seq[t]  <= '0;
        tag_elem[t] <= '0;
      end else if (offer0) begin
        tag_seq[t]  <= load_seq[0];
        tag_elem[t] <= load_elem[0];
      end else if (offer1) begin
        tag_seq[t]  <= load_seq[1];
        tag_elem[t] <= load_elem[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_drop <= '0;
    end else begin
      evt_drop <= ack_valid & ~ack_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Line order ring
  // ---------------------------------------------------------------------------
  assign order_retire = (order_head != order_tail) & order_done[order_head[SEQ_W-1:0]];
  assign retire_elem  = order_elem[order_head[SEQ_W-1:0]];
  assign line_return  = order_retire;

  for (genvar s = 0; s < ORDER_LINES; s++) begin : g_order
    logic add_here;
    logic ack_here;

    assign add_here = order_add & (order_tail[SEQ_W-1:0] == SEQ_W'(s));
    assign ack_here = (ack_hit[0] & (ack_seq[0] == SEQ_W'(s)))
                    | (ack_hit[1] & (ack_seq[1] == SEQ_W'(s)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_done[s] <= 1'b0;
        order_elem[s] <= '0;
      end else if (add_here) begin
        order_done[s] <= entry_aborted;
        order_elem[s] <= beat_elem;
      end else if (ack_here) begin
        order_done[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (order_add) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_retire) begin
        order_head <= order_head + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element state
  // ---------------------------------------------------------------------------
  logic [LANE_QUEUE-1:0]    emitted;
  logic [LANE_QUEUE-1:0]    write_error;
  logic [QUEUE_W-1:0]       end_ptr;
  logic                     end_valid;
  logic                     order_clear;

  for (genvar e = 0; e < LANE_QUEUE; e++) begin : g_elem
    logic error_here;

    assign error_here = (ack_hit[0] & ack_err[0] & (ack_elem[0] == QUEUE_W'(e)))
                      | (ack_hit[1] & ack_err[1] & (ack_elem[1] == QUEUE_W'(e)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        emitted[e]     <= 1'b0;
        write_error[e] <= 1'b0;
      end else if (end_valid & (end_ptr == QUEUE_W'(e))) begin
        emitted[e]     <= 1'b0;
        write_error[e] <= 1'b0;
      end else begin
        if (beat_valid & beat_last_step & (beat_elem == QUEUE_W'(e))) begin
          emitted[e] <= 1'b1;
        end
        if (error_here) begin
          write_error[e] <= 1'b1;
        end
      end
    end
  end

  // An element ends once the rotator is done with it and none of its lines is
  // left in the ring, so the end follows its last progress pulse.
  assign order_clear = (order_head == order_tail) | (retire_elem != end_ptr);
  assign end_valid   = ctx_valid[end_ptr] & emitted[end_ptr] & order_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_ptr <= '0;
    end else if (end_valid) begin
      end_ptr <= next_elem(end_ptr);
    end
  end

  // ---------------------------------------------------------------------------
  // Progress registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_src_valid  <= 1'b0;
      ctl_src_entry  <= '0;
      ctl_dst_valid  <= 1'b0;
      ctl_dst_entry  <= '0;
      ctl_end_valid  <= 1'b0;
      ctl_end_entry  <= '0;
      ctl_end_status <= LST_OK;
    end else begin
      ctl_src_valid <= staged_valid & ~ctx_aborted[staged_elem];
      ctl_dst_valid <= order_retire & ~ctx_aborted[retire_elem];
      ctl_end_valid <= end_valid;
      if (staged_valid) begin
        ctl_src_entry <= ctx_entry[staged_elem];
      end
      if (order_retire) begin
        ctl_dst_entry <= ctx_entry[retire_elem];
      end
      if (end_valid) begin
        ctl_end_entry <= ctx_entry[end_ptr];
        if (ctx_aborted[end_ptr]) begin
          ctl_end_status <= LST_POISON_READ;
        end else if (write_error[end_ptr]) begin
          ctl_end_status <= LST_WRITE_ERROR;
        end else begin
          ctl_end_status <= LST_OK;
        end
      end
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

  a_second_beat : assert property (@(posedge clk) !reset_seen || !rst_n || !(entry_beat & beat_index & ~entry_aborted) || line_open);
  a_first_beat  : assert property (@(posedge clk) !reset_seen || !rst_n || !(entry_beat & ~beat_index) || !line_open);

endmodule
