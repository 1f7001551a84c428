// =============================================================================
// sgc_hazard.sv : in-flight copy tracker and ordering check
// =============================================================================

module sgc_hazard
  import sgc_pkg::*;
#(
  parameter int SLOT_W = 4,
  parameter int EVENTS = LANES + 1
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          drain_done,

  // checked elements
  input  logic                          push_valid,
  output logic                          push_ready,
  input  logic [SLOT_W-1:0]             push_slot,
  input  logic                          push_index,
  input  logic [LINE_W-1:0]             push_src_line,
  input  logic [LINE_W-1:0]             push_src_last,
  input  logic [BYTE_W-1:0]             push_dst_byte,
  input  logic [BYTE_W-1:0]             push_dst_last,

  // granted elements
  output logic                          grant_valid,
  output logic [ENTRY_W-1:0]            grant_entry,

  // entry read for dispatch
  input  logic [ENTRY_W-1:0]            read_entry,
  output logic [LINE_W-1:0]             read_src_line,
  output logic [BYTE_W-1:0]             read_dst_byte,
  output logic [LEN_W-1:0]              read_dst_last_low,

  // entry state
  output logic [HAZ_ENTRIES-1:0]        entry_valid,
  output logic [HAZ_ENTRIES-1:0]        entry_free,
  output logic [HAZ_ENTRIES*SLOT_W-1:0] entry_slot,

  // refusals from dispatch
  input  logic                          refuse_valid,
  input  logic [ENTRY_W-1:0]            refuse_entry,

  // lane progress, already registered
  input  logic [LANES-1:0]              src_valid,
  input  logic [LANES*ENTRY_W-1:0]      src_entry,
  input  logic [LANES-1:0]              dst_valid,
  input  logic [LANES*ENTRY_W-1:0]      dst_entry,
  input  logic [LANES-1:0]              end_valid,
  input  logic [LANES*ENTRY_W-1:0]      end_entry,
  input  logic [LANES*2-1:0]            end_status,

  // element ends, one event per lane and one for a refusal
  output logic [EVENTS-1:0]             done_valid,
  output logic [EVENTS*SLOT_W-1:0]      done_slot,
  output logic [EVENTS-1:0]             done_index,
  output logic [EVENTS*2-1:0]           done_status,

  // ordering port
  input  logic                          ord_req_valid,
  output logic                          ord_req_ready,
  input  logic [LINE_W-1:0]             ord_req_addr,
  input  logic [HOST_W-1:0]             ord_req_host,
  output logic                          ord_gnt_valid,
  input  logic                          ord_gnt_ready,
  output logic [LINE_W-1:0]             ord_gnt_addr,
  output logic [HOST_W-1:0]             ord_gnt_host,

  output logic                          busy
);

  localparam int N       = HAZ_ENTRIES;
  localparam int R       = ORD_HELD;
  localparam int INDEX_W = $clog2(N);

  // An element spans at most 1,025 lines, and a progress pointer stays within
  // its range plus one, so a line and a pointer of one entry are always less
  // than 2,048 apart. Pointers are kept in their low 12 bits. Whether a line
  // is at or past the pointer needs all 12, equality needs only the low 11.
  localparam int PTR_W = 12;
  localparam int EQ_W  = PTR_W - 1;

  // ---------------------------------------------------------------------------
  // Comparators
  // ---------------------------------------------------------------------------
  // Magnitude compares are built as a tree of per-bit greater and equal terms,
  // so that no adder carry chain sits on the check paths. Each step joins the
  // group at bit i with the one above it, and only the groups that start at a
  // multiple of twice the span are used further.
  function automatic logic at_most(input logic [BYTE_W-1:0] a, input logic [BYTE_W-1:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {{(64-BYTE_W){1'b0}}, a & ~b};
    equal   = {{(64-BYTE_W){1'b1}}, ~(a ^ b)};
    for (int span = 1; span < 64; span = span * 2) begin
      greater = (greater >> span) | ((equal >> span) & greater);
      equal   = (equal >> span) & equal;
    end
    return ~greater[0];
  endfunction

  // line at or past a pointer, both within 2,048 lines of each other
  function automatic logic at_or_past(input logic [PTR_W-1:0] line, input logic [PTR_W-1:0] pointer);
    logic below;
    below = ~at_most(BYTE_W'(pointer[EQ_W-1:0]), BYTE_W'(line[EQ_W-1:0]));
    return ~(line[EQ_W] ^ pointer[EQ_W] ^ below);
  endfunction

  // new destination against the other's source by line and its destination by
  // byte, new source against the other's destination by line
  function automatic logic overlaps(
    input logic [LINE_W-1:0] new_src_first,
    input logic [LINE_W-1:0] new_src_last,
    input logic [BYTE_W-1:0] new_dst_first,
    input logic [BYTE_W-1:0] new_dst_last,
    input logic [LINE_W-1:0] old_src_first,
    input logic [LINE_W-1:0] old_src_last,
    input logic [BYTE_W-1:0] old_dst_first,
    input logic [BYTE_W-1:0] old_dst_last
  );
    logic write_read;
    logic write_write;
    logic read_write;
    write_read  = at_most(BYTE_W'(new_dst_first[BYTE_W-1:6]), BYTE_W'(old_src_last))
                & at_most(BYTE_W'(old_src_first), BYTE_W'(new_dst_last[BYTE_W-1:6]));
    write_write = at_most(new_dst_first, old_dst_last)
                & at_most(old_dst_first, new_dst_last);
    read_write  = at_most(BYTE_W'(new_src_first), BYTE_W'(old_dst_last[BYTE_W-1:6]))
                & at_most(BYTE_W'(old_dst_first[BYTE_W-1:6]), BYTE_W'(new_src_last));
    return write_read | write_write | read_write;
  endfunction

  // element reads or writes the line, destination range in lines
  function automatic logic covers(
    input logic [LINE_W-1:0] src_first,
    input logic [LINE_W-1:0] src_last,
    input logic [LINE_W-1:0] dst_first,
    input logic [LINE_W-1:0] dst_last,
    input logic [LINE_W-1:0] line
  );
    logic reads;
    logic writes;
    reads  = at_most(BYTE_W'(src_first), BYTE_W'(line))
           & at_most(BYTE_W'(line), BYTE_W'(src_last));
    writes = at_most(BYTE_W'(dst_first), BYTE_W'(line))
           & at_most(BYTE_W'(line), BYTE_W'(dst_last));
    return reads | writes;
  endfunction

  // ---------------------------------------------------------------------------
  // Element under check, with two registers in front
  // ---------------------------------------------------------------------------
  logic                  check_valid_q;
  logic [SLOT_W-1:0]     check_slot_q;
  logic                  check_index_q;
  logic [LINE_W-1:0]     check_src_first_q;
  logic [LINE_W-1:0]     check_src_last_q;
  logic [BYTE_W-1:0]     check_dst_first_q;
  logic [BYTE_W-1:0]     check_dst_last_q;

  logic                  front_valid_q;
  logic [SLOT_W-1:0]     front_slot_q;
  logic                  front_index_q;
  logic [LINE_W-1:0]     front_src_first_q;
  logic [LINE_W-1:0]     front_src_last_q;
  logic [BYTE_W-1:0]     front_dst_first_q;
  logic [BYTE_W-1:0]     front_dst_last_q;

  logic                  skid_valid_q;
  logic [SLOT_W-1:0]     skid_slot_q;
  logic                  skid_index_q;
  logic [LINE_W-1:0]     skid_src_first_q;
  logic [LINE_W-1:0]     skid_src_last_q;
  logic [BYTE_W-1:0]     skid_dst_first_q;
  logic [BYTE_W-1:0]     skid_dst_last_q;

  // conflicts of the element under check, found in the cycle before
  logic [N-1:0]          entry_hit_q;
  logic [R-1:0]          held_hit_q;

  // element granted in the cycle before, and the entry it was written to
  logic                  prev_valid_q;
  logic [N-1:0]          prev_onehot_q;
  logic [LINE_W-1:0]     prev_src_first_q;
  logic [LINE_W-1:0]     prev_src_last_q;
  logic [BYTE_W-1:0]     prev_dst_first_q;
  logic [BYTE_W-1:0]     prev_dst_last_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [N-1:0]          valid_q;
  logic [LINE_W-1:0]     src_first_q [N];
  logic [LINE_W-1:0]     src_last_q  [N];
  logic [BYTE_W-1:0]     dst_first_q [N];
  logic [BYTE_W-1:0]     dst_last_q  [N];
  logic [PTR_W-1:0]      src_ptr_q   [N];
  logic [PTR_W-1:0]      dst_ptr_q   [N];
  logic [SLOT_W-1:0]     slot_q      [N];
  logic [N-1:0]          index_q;

  // next free entry, chosen one cycle ahead
  logic                  free_any_q;
  logic [N-1:0]          free_onehot_q;
  logic [ENTRY_W-1:0]    free_index_q;

  // ---------------------------------------------------------------------------
  // Ordering requests
  // ---------------------------------------------------------------------------
  logic                  in_ready_q;
  logic                  in_valid_q;
  logic [LINE_W-1:0]     in_line_q;
  logic [LINE_W-1:0]     in_check_line_q;
  logic [HOST_W-1:0]     in_host_q;

  logic [R-1:0]          held_valid_q;
  logic [LINE_W-1:0]     held_line_q  [R];
  logic [HOST_W-1:0]     held_host_q  [R];
  logic [N-1:0]          src_hold_q   [R];
  logic [N-1:0]          dst_hold_q   [R];
  logic [R-1:0]          older_q      [R];

  // ---------------------------------------------------------------------------
  // Lane progress decode
  // ---------------------------------------------------------------------------
  logic [N-1:0]          src_step;
  logic [N-1:0]          dst_step;
  logic [N-1:0]          end_hit;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      src_step[e] = 1'b0;
      dst_step[e] = 1'b0;
      end_hit[e]  = refuse_valid & (refuse_entry == ENTRY_W'(e));
      for (int l = 0; l < LANES; l++) begin
        src_step[e] = src_step[e] | (src_valid[l] & (src_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e)));
        dst_step[e] = dst_step[e] | (dst_valid[l] & (dst_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e)));
        end_hit[e]  = end_hit[e]  | (end_valid[l] & (end_entry[ENTRY_W*l +: ENTRY_W] == ENTRY_W'(e)));
      end
    end
  end

  assign entry_free  = end_hit & valid_q;
  assign entry_valid = valid_q;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  // The wide compares were made in the cycle before (entry_hit_q, held_hit_q).
  // Only two things can have joined since: the entry written in the cycle
  // before, which is compared from its own copy, and the request now in the
  // compare stage, which is ordered first, so a matching element waits for
  // its grant.
  logic [LINE_W-1:0]     check_dst_first_line;
  logic [LINE_W-1:0]     check_dst_last_line;
  logic                  prev_match;
  logic                  in_match;
  logic                  grant;
  logic [N-1:0]          entry_write;

  assign check_dst_first_line = check_dst_first_q[BYTE_W-1:6];
  assign check_dst_last_line  = check_dst_last_q[BYTE_W-1:6];

  assign prev_match = overlaps(check_src_first_q, check_src_last_q, check_dst_first_q, check_dst_last_q,
                               prev_src_first_q, prev_src_last_q, prev_dst_first_q, prev_dst_last_q);
  assign in_match   = covers(check_src_first_q, check_src_last_q, check_dst_first_line, check_dst_last_line,
                             in_check_line_q);

  assign grant       = check_valid_q
                     & free_any_q
                     & (entry_hit_q == '0)
                     & (held_hit_q == '0)
                     & ~(prev_valid_q & prev_match)
                     & ~(in_valid_q & in_match);
  assign entry_write = grant ? free_onehot_q : '0;
  assign grant_valid = grant;
  assign grant_entry = free_index_q;

  // ---------------------------------------------------------------------------
  // Free entry choice
  // ---------------------------------------------------------------------------
  // Both candidates come from this cycle's flops. After a grant the entry just
  // written is left out, so the next element never lands on it, and an entry
  // that frees this cycle is offered from the next cycle on.
  logic [N-1:0]          avail;
  logic [N-1:0]          avail_other;
  logic [N-1:0]          lowest;
  logic [N-1:0]          lowest_other;
  logic [ENTRY_W-1:0]    lowest_index;
  logic [ENTRY_W-1:0]    lowest_other_index;

  assign avail       = ~valid_q;
  assign avail_other = avail & ~free_onehot_q;

  always_comb begin
    logic below;
    logic below_other;
    below       = 1'b0;
    below_other = 1'b0;
    for (int e = 0; e < N; e++) begin
      lowest[e]       = avail[e] & ~below;
      lowest_other[e] = avail_other[e] & ~below_other;
      below           = below | avail[e];
      below_other     = below_other | avail_other[e];
    end
  end

  always_comb begin
    lowest_index       = '0;
    lowest_other_index = '0;
    for (int e = 0; e < N; e++) begin
      if (lowest[e]) begin
        lowest_index = ENTRY_W'(e);
      end
      if (lowest_other[e]) begin
        lowest_other_index = ENTRY_W'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element under check, front and skid registers
  // ---------------------------------------------------------------------------
  // The check register loads only from the front register, so the element
  // that it will hold next comes straight from flops to the wide compares.
  // The front register takes the skid register's element first, else the
  // pushed one. The skid register takes every push and holds it only while
  // the front register is occupied and stays.
  logic                  check_load;
  logic                  front_load;
  logic                  take_push;
  logic [LINE_W-1:0]     front_dst_first_line;
  logic [LINE_W-1:0]     front_dst_last_line;

  assign push_ready = ~skid_valid_q;
  assign take_push  = push_valid & push_ready;
  assign check_load = ~check_valid_q | grant;
  assign front_load = check_load | ~front_valid_q;

  assign front_dst_first_line = front_dst_first_q[BYTE_W-1:6];
  assign front_dst_last_line  = front_dst_last_q[BYTE_W-1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
      front_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      if (check_load) begin
        check_valid_q <= front_valid_q;
      end
      if (front_load) begin
        front_valid_q <= skid_valid_q | take_push;
        skid_valid_q  <= 1'b0;
      end else if (take_push) begin
        skid_valid_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_slot_q      <= front_slot_q;
      check_index_q     <= front_index_q;
      check_src_first_q <= front_src_first_q;
      check_src_last_q  <= front_src_last_q;
      check_dst_first_q <= front_dst_first_q;
      check_dst_last_q  <= front_dst_last_q;
    end
    if (front_load) begin
      front_slot_q      <= skid_valid_q ? skid_slot_q      : push_slot;
      front_index_q     <= skid_valid_q ? skid_index_q     : push_index;
      front_src_first_q <= skid_valid_q ? skid_src_first_q : push_src_line;
      front_src_last_q  <= skid_valid_q ? skid_src_last_q  : push_src_last;
      front_dst_first_q <= skid_valid_q ? skid_dst_first_q : push_dst_byte;
      front_dst_last_q  <= skid_valid_q ? skid_dst_last_q  : push_dst_last;
    end
    if (take_push) begin
      skid_slot_q      <= push_slot;
      skid_index_q     <= push_index;
      skid_src_first_q <= push_src_line;
      skid_src_last_q  <= push_src_last;
      skid_dst_first_q <= push_dst_byte;
      skid_dst_last_q  <= push_dst_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Conflicts for the next cycle
  // ---------------------------------------------------------------------------
  // An entering element is compared with every entry and request that will
  // still be there in the next cycle. An element that stays keeps its own hit
  // bits, which only clear as entries free and requests leave, and adds the
  // two matches that the grant term checked in this cycle. Entries are written
  // only by a grant, so no other entry can appear while an element waits.
  logic [R-1:0]          leave;
  logic [R-1:0]          arrive_slot;
  logic [N-1:0]          enter_entry_hit;
  logic [R-1:0]          enter_held_hit;
  logic [N-1:0]          stay_entry_hit;
  logic [R-1:0]          stay_held_hit;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      enter_entry_hit[e] = valid_q[e]
                         & ~end_hit[e]
                         & overlaps(front_src_first_q, front_src_last_q, front_dst_first_q, front_dst_last_q,
                                    src_first_q[e], src_last_q[e], dst_first_q[e], dst_last_q[e]);
      stay_entry_hit[e]  = (entry_hit_q[e] | (prev_valid_q & prev_onehot_q[e] & prev_match))
                         & ~end_hit[e];
    end
  end

  always_comb begin
    for (int r = 0; r < R; r++) begin
      if (arrive_slot[r]) begin
        enter_held_hit[r] = covers(front_src_first_q, front_src_last_q, front_dst_first_line, front_dst_last_line,
                                   in_line_q);
        stay_held_hit[r]  = in_match;
      end else begin
        enter_held_hit[r] = held_valid_q[r]
                          & ~leave[r]
                          & covers(front_src_first_q, front_src_last_q, front_dst_first_line, front_dst_last_line,
                                   held_line_q[r]);
        stay_held_hit[r]  = held_hit_q[r] & ~leave[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      entry_hit_q <= enter_entry_hit;
      held_hit_q  <= enter_held_hit;
    end else begin
      entry_hit_q <= stay_entry_hit;
      held_hit_q  <= stay_held_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid_q <= 1'b0;
    end else begin
      prev_valid_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    prev_onehot_q    <= free_onehot_q;
    prev_src_first_q <= check_src_first_q;
    prev_src_last_q  <= check_src_last_q;
    prev_dst_first_q <= check_dst_first_q;
    prev_dst_last_q  <= check_dst_last_q;
  end

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q       <= '0;
      free_any_q    <= 1'b1;
      free_onehot_q <= N'(1);
      free_index_q  <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (entry_write[e]) begin
          valid_q[e] <= 1'b1;
        end else if (end_hit[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
      if (grant) begin
        free_any_q    <= avail_other != '0;
        free_onehot_q <= lowest_other;
        free_index_q  <= lowest_other_index;
      end else begin
        free_any_q    <= avail != '0;
        free_onehot_q <= lowest;
        free_index_q  <= lowest_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry contents and progress pointers
  // ---------------------------------------------------------------------------
  // The offered entry is free, so it takes the element under check in every
  // cycle whether or not the element is granted. Only the valid bit waits for
  // the grant, which keeps the grant off the wide load enables.
  logic [N-1:0]          entry_load;

  assign entry_load = check_valid_q ? free_onehot_q : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (entry_load[e]) begin
        src_first_q[e] <= check_src_first_q;
        src_last_q[e]  <= check_src_last_q;
        dst_first_q[e] <= check_dst_first_q;
        dst_last_q[e]  <= check_dst_last_q;
        slot_q[e]      <= check_slot_q;
        index_q[e]     <= check_index_q;
        src_ptr_q[e]   <= check_src_first_q[PTR_W-1:0];
        dst_ptr_q[e]   <= check_dst_first_line[PTR_W-1:0];
      end else begin
        if (src_step[e]) begin
          src_ptr_q[e] <= src_ptr_q[e] + PTR_W'(1);
        end
        if (dst_step[e]) begin
          dst_ptr_q[e] <= dst_ptr_q[e] + PTR_W'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry read and element ends
  // ---------------------------------------------------------------------------
  logic [INDEX_W-1:0]    read_index;
  logic [INDEX_W-1:0]    refuse_index;
  logic [INDEX_W-1:0]    end_index [LANES];

  assign read_index   = read_entry[INDEX_W-1:0];
  assign refuse_index = refuse_entry[INDEX_W-1:0];

  // upper index bits are zero below 16 entries
  logic unused_read_bits;
  assign unused_read_bits = ^read_entry;

  assign read_src_line     = src_first_q[read_index];
  assign read_dst_byte     = dst_first_q[read_index];
  assign read_dst_last_low = dst_last_q[read_index][LEN_W-1:0];

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_slot[SLOT_W*e +: SLOT_W] = slot_q[e];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      end_index[l]                  = end_entry[ENTRY_W*l +: INDEX_W];
      done_valid[l]                 = end_valid[l] & valid_q[end_index[l]];
      done_slot[SLOT_W*l +: SLOT_W] = slot_q[end_index[l]];
      done_index[l]                 = index_q[end_index[l]];
      done_status[2*l +: 2]         = end_status[2*l +: 2];
    end
    done_valid[LANES]                 = refuse_valid;
    done_slot[SLOT_W*LANES +: SLOT_W] = slot_q[refuse_index];
    done_index[LANES]                 = index_q[refuse_index];
    done_status[2*LANES +: 2]         = LST_POISON_READ;
  end

  // ---------------------------------------------------------------------------
  // Ordering request arrival
  // ---------------------------------------------------------------------------
  // The mask is formed in the compare stage from this cycle's entry flops, so
  // the entry written in the cycle before is already in it. An element written
  // in this same cycle cannot cover the line, because in_match holds it back.
  logic                  accept;
  logic [N-1:0]          arrive_src;
  logic [N-1:0]          arrive_dst;
  logic [R-1:0]          held_free;
  logic [R-1:0]          held_valid_next;
  logic [$clog2(R+1)-1:0] free_count_next;

  assign ord_req_ready = in_ready_q & ~rst;
  assign accept        = ord_req_valid & ord_req_ready;

  // entries whose range holds the line at or past their pointer, after this
  // cycle's step
  always_comb begin
    for (int e = 0; e < N; e++) begin
      arrive_src[e] = valid_q[e]
                    & ~end_hit[e]
                    & at_most(BYTE_W'(src_first_q[e]), BYTE_W'(in_line_q))
                    & at_most(BYTE_W'(in_line_q), BYTE_W'(src_last_q[e]))
                    & at_or_past(in_line_q[PTR_W-1:0], src_ptr_q[e])
                    & ~(src_step[e] & (src_ptr_q[e][EQ_W-1:0] == in_line_q[EQ_W-1:0]));
      arrive_dst[e] = valid_q[e]
                    & ~end_hit[e]
                    & at_most(BYTE_W'(dst_first_q[e][BYTE_W-1:6]), BYTE_W'(in_line_q))
                    & at_most(BYTE_W'(in_line_q), BYTE_W'(dst_last_q[e][BYTE_W-1:6]))
                    & at_or_past(in_line_q[PTR_W-1:0], dst_ptr_q[e])
                    & ~(dst_step[e] & (dst_ptr_q[e][EQ_W-1:0] == in_line_q[EQ_W-1:0]));
    end
  end

  assign held_free = ~held_valid_q;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int r = 0; r < R; r++) begin
      arrive_slot[r] = in_valid_q & held_free[r] & ~below;
      below          = below | held_free[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Held request upkeep and grant choice
  // ---------------------------------------------------------------------------
  // A masked entry's pointer never passes the line without stepping onto it,
  // so its bit clears on the step taken with the pointer at the line.
  logic [N-1:0]          src_pass [R];
  logic [N-1:0]          dst_pass [R];
  logic [N-1:0]          src_hold_next [R];
  logic [N-1:0]          dst_hold_next [R];
  logic [R-1:0]          eligible;
  logic [R-1:0]          pick;
  logic                  gnt_space;
  logic                  gnt_push;
  logic [LINE_W-1:0]     pick_line;
  logic [HOST_W-1:0]     pick_host;

  always_comb begin
    for (int r = 0; r < R; r++) begin
      for (int e = 0; e < N; e++) begin
        src_pass[r][e] = src_step[e] & (src_ptr_q[e][EQ_W-1:0] == held_line_q[r][EQ_W-1:0]);
        dst_pass[r][e] = dst_step[e] & (dst_ptr_q[e][EQ_W-1:0] == held_line_q[r][EQ_W-1:0]);
      end
    end
  end

  // The masks are exact in every cycle, so a request is eligible as soon as
  // its mask is clear.
  always_comb begin
    for (int r = 0; r < R; r++) begin
      eligible[r] = held_valid_q[r]
                  & (src_hold_q[r] == '0)
                  & (dst_hold_q[r] == '0)
                  & drain_done;
    end
  end

  // Oldest eligible request. Two held requests to one line become eligible in
  // the same cycle, because no entry inserted after the older one arrived can
  // cover the line, so the oldest-first choice never lets a request overtake
  // an older one to its line and no separate check is kept.
  always_comb begin
    pick_line = '0;
    pick_host = '0;
    for (int r = 0; r < R; r++) begin
      pick[r] = eligible[r] & ((older_q[r] & eligible) == '0);
      if (pick[r]) begin
        pick_line = held_line_q[r];
        pick_host = held_host_q[r];
      end
    end
  end

  assign gnt_push = (pick != '0) & gnt_space;
  assign leave    = gnt_push ? pick : '0;

  assign held_valid_next = (held_valid_q & ~leave) | arrive_slot;

  // masks for the next cycle
  always_comb begin
    for (int r = 0; r < R; r++) begin
      if (arrive_slot[r]) begin
        src_hold_next[r] = arrive_src;
        dst_hold_next[r] = arrive_dst;
      end else begin
        src_hold_next[r] = src_hold_q[r] & ~end_hit & ~src_pass[r];
        dst_hold_next[r] = dst_hold_q[r] & ~end_hit & ~dst_pass[r];
      end
    end
  end

  // the free places are counted from a vector, since ~ inside the cast would
  // act on the widened bit
  logic [R-1:0]          held_free_next;

  assign held_free_next = ~held_valid_next;

  always_comb begin
    free_count_next = '0;
    for (int r = 0; r < R; r++) begin
      free_count_next = free_count_next + $bits(free_count_next)'(held_free_next[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q   <= 1'b1;
      in_valid_q   <= 1'b0;
      held_valid_q <= '0;
      for (int r = 0; r < R; r++) begin
        src_hold_q[r] <= '0;
        dst_hold_q[r] <= '0;
        older_q[r]    <= '0;
      end
    end else begin
      // the request accepted now takes a held slot next cycle, and one more
      // must still be free for the one after it
      in_ready_q   <= free_count_next > $bits(free_count_next)'(accept);
      in_valid_q   <= accept;
      held_valid_q <= held_valid_next;
      for (int r = 0; r < R; r++) begin
        src_hold_q[r] <= src_hold_next[r];
        dst_hold_q[r] <= dst_hold_next[r];
        if (arrive_slot[r]) begin
          older_q[r] <= held_valid_q & ~leave;
        end else begin
          older_q[r] <= older_q[r] & ~leave;
        end
      end
    end
  end

  // A second copy of the arriving line, loaded in every cycle, feeds only the
  // grant-cycle compare, away from the load of the arrival compares.
  always_ff @(posedge clk) begin
    in_check_line_q <= ord_req_addr;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_line_q <= ord_req_addr;
      in_host_q <= ord_req_host;
    end
    for (int r = 0; r < R; r++) begin
      if (arrive_slot[r]) begin
        held_line_q[r] <= in_line_q;
        held_host_q[r] <= in_host_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant output with a skid register
  // ---------------------------------------------------------------------------
  logic                  gnt_valid_q;
  logic [LINE_W-1:0]     gnt_line_q;
  logic [HOST_W-1:0]     gnt_host_q;
  logic                  gnt_skid_valid_q;
  logic [LINE_W-1:0]     gnt_skid_line_q;
  logic [HOST_W-1:0]     gnt_skid_host_q;
  logic                  gnt_taken;

  assign ord_gnt_valid = gnt_valid_q & ~rst;
  assign ord_gnt_addr  = gnt_line_q;
  assign ord_gnt_host  = gnt_host_q;
  assign gnt_taken     = ord_gnt_valid & ord_gnt_ready;
  assign gnt_space     = ~gnt_skid_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid_q      <= 1'b0;
      gnt_skid_valid_q <= 1'b0;
    end else if (~gnt_valid_q | gnt_taken) begin
      gnt_valid_q      <= gnt_skid_valid_q | gnt_push;
      gnt_skid_valid_q <= 1'b0;
    end else if (gnt_push) begin
      gnt_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~gnt_valid_q | gnt_taken) begin
      gnt_line_q <= gnt_skid_valid_q ? gnt_skid_line_q : pick_line;
      gnt_host_q <= gnt_skid_valid_q ? gnt_skid_host_q : pick_host;
    end
    if (gnt_push) begin
      gnt_skid_line_q <= pick_line;
      gnt_skid_host_q <= pick_host;
    end
  end

  assign busy = check_valid_q | front_valid_q | skid_valid_q | (valid_q != '0);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The grant is checked against the full one-cycle compare of the element
  // with every valid entry, held request and arriving request.
  logic                  overtakes_same_line;
  logic                  missed_conflict;

  always_comb begin
    overtakes_same_line = 1'b0;
    for (int r = 0; r < R; r++) begin
      for (int s = 0; s < R; s++) begin
        if (leave[r] & older_q[r][s] & held_valid_q[s] & (held_line_q[s] == held_line_q[r])) begin
          overtakes_same_line = 1'b1;
        end
      end
    end
  end

  always_comb begin
    missed_conflict = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (valid_q[e] & overlaps(check_src_first_q, check_src_last_q, check_dst_first_q, check_dst_last_q,
                                src_first_q[e], src_last_q[e], dst_first_q[e], dst_last_q[e])) begin
        missed_conflict = 1'b1;
      end
    end
    for (int r = 0; r < R; r++) begin
      if (held_valid_q[r] & covers(check_src_first_q, check_src_last_q, check_dst_first_line, check_dst_last_line,
                                   held_line_q[r])) begin
        missed_conflict = 1'b1;
      end
    end
    if (in_valid_q & in_match) begin
      missed_conflict = 1'b1;
    end
  end

  // Assertions are judged once a reset has been seen: before it, the state
  // is whatever the simulator started with. This flag drives nothing but
  // the assertions.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  offered_entry_free : assert property (@(posedge clk) disable iff (rst || !reset_seen) (free_onehot_q & valid_q) == '0);
  held_slot_free     : assert property (@(posedge clk) disable iff (rst || !reset_seen) ~in_valid_q | (held_valid_q != '1));
  refused_entry_held : assert property (@(posedge clk) disable iff (rst || !reset_seen) ~refuse_valid | valid_q[refuse_index]);
  no_same_line_pass  : assert property (@(posedge clk) disable iff (rst || !reset_seen) ~overtakes_same_line);
  no_missed_conflict : assert property (@(posedge clk) disable iff (rst || !reset_seen) ~(grant & missed_conflict));

endmodule
