// =============================================================================
// sgc_stage.sv : staging macros, poison vector and staged lines
// =============================================================================

module sgc_stage
  import sgc_pkg::*;
#(
  localparam int QUEUE_W = $clog2(LANE_QUEUE),
  localparam int SLOT_W  = $clog2(STAGE_LINES)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // response buffer heads, port N at index N
  input  logic [1:0]                   head_valid,
  input  logic [1:0][BEAT_W-1:0]       head_data,
  input  logic [1:0][SLOT_W-1:0]       head_slot,
  input  logic [1:0]                   head_beat,
  input  logic [1:0]                   head_poison,
  input  logic [1:0][QUEUE_W-1:0]      head_elem,
  output logic [1:0]                   head_pop,

  // slot allocation from the read generator
  input  logic                         alloc_open,
  input  logic [QUEUE_W-1:0]           alloc_elem,
  input  logic [SLOT_W:0]              alloc_ptr,

  // poisoned response
  output logic                         poison_abort_valid,
  output logic [QUEUE_W-1:0]           poison_abort_elem,

  // lines landed in source order
  output logic [SLOT_W:0]              staged_ptr,
  output logic                         staged_valid,
  output logic [QUEUE_W-1:0]           staged_elem,

  // rotator side
  input  logic                         read_valid,
  input  logic [SLOT_W-1:0]            read_slot,
  input  logic                         read_beat,
  output logic [BEAT_W-1:0]            read_data,
  output logic                         read_poison,
  input  logic [SLOT_W-1:0]            lookup_slot,
  output logic [QUEUE_W-1:0]           lookup_elem,
  input  logic                         free_valid,
  input  logic [SLOT_W-1:0]            free_slot
);

  // ---------------------------------------------------------------------------
  // Write arbitration and write register
  // ---------------------------------------------------------------------------
  logic                     turn;
  logic                     pick;
  logic                     write_valid;
  logic [BEAT_W-1:0]        write_data;
  logic [SLOT_W-1:0]        write_slot;
  logic                     write_beat;
  logic                     write_poison;
  logic [QUEUE_W-1:0]       write_elem;

  // port 1 wins when alone or when it is its turn
  assign pick        = head_valid[1] & (~head_valid[0] | turn);
  assign head_pop[0] = head_valid[0] & ~pick;
  assign head_pop[1] = pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (&head_valid) begin
      turn <= ~pick;
    end
  end

  // the macro pins are driven from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_slot   <= '0;
      write_beat   <= 1'b0;
      write_poison <= 1'b0;
      write_elem   <= '0;
    end else begin
      write_valid  <= |head_valid;
      write_slot   <= head_slot[pick];
      write_beat   <= head_beat[pick];
      write_poison <= head_poison[pick];
      write_elem   <= head_elem[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (|head_valid) begin
      write_data <= head_data[pick];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging write enable and poison abort
  // ---------------------------------------------------------------------------
  // The poisoned-data revision changes these two terms, so that a poisoned
  // beat is written and no longer aborts its element.
  logic                     stage_write;

  assign stage_write        = write_valid & ~write_poison;
  assign poison_abort_valid = write_valid & write_poison;
  assign poison_abort_elem  = write_elem;

  // ---------------------------------------------------------------------------
  // Staging macros, 64 bits of a beat each, row = slot * 2 + beat
  // ---------------------------------------------------------------------------
  logic [6:0]               write_row;
  logic [6:0]               read_row;

  assign write_row = {write_slot, write_beat};
  assign read_row  = {read_slot, read_beat};

  sgc_regfile_128x64 u_stage0 (
    .clk   (clk),
    .wen   (stage_write),
    .waddr (write_row),
    .wdata (write_data[63:0]),
    .wmask ({64{1'b1}}),
    .ren   (read_valid),
    .raddr (read_row),
    .rdata (read_data[63:0])
  );

  sgc_regfile_128x64 u_stage1 (
    .clk   (clk),
    .wen   (stage_write),
    .waddr (write_row),
    .wdata (write_data[127:64]),
    .wmask ({64{1'b1}}),
    .ren   (read_valid),
    .raddr (read_row),
    .rdata (read_data[127:64])
  );

  sgc_regfile_128x64 u_stage2 (
    .clk   (clk),
    .wen   (stage_write),
    .waddr (write_row),
    .wdata (write_data[191:128]),
    .wmask ({64{1'b1}}),
    .ren   (read_valid),
    .raddr (read_row),
    .rdata (read_data[191:128])
  );

  sgc_regfile_128x64 u_stage3 (
    .clk   (clk),
    .wen   (stage_write),
    .waddr (write_row),
    .wdata (write_data[255:192]),
    .wmask ({64{1'b1}}),
    .ren   (read_valid),
    .raddr (read_row),
    .rdata (read_data[255:192])
  );

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  // A line has landed once its second beat has arrived, written or not.
  logic [STAGE_LINES-1:0]                 landed;
  logic [STAGE_LINES-1:0]                 poison;
  logic [STAGE_LINES-1:0][QUEUE_W-1:0]    slot_elem;
  logic                                   clear_valid;
  logic [SLOT_W-1:0]                      clear_slot;

  // A freed slot is cleared a cycle later. It cannot be handed out and land
  // again sooner, and nothing reads it meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_slot  <= '0;
    end else begin
      clear_valid <= free_valid;
      clear_slot  <= free_slot;
    end
  end

  for (genvar s = 0; s < STAGE_LINES; s++) begin : g_slot
    logic write_here;
    logic free_here;

    assign write_here = write_valid & (write_slot == SLOT_W'(s));
    assign free_here  = clear_valid & (clear_slot == SLOT_W'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed[s] <= 1'b0;
        poison[s] <= 1'b0;
      end else if (free_here) begin
        landed[s] <= 1'b0;
        poison[s] <= 1'b0;
      end else if (write_here) begin
        if (write_beat) begin
          landed[s] <= 1'b1;
        end
        if (write_poison) begin
          poison[s] <= 1'b1;
        end
      end
    end

    // the next slot is idle until it is handed out, so it is written every
    // cycle unless all 64 are in use
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_elem[s] <= '0;
      end else if (alloc_open & (alloc_ptr[SLOT_W-1:0] == SLOT_W'(s))) begin
        slot_elem[s] <= alloc_elem;
      end
    end
  end

  assign read_poison = poison[read_slot];
  assign lookup_elem = slot_elem[lookup_slot];

  // ---------------------------------------------------------------------------
  // Staged frontier
  // ---------------------------------------------------------------------------
  assign staged_valid = (staged_ptr != alloc_ptr) & landed[staged_ptr[SLOT_W-1:0]];
  assign staged_elem  = slot_elem[staged_ptr[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_ptr <= '0;
    end else if (staged_valid) begin
      staged_ptr <= staged_ptr + 1'b1;
    end
  end

endmodule
