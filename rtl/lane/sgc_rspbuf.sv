// =============================================================================
// sgc_rspbuf.sv : read response buffer of one fabric port
// =============================================================================

module sgc_rspbuf
  import sgc_pkg::*;
#(
  localparam int QUEUE_W = $clog2(LANE_QUEUE),
  localparam int SLOT_W  = $clog2(STAGE_LINES),
  localparam int DEPTH   = 6,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int SIDE_W  = QUEUE_W + SLOT_W + 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // beats from the port register, push_held for any beat held there
  input  logic                 push_held,
  input  logic                 push_valid,
  input  logic [BEAT_W-1:0]    push_data,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic                 push_beat,
  input  logic                 push_poison,
  input  logic [QUEUE_W-1:0]   push_elem,

  // oldest beat, to staging
  output logic                 head_valid,
  output logic [BEAT_W-1:0]    head_data,
  output logic [SLOT_W-1:0]    head_slot,
  output logic                 head_beat,
  output logic                 head_poison,
  output logic [QUEUE_W-1:0]   head_elem,
  input  logic                 pop,

  // port ready
  output logic                 ready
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
  logic [COUNT_W-1:0]       count_next;

  // The entry at the write pointer is free, so a held beat is written before
  // its tag is looked up and kept only when the pointer moves.
  always_ff @(posedge clk) begin
    if (push_held) begin
      data_store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      side_store[write_ptr] <= {push_elem, push_poison, push_beat, push_slot};
    end
  end

  assign count_next = count + COUNT_W'(push_valid) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      count <= count_next;
      if (push_valid) begin
        write_ptr <= next_index(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_index(read_ptr);
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data  = data_store[read_ptr];
  assign {head_elem, head_poison, head_beat, head_slot} = side_store[read_ptr];

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Room is kept for the beat that may be taken this cycle and the one after,
  // so ready comes from a flop and needs no input of this cycle. The port's
  // own reset input clears it in the first cycle of the lane's registered reset.
  always_ff @(posedge clk) begin
    ready <= port_rst_n & (count_next < (COUNT_W'(DEPTH) - COUNT_W'(ready)));
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Assertions are judged once a reset has been seen: before it, the state
  // is whatever the simulator started with. This flag drives nothing but
  // the assertions.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  a_room      : assert property (@(posedge clk) !reset_seen || !rst_n || !push_held || (count < COUNT_W'(DEPTH)));
  a_underflow : assert property (@(posedge clk) !reset_seen || !rst_n || !pop || head_valid);

endmodule
