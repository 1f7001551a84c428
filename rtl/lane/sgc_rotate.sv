// =============================================================================
// sgc_rotate.sv : staging reader and 32-byte destination rotator
// =============================================================================

module sgc_rotate
  import sgc_pkg::*;
#(
  localparam int QUEUE_W      = $clog2(LANE_QUEUE),
  localparam int SLOT_W       = $clog2(STAGE_LINES),
  localparam int STEP_W       = 12,
  localparam int WRITE_DEPTH  = 4,
  localparam int CREDIT_W     = $clog2(WRITE_DEPTH + 1),
  localparam int LINE_CREDITS = 64,
  localparam int LCREDIT_W    = $clog2(LINE_CREDITS + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LINE_W-1:0]                   port_bit,

  // element contexts
  input  logic [LANE_QUEUE-1:0]               ctx_valid,
  input  logic [LANE_QUEUE-1:0]               ctx_aborted,
  input  logic [LANE_QUEUE-1:0]               ctx_issued,
  input  logic [LANE_QUEUE-1:0][LINE_W-1:0]   ctx_dst_line,
  input  logic [LANE_QUEUE-1:0]               ctx_dst_port,
  input  logic [LANE_QUEUE-1:0][4:0]          ctx_offset,
  input  logic [LANE_QUEUE-1:0]               ctx_half,
  input  logic [LANE_QUEUE-1:0][4:0]          ctx_last_byte,
  input  logic [LANE_QUEUE-1:0][STEP_W-1:0]   ctx_data_end,
  input  logic [LANE_QUEUE-1:0][STEP_W-1:0]   ctx_source_end,
  input  logic [LANE_QUEUE-1:0][STEP_W-2:0]   ctx_last_line,

  // staging slots
  input  logic [SLOT_W:0]                     alloc_ptr,
  input  logic [SLOT_W:0]                     staged_ptr,
  output logic [SLOT_W:0]                     free_ptr,
  output logic                                free_valid,
  output logic [SLOT_W-1:0]                   free_slot,
  output logic [SLOT_W-1:0]                   lookup_slot,
  input  logic [QUEUE_W-1:0]                  lookup_elem,

  // staging reads
  output logic                                read_valid,
  output logic [SLOT_W-1:0]                   read_slot,
  output logic                                read_beat,
  input  logic [BEAT_W-1:0]                   read_data,
  input  logic                                read_poison,

  // credits returned by the write side
  input  logic [1:0]                          beat_return,
  input  logic [1:0]                          beat_drop,
  input  logic                                line_return,

  // destination beats and element end markers
  output logic                                out_valid,
  output logic                                out_present,
  output logic [QUEUE_W-1:0]                  out_elem,
  output logic                                out_last_step,
  output logic [LINE_W-1:0]                   out_line,
  output logic                                out_port,
  output logic                                out_index,
  output logic [BEAT_W-1:0]                   out_data,
  output logic [STRB_W-1:0]                   out_strb,
  output logic                                out_poison
);

  function automatic logic [QUEUE_W-1:0] next_elem(input logic [QUEUE_W-1:0] index);
    if (index == QUEUE_W'(LANE_QUEUE - 1)) begin
      next_elem = '0;
    end else begin
      next_elem = index + 1'b1;
    end
  endfunction

  // byte p of the result is byte (p - bytes) mod 32 of the value
  function automatic logic [BEAT_W-1:0] rotate_bytes(input logic [BEAT_W-1:0] value, input int bytes);
    rotate_bytes = (value << (8 * bytes)) | (value >> (BEAT_W - 8 * bytes));
  endfunction

  typedef struct packed {
    logic                valid;
    logic                present;
    logic [QUEUE_W-1:0]  elem;
    logic                last_step;
    logic                read;
    logic                index;
    logic [LINE_W-1:0]   line;
    logic                port;
    logic                first;
    logic                last_data;
    logic                data;
    logic [4:0]          offset;
    logic [4:0]          last_byte;
    logic                poison;
  } step_t;

  typedef struct packed {
    logic                valid;
    logic                present;
    logic [QUEUE_W-1:0]  elem;
    logic                last_step;
    logic                index;
    logic [LINE_W-1:0]   line;
    logic                port;
    logic [2:0]          fine;
    logic [STRB_W-1:0]   strb;
    logic                poison;
  } shift_t;

  // ---------------------------------------------------------------------------
  // Current element
  // ---------------------------------------------------------------------------
  // Step k of an element emits destination beat k, counted from beat 0 of its
  // first destination line, and reads source beat k - half when that exists.
  logic                     cur_valid;
  logic [QUEUE_W-1:0]       cur_elem;
  logic [LINE_W-1:0]        cur_line;
  logic                     cur_port;
  logic                     after_port;
  logic [STEP_W-1:0]        step;
  logic [4:0]               cur_offset;
  logic                     cur_half;
  logic [4:0]               cur_last_byte;
  logic [STEP_W-1:0]        cur_data_end;
  logic [STEP_W-1:0]        cur_source_end;
  logic [STEP_W-2:0]        cur_last_line;
  logic [LANE_QUEUE-1:0]    rotated;

  // step decode, with step_read, next_read and step_last kept in flops
  logic                     step_index;
  logic                     step_lead;
  logic                     step_read;
  logic                     next_read;
  logic                     step_first;
  logic                     step_data;
  logic                     step_last_data;
  logic                     step_last;
  logic                     source_beat;
  logic                     step_free;

  assign step_index     = step[0];
  assign step_lead      = cur_half & (step == '0);
  assign step_first     = step == STEP_W'(cur_half);
  assign step_data      = ~step_lead & (step <= cur_data_end);
  assign step_last_data = step == cur_data_end;
  assign source_beat    = step[0] ^ cur_half;
  assign step_free      = step_read & (source_beat | step_last);

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  logic [1:0][CREDIT_W-1:0] beat_credit;
  logic [LCREDIT_W-1:0]     line_credit;
  logic                     aborted;
  logic                     line_ready;
  logic                     credit_ok;
  logic                     go;
  logic                     slot_mine;
  logic                     drain_free;
  logic                     drain_done;
  logic                     step_finish;
  logic                     finish;
  logic [QUEUE_W-1:0]       load_elem;
  logic                     load;

  // A destination line's first beat goes only once every source line that
  // the two beats of the line read is staged: the slot at free_ptr when
  // either beat reads, and the slot after it too when the first beat frees
  // its slot and the second beat reads on. A line thus never starts without
  // a staged source line, and its second beat can always follow at once.
  // An aborted element first closes an open destination line with an empty
  // second beat, then frees its remaining slots as their responses land.
  logic [SLOT_W:0]          free_ptr_next;
  logic                     staged_one;
  logic                     staged_two;
  logic                     need_one;
  logic                     need_two;

  assign staged_one  = free_ptr != staged_ptr;
  assign staged_two  = staged_one & (free_ptr_next != staged_ptr);
  assign need_one    = step_read | (~step_index & next_read);
  assign need_two    = ~step_index & step_free & next_read;
  assign aborted     = ctx_aborted[cur_elem];
  assign line_ready  = (~need_one | staged_one) & (~need_two | staged_two);
  assign credit_ok   = (beat_credit[cur_port] != '0) & (step_index | (line_credit != '0));
  assign go          = cur_valid & credit_ok & (aborted ? step_index : line_ready);

  assign lookup_slot = free_ptr[SLOT_W-1:0];
  assign slot_mine   = (free_ptr != alloc_ptr) & (lookup_elem == cur_elem);
  assign drain_free  = cur_valid & aborted & ~step_index & slot_mine & (free_ptr != staged_ptr);
  assign drain_done  = cur_valid & aborted & ~step_index & ctx_issued[cur_elem] & ~slot_mine;
  assign step_finish = go & ~aborted & step_last;
  assign finish      = step_finish | drain_done;

  // Whether the current and the following element can be loaded comes from
  // flops. The next element follows a last step at once and a drain a cycle
  // later, to keep the slot lookup of the drain off the load path.
  logic                     cur_ready;
  logic                     next_ready;

  assign cur_ready   = ctx_valid[cur_elem] & ~rotated[cur_elem];
  assign next_ready  = ctx_valid[next_elem(cur_elem)] & ~rotated[next_elem(cur_elem)];
  assign load_elem   = step_finish ? next_elem(cur_elem) : cur_elem;
  assign load        = step_finish ? next_ready : (~cur_valid & cur_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_elem  <= '0;
    end else begin
      if (finish) begin
        cur_elem <= next_elem(cur_elem);
      end
      if (load) begin
        cur_valid <= 1'b1;
      end else if (finish) begin
        cur_valid <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < LANE_QUEUE; e++) begin : g_rotated
    always_ff @(posedge clk) begin
      if (!rst_n || !ctx_valid[e]) begin
        rotated[e] <= 1'b0;
      end else if (finish & (cur_elem == QUEUE_W'(e))) begin
        rotated[e] <= 1'b1;
      end
    end
  end

  // element parameters and step count
  logic [LINE_W-1:0]        next_line;
  logic [LINE_W-1:0]        following_line;

  assign next_line = load ? ctx_dst_line[load_elem] : following_line;

  // The port of the following line is worked out from the registered line, a
  // cycle before the line's first step can need it.
  assign following_line = cur_line + LINE_W'(1);

  always_ff @(posedge clk) begin
    after_port <= |(following_line & port_bit);
  end

  // flags of the following step, worked out beside the step decision
  logic                     read_after;
  logic                     last_after;

  assign read_after = step < cur_source_end;
  assign last_after = step == {cur_last_line, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_read <= 1'b0;
      next_read <= 1'b0;
      step_last <= 1'b0;
    end else if (load) begin
      step_read <= ~ctx_half[load_elem];
      next_read <= ctx_source_end[load_elem] != '0;
      step_last <= 1'b0;
    end else if (go) begin
      step_read <= read_after;
      next_read <= (step + STEP_W'(1)) < cur_source_end;
      step_last <= last_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step           <= '0;
      cur_port       <= 1'b0;
      cur_offset     <= '0;
      cur_half       <= 1'b0;
      cur_last_byte  <= '0;
      cur_data_end   <= '0;
      cur_source_end <= '0;
      cur_last_line  <= '0;
    end else if (load) begin
      step           <= '0;
      cur_port       <= ctx_dst_port[load_elem];
      cur_offset     <= ctx_offset[load_elem];
      cur_half       <= ctx_half[load_elem];
      cur_last_byte  <= ctx_last_byte[load_elem];
      cur_data_end   <= ctx_data_end[load_elem];
      cur_source_end <= ctx_source_end[load_elem];
      cur_last_line  <= ctx_last_line[load_elem];
    end else if (go) begin
      step <= step + STEP_W'(1);
      if (step_index) begin
        cur_port <= after_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load | (go & step_index)) begin
      cur_line <= next_line;
    end
  end

  // Every beat holds a place in its port's write buffer from its step until it
  // leaves the buffer, and every line a place in the acknowledgement order.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    logic take;

    assign take = go & (cur_port == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_credit[p] <= CREDIT_W'(WRITE_DEPTH);
      end else begin
        beat_credit[p] <= beat_credit[p] - CREDIT_W'(take) + CREDIT_W'(beat_return[p]) + CREDIT_W'(beat_drop[p]);
      end
    end
  end

  logic                     line_take;

  assign line_take = go & ~step_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= LCREDIT_W'(LINE_CREDITS);
    end else begin
      line_credit <= line_credit - LCREDIT_W'(line_take) + LCREDIT_W'(line_return);
    end
  end

  // ---------------------------------------------------------------------------
  // Staging reads and slot release
  // ---------------------------------------------------------------------------
  // the macro is read ahead of the step, and only a step keeps the data
  assign read_valid = cur_valid & ~aborted & step_read;
  assign read_slot  = free_ptr[SLOT_W-1:0];
  assign read_beat  = source_beat;
  assign free_valid = (go & ~aborted & step_free) | drain_free;
  assign free_slot  = free_ptr[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr      <= '0;
      free_ptr_next <= (SLOT_W + 1)'(1);
    end else if (free_valid) begin
      free_ptr      <= free_ptr_next;
      free_ptr_next <= free_ptr_next + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline stage 1: macro read
  // ---------------------------------------------------------------------------
  step_t                    issue_meta;
  step_t                    read_meta;

  always_comb begin
    issue_meta           = '0;
    issue_meta.valid     = go | drain_done;
    issue_meta.present   = go;
    issue_meta.elem      = cur_elem;
    issue_meta.last_step = finish;
    issue_meta.read      = go & ~aborted & step_read;
    issue_meta.index     = step_index;
    issue_meta.line      = cur_line;
    issue_meta.port      = cur_port;
    issue_meta.first     = step_first;
    issue_meta.last_data = step_last_data;
    issue_meta.data      = step_data & ~aborted;
    issue_meta.offset    = cur_offset;
    issue_meta.last_byte = cur_last_byte;
    issue_meta.poison    = read_poison & step_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_meta <= '0;
    end else begin
      read_meta <= issue_meta;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline stage 2: macro output register
  // ---------------------------------------------------------------------------
  step_t                    beat_meta;
  logic [BEAT_W-1:0]        beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_meta <= '0;
    end else begin
      beat_meta <= read_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (read_meta.read) begin
      beat_data <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline stage 3: join, coarse rotate, byte enables and poison
  // ---------------------------------------------------------------------------
  // Destination byte p takes source byte p - offset of the current beat, or of
  // the previous beat when p < offset. The join is done before rotating: byte q
  // of the joined beat comes from the previous beat when q >= 32 - offset.
  logic [BEAT_W-1:0]        prev_data;
  logic                     prev_poison;
  logic [STRB_W-1:0]        low_mask;
  logic [STRB_W-1:0]        last_mask;
  logic [STRB_W-1:0]        strb;
  logic                     poison;
  logic [BEAT_W-1:0]        joined;
  logic [BEAT_W-1:0]        coarse;
  shift_t                   shift_meta;
  shift_t                   shift_next;
  logic [BEAT_W-1:0]        shift_data;

  assign low_mask  = (STRB_W'(1) << beat_meta.offset) - STRB_W'(1);
  assign last_mask = {STRB_W{1'b1}} >> (5'd31 - beat_meta.last_byte);

  for (genvar b = 0; b < STRB_W; b++) begin : g_join
    assign joined[8*b +: 8] = low_mask[STRB_W-1-b] ? prev_data[8*b +: 8] : beat_data[8*b +: 8];
  end

  always_comb begin
    strb = '0;
    if (beat_meta.data) begin
      strb = '1;
      if (beat_meta.first) begin
        strb = strb & ~low_mask;
      end
      if (beat_meta.last_data) begin
        strb = strb & last_mask;
      end
    end
  end

  // a beat is poisoned when it writes a byte of a poisoned source line
  assign poison = (prev_poison & |(strb & low_mask)) | (beat_meta.poison & |(strb & ~low_mask));

  // coarse rotate by 16 and 8 bytes
  logic [BEAT_W-1:0]        half_turn;

  assign half_turn = beat_meta.offset[4] ? rotate_bytes(joined, 16) : joined;
  assign coarse    = beat_meta.offset[3] ? rotate_bytes(half_turn, 8) : half_turn;

  always_comb begin
    shift_next           = '0;
    shift_next.valid     = beat_meta.valid;
    shift_next.present   = beat_meta.present;
    shift_next.elem      = beat_meta.elem;
    shift_next.last_step = beat_meta.last_step;
    shift_next.index     = beat_meta.index;
    shift_next.line      = beat_meta.line;
    shift_next.port      = beat_meta.port;
    shift_next.fine      = beat_meta.offset[2:0];
    shift_next.strb      = strb;
    shift_next.poison    = poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_poison <= 1'b0;
    end else if (beat_meta.read) begin
      prev_poison <= beat_meta.poison;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_meta.read) begin
      prev_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_meta <= '0;
    end else begin
      shift_meta <= shift_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_meta.present) begin
      shift_data <= coarse;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline stage 4: fine rotate, into the write buffers
  // ---------------------------------------------------------------------------
  logic [BEAT_W-1:0]        by_four;
  logic [BEAT_W-1:0]        by_two;

  assign by_four  = shift_meta.fine[2] ? rotate_bytes(shift_data, 4) : shift_data;
  assign by_two   = shift_meta.fine[1] ? rotate_bytes(by_four, 2) : by_four;
  assign out_data = shift_meta.fine[0] ? rotate_bytes(by_two, 1) : by_two;

  assign out_valid     = shift_meta.valid;
  assign out_present   = shift_meta.present;
  assign out_elem      = shift_meta.elem;
  assign out_last_step = shift_meta.last_step;
  assign out_line      = shift_meta.line;
  assign out_port      = shift_meta.port;
  assign out_index     = shift_meta.index;
  assign out_strb      = shift_meta.strb;
  assign out_poison    = shift_meta.poison;

endmodule
