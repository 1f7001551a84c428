// =============================================================================
// sgc_wrbuf.sv : write buffer and output register of one fabric port
// =============================================================================

module sgc_wrbuf
  import sgc_pkg::*;
#(
  localparam int QUEUE_W = $clog2(LANE_QUEUE),
  localparam int SEQ_W   = 6,
  localparam int DEPTH   = 4,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int SIDE_W  = LINE_W + STRB_W + SEQ_W + QUEUE_W + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // beats from the write generator, push_held for any beat of this port
  input  logic                    push_held,
  input  logic                    push_valid,
  input  logic [BEAT_W-1:0]       push_data,
  input  logic [LINE_W-1:0]       push_addr,
  input  logic [STRB_W-1:0]       push_strb,
  input  logic                    push_poison,
  input  logic                    push_last,
  input  logic [SEQ_W-1:0]        push_seq,
  input  logic [QUEUE_W-1:0]      push_elem,

  // write tag for the next line
  output logic                    tag_wanted,
  input  logic                    tag_avail,
  input  logic [LANE_TAG_W-1:0]   tag_offer,
  output logic                    load_line,
  output logic [SEQ_W-1:0]        load_seq,
  output logic [QUEUE_W-1:0]      load_elem,
  output logic                    beat_return,

  // write output
  output logic                    wr_valid,
  input  logic                    wr_ready,
  output logic [LINE_W-1:0]       wr_addr,
  output logic [LANE_TAG_W-1:0]   wr_tag,
  output logic [BEAT_W-1:0]       wr_data,
  output logic [STRB_W-1:0]       wr_strb,
  output logic                    wr_last,
  output logic                    wr_poison
);

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      next_index = '0;
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [BEAT_W-1:0]        data_store [DEPTH];
  logic [SIDE_W-1:0]        side_store [DEPTH];
  logic [INDEX_W-1:0]       write_ptr;
  logic [INDEX_W-1:0]       read_ptr;
  logic [COUNT_W-1:0]       count;
  logic                     empty;
  logic                     store;
  logic                     pop;

  assign empty = count == '0;

  // The entry at the write pointer is free, so every beat for this port is
  // written there and kept only when the pointer moves.
  always_ff @(posedge clk) begin
    if (push_held) begin
      data_store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      side_store[write_ptr] <= {push_addr, push_strb, push_seq, push_elem, push_poison, push_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      count <= count + COUNT_W'(store) - COUNT_W'(pop);
      if (store) begin
        write_ptr <= next_index(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_index(read_ptr);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // An empty buffer passes a pushed beat straight to the output register. A
  // line's first beat waits for a free write tag and its second beat keeps it.
  // The wide fields load whenever the register is free, so that only the valid
  // bit and the pointers wait for the tag.
  logic                     out_free;
  logic                     cand_valid;
  logic                     cand_held;
  logic [BEAT_W-1:0]        cand_data;
  logic [LINE_W-1:0]        cand_addr;
  logic [STRB_W-1:0]        cand_strb;
  logic [SEQ_W-1:0]         cand_seq;
  logic [QUEUE_W-1:0]       cand_elem;
  logic                     cand_poison;
  logic                     cand_last;
  logic                     load;

  assign out_free   = ~wr_valid | wr_ready;
  assign cand_valid = ~empty | push_valid;
  assign cand_held  = ~empty | push_held;
  assign cand_data  = empty ? push_data : data_store[read_ptr];
  assign {cand_addr, cand_strb, cand_seq, cand_elem, cand_poison, cand_last} = empty
         ? {push_addr, push_strb, push_seq, push_elem, push_poison, push_last}
         : side_store[read_ptr];

  // whether a first beat may take a tag this cycle, from flops only
  assign tag_wanted  = empty ? (push_held & ~push_last) : ~cand_last;
  assign load        = out_free & cand_valid & (cand_last | tag_avail);
  assign pop         = load & ~empty;
  assign store       = push_valid & ~(load & empty);
  assign load_line   = load & ~cand_last;
  assign load_seq    = cand_seq;
  assign load_elem   = cand_elem;
  assign beat_return = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid  <= 1'b0;
      wr_addr   <= '0;
      wr_tag    <= '0;
      wr_strb   <= '0;
      wr_last   <= 1'b0;
      wr_poison <= 1'b0;
    end else begin
      if (out_free) begin
        wr_valid <= load;
      end
      if (out_free & cand_held) begin
        wr_addr   <= cand_addr;
        wr_strb   <= cand_strb;
        wr_last   <= cand_last;
        wr_poison <= cand_poison;
      end
      if (load & ~cand_last) begin
        wr_tag <= tag_offer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & cand_held) begin
      wr_data <= cand_data;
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

  a_room : assert property (@(posedge clk) !reset_seen || !rst_n || !push_held || (count < COUNT_W'(DEPTH)));

endmodule
