// =============================================================================
// sgc_descq.sv : descriptor queue, one macro with bypass and prefetch
// =============================================================================

module sgc_descq
  import sgc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // descriptor port
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  // queue head
  output logic              head_valid,
  output logic [DESC_W-1:0] head_data,
  input  logic              head_pop,

  output logic              busy
);

  localparam int DEPTH = 64;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic              in_ready_q;
  logic [1:0]        in_count_q;
  logic [DESC_W-1:0] in_data_q [2];

  logic [6:0]        ram_count_q;
  logic [5:0]        ram_write_addr_q;
  logic [5:0]        ram_read_addr_q;
  logic              read_pending_q;
  logic              read_turn_q;

  logic [1:0]        fetch_count_q;
  logic [DESC_W-1:0] fetch_data_q [2];

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------
  logic              push;
  logic              in_valid;
  logic              ram_empty;
  logic              ram_full;
  logic              fetch_room;
  logic              bypass;
  logic              want_write;
  logic              want_read;
  logic              do_write;
  logic              do_read;
  logic              drain;
  logic              land;
  logic [DESC_W-1:0] land_data;
  logic [DESC_W-1:0] ram_rdata;
  logic [5:0]        ram_addr;
  logic [1:0]        in_kept;
  logic [1:0]        fetch_kept;
  logic [1:0]        in_count_next;

  assign desc_ready = in_ready_q & ~rst;
  assign push       = desc_valid & desc_ready;
  assign in_valid   = in_count_q != 2'd0;
  assign ram_empty  = ram_count_q == 7'd0;
  assign ram_full   = ram_count_q == 7'(DEPTH);

  // room for one more landing once a possible pop is counted
  assign fetch_room = ({1'b0, fetch_count_q} + {2'b00, read_pending_q} < 3'd2) | head_pop;

  // an empty queue hands the descriptor straight to prefetch
  assign bypass     = in_valid & ram_empty & ~read_pending_q & fetch_room;
  assign want_write = in_valid & ~ram_full & ~bypass;
  assign want_read  = ~ram_empty & fetch_room;

  // the single port alternates when both want it
  assign do_write   = want_write & ~(want_read & read_turn_q);
  assign do_read    = want_read & ~(want_write & ~read_turn_q);
  assign drain      = bypass | do_write;
  assign ram_addr   = do_write ? ram_write_addr_q : ram_read_addr_q;

  assign land       = read_pending_q | bypass;
  assign land_data  = read_pending_q ? ram_rdata : in_data_q[0];

  assign in_kept       = in_count_q - {1'b0, drain};
  assign fetch_kept    = fetch_count_q - {1'b0, head_pop};
  assign in_count_next = in_kept + {1'b0, push};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  sgc_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (do_write | do_read),
    .we    (do_write),
    .addr  (ram_addr),
    .wdata (in_data_q[0]),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q       <= 1'b1;
      in_count_q       <= 2'd0;
      ram_count_q      <= 7'd0;
      ram_write_addr_q <= 6'd0;
      ram_read_addr_q  <= 6'd0;
      read_pending_q   <= 1'b0;
      read_turn_q      <= 1'b0;
      fetch_count_q    <= 2'd0;
    end else begin
      in_ready_q     <= in_count_next != 2'd2;
      in_count_q     <= in_count_next;
      ram_count_q    <= ram_count_q + 7'(do_write) - 7'(do_read);
      read_pending_q <= do_read;
      fetch_count_q  <= fetch_kept + {1'b0, land};
      if (do_write) begin
        ram_write_addr_q <= ram_write_addr_q + 6'd1;
      end
      if (do_read) begin
        ram_read_addr_q <= ram_read_addr_q + 6'd1;
      end
      if (do_write | do_read) begin
        read_turn_q <= do_write;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer, head in slot 0
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (drain & (in_count_q == 2'd2)) begin
      in_data_q[0] <= in_data_q[1];
    end else if (push & (in_kept == 2'd0)) begin
      in_data_q[0] <= desc_data;
    end
    if (push & (in_kept == 2'd1)) begin
      in_data_q[1] <= desc_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch buffer, head in slot 0
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (head_pop & (fetch_count_q == 2'd2)) begin
      fetch_data_q[0] <= fetch_data_q[1];
    end else if (land & (fetch_kept == 2'd0)) begin
      fetch_data_q[0] <= land_data;
    end
    if (land & (fetch_kept == 2'd1)) begin
      fetch_data_q[1] <= land_data;
    end
  end

  assign head_valid = fetch_count_q != 2'd0;
  assign head_data  = fetch_data_q[0];
  assign busy       = in_valid | ~ram_empty | read_pending_q | head_valid;

endmodule
