// =============================================================================
// sgc_segchk.sv : segment check against the duplicated table
// =============================================================================

module sgc_segchk
  import sgc_pkg::*;
#(
  parameter int SLOT_W = 4
)
(
  input  logic                   clk,
  input  logic                   rst,

  // element from the splitter
  input  logic                   in_valid,
  output logic                   in_take,
  input  logic [HOST_W-1:0]      in_host,
  input  logic [DTAG_W-1:0]      in_tag,
  input  logic                   in_chain,
  input  logic                   in_index,
  input  logic                   in_last,
  input  logic [SEG_W-1:0]       in_src_seg,
  input  logic [SEG_W-1:0]       in_dst_seg,
  input  logic [LINE_W-1:0]      in_src_line,
  input  logic [LINE_W-1:0]      in_src_last,
  input  logic                   in_src_wrap,
  input  logic [BYTE_W-1:0]      in_dst_byte,
  input  logic [BYTE_W-1:0]      in_dst_last,
  input  logic                   in_dst_wrap,

  // table access from the register file
  input  logic                   tab_req,
  input  logic                   tab_we,
  input  logic [SEG_W-1:0]       tab_index,
  input  logic [SEG_ENTRY_W-1:0] tab_wdata,
  output logic                   tab_ack,
  output logic [SEG_ENTRY_W-1:0] tab_rdata,

  // chain state of the host under check
  output logic [HOST_W-1:0]      chain_host,
  input  logic                   chain_abort,

  // descriptor allocation in the sequencer
  output logic                   alloc_valid,
  input  logic                   alloc_ready,
  input  logic [SLOT_W-1:0]      alloc_slot,
  output logic [HOST_W-1:0]      alloc_host,
  output logic [DTAG_W-1:0]      alloc_tag,
  output logic                   alloc_chain,
  output logic                   alloc_two,
  output logic [1:0]             alloc_fault,
  output logic                   alloc_abort,

  // checked elements to the hazard tracker
  output logic                   push_valid,
  input  logic                   push_ready,
  output logic [SLOT_W-1:0]      push_slot,
  output logic                   push_index,
  output logic [LINE_W-1:0]      push_src_line,
  output logic [LINE_W-1:0]      push_src_last,
  output logic [BYTE_W-1:0]      push_dst_byte,
  output logic [BYTE_W-1:0]      push_dst_last,

  output logic                   busy
);

  localparam logic [1:0] RES_PASS = 2'd0;
  localparam logic [1:0] RES_SRC  = 2'd1;
  localparam logic [1:0] RES_DST  = 2'd2;

  // ---------------------------------------------------------------------------
  // Table request
  // ---------------------------------------------------------------------------
  logic                   table_pending_q;
  logic                   table_we_q;
  logic [SEG_W-1:0]       table_index_q;
  logic [SEG_ENTRY_W-1:0] table_wdata_q;
  logic                   table_read_wait_q;
  logic                   table_go;

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------
  logic                   compare_valid_q;
  logic [HOST_W-1:0]      compare_host_q;
  logic [DTAG_W-1:0]      compare_tag_q;
  logic                   compare_chain_q;
  logic                   compare_index_q;
  logic                   compare_last_q;
  logic [LINE_W-1:0]      compare_src_line_q;
  logic [LINE_W-1:0]      compare_src_last_q;
  logic                   compare_src_wrap_q;
  logic [BYTE_W-1:0]      compare_dst_byte_q;
  logic [BYTE_W-1:0]      compare_dst_last_q;
  logic                   compare_dst_wrap_q;
  logic                   compare_take;
  logic                   compare_free;

  // ---------------------------------------------------------------------------
  // Pair stage, element 0 waits here for element 1
  // ---------------------------------------------------------------------------
  logic                   first_valid_q;
  logic [HOST_W-1:0]      first_host_q;
  logic [DTAG_W-1:0]      first_tag_q;
  logic                   first_chain_q;
  logic                   first_last_q;
  logic                   first_abort_q;
  logic [1:0]             first_result_q;
  logic [LINE_W-1:0]      first_src_line_q;
  logic [LINE_W-1:0]      first_src_last_q;
  logic [BYTE_W-1:0]      first_dst_byte_q;
  logic [BYTE_W-1:0]      first_dst_last_q;

  logic                   second_valid_q;
  logic                   second_go_q;
  logic [SLOT_W-1:0]      second_slot_q;
  logic [1:0]             second_result_q;
  logic [LINE_W-1:0]      second_src_line_q;
  logic [LINE_W-1:0]      second_src_last_q;
  logic [BYTE_W-1:0]      second_dst_byte_q;
  logic [BYTE_W-1:0]      second_dst_last_q;

  // ---------------------------------------------------------------------------
  // Macros, copy A at the source segment, copy B at the destination segment
  // ---------------------------------------------------------------------------
  logic                   ram_a_ce;
  logic                   ram_b_ce;
  logic                   ram_we;
  logic [SEG_W-1:0]       ram_a_addr;
  logic [SEG_W-1:0]       ram_b_addr;
  logic [63:0]            ram_a_lo;
  logic [63:0]            ram_a_hi;
  logic [63:0]            ram_b_lo;
  logic [63:0]            ram_b_hi;

  assign compare_free    = ~compare_valid_q | compare_take;
  assign table_go   = table_pending_q & (compare_free | rst);
  assign in_take    = in_valid & compare_free & ~table_go;

  assign ram_we     = table_go & table_we_q;
  assign ram_a_ce   = in_take | table_go;
  assign ram_b_ce   = in_take | ram_we;
  assign ram_a_addr = table_go ? table_index_q : in_src_seg;
  assign ram_b_addr = table_go ? table_index_q : in_dst_seg;

  sgc_sram_256x64 u_tab_a_lo (
    .clk   (clk),
    .ce    (ram_a_ce),
    .we    (ram_we),
    .addr  (ram_a_addr),
    .wdata (table_wdata_q[63:0]),
    .rdata (ram_a_lo)
  );

  sgc_sram_256x64 u_tab_a_hi (
    .clk   (clk),
    .ce    (ram_a_ce),
    .we    (ram_we),
    .addr  (ram_a_addr),
    .wdata (table_wdata_q[127:64]),
    .rdata (ram_a_hi)
  );

  sgc_sram_256x64 u_tab_b_lo (
    .clk   (clk),
    .ce    (ram_b_ce),
    .we    (ram_we),
    .addr  (ram_b_addr),
    .wdata (table_wdata_q[63:0]),
    .rdata (ram_b_lo)
  );

  sgc_sram_256x64 u_tab_b_hi (
    .clk   (clk),
    .ce    (ram_b_ce),
    .we    (ram_we),
    .addr  (ram_b_addr),
    .wdata (table_wdata_q[127:64]),
    .rdata (ram_b_hi)
  );

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------
  // A table access overwrites the macro outputs, so it waits until the compare
  // stage no longer needs them, and the element behind it waits one cycle. No
  // request is taken during reset; the register file issues it again after.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending_q <= 1'b0;
    end else if (tab_req & ~table_pending_q) begin
      table_pending_q <= 1'b1;
    end else if (table_go) begin
      table_pending_q <= 1'b0;
    end
    table_read_wait_q <= table_go & ~table_we_q;
    tab_ack           <= ram_we | table_read_wait_q;
  end

  always_ff @(posedge clk) begin
    if (tab_req & ~table_pending_q) begin
      table_we_q    <= tab_we;
      table_index_q <= tab_index;
      table_wdata_q <= tab_wdata;
    end
    if (table_read_wait_q) begin
      tab_rdata <= {ram_a_hi, ram_a_lo};
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  seg_entry_t             entry_src;
  seg_entry_t             entry_dst;
  logic [LINE_W-1:0]      compare_dst_first_line;
  logic [LINE_W-1:0]      compare_dst_last_line;
  logic                   src_ok;
  logic                   dst_ok;
  logic [1:0]             compare_result;

  assign entry_src              = seg_entry_t'({ram_a_hi, ram_a_lo});
  assign entry_dst              = seg_entry_t'({ram_b_hi, ram_b_lo});
  assign compare_dst_first_line = compare_dst_byte_q[BYTE_W-1:6];
  assign compare_dst_last_line  = compare_dst_last_q[BYTE_W-1:6];

  assign src_ok = ~compare_src_wrap_q
                & (entry_src.base_line <= compare_src_line_q)
                & (compare_src_last_q <= entry_src.limit_line)
                & (entry_src.owner == compare_host_q)
                & entry_src.perm_read;

  assign dst_ok = ~compare_dst_wrap_q
                & (entry_dst.base_line <= compare_dst_first_line)
                & (compare_dst_last_line <= entry_dst.limit_line)
                & (entry_dst.owner == compare_host_q)
                & entry_dst.perm_write;

  assign compare_result = ~src_ok ? RES_SRC : (~dst_ok ? RES_DST : RES_PASS);

  // reserved bits, and the permission that each copy does not check
  logic unused_entry_bits;
  assign unused_entry_bits = ^{entry_src.reserved, entry_src.perm_write, entry_dst.reserved, entry_dst.perm_read};

  // ---------------------------------------------------------------------------
  // Descriptor decision
  // ---------------------------------------------------------------------------
  logic                   pair_ready;
  logic [1:0]             fault;
  logic                   copy;
  logic                   decide;
  logic                   second_push;
  logic                   first_leave;
  logic                   second_leave;
  logic                   first_load;
  logic                   second_load;

  // first failing element, element 0 first
  assign pair_ready   = first_valid_q & (first_last_q | second_valid_q) & ~second_go_q;
  assign fault        = (first_result_q != RES_PASS) ? first_result_q : (first_last_q ? RES_PASS : second_result_q);
  assign copy         = ~first_abort_q & (fault == RES_PASS);
  assign decide       = pair_ready & alloc_ready & (push_ready | ~copy);
  assign second_push  = second_go_q & push_ready;

  assign first_leave  = decide;
  assign second_leave = second_push | (decide & ~copy & ~first_last_q);
  assign compare_take = compare_valid_q & (compare_index_q ? (~second_valid_q | second_leave) : (~first_valid_q | first_leave));
  assign first_load   = compare_take & ~compare_index_q;
  assign second_load  = compare_take & compare_index_q;

  assign chain_host  = compare_host_q;

  assign alloc_valid = decide;
  assign alloc_host  = first_host_q;
  assign alloc_tag   = first_tag_q;
  assign alloc_chain = first_chain_q;
  assign alloc_two   = ~first_last_q;
  assign alloc_fault = fault;
  assign alloc_abort = first_abort_q;

  // element 1 of a decided descriptor goes first, so at most one push a cycle
  assign push_valid    = second_push | (decide & copy);
  assign push_slot     = second_push ? second_slot_q : alloc_slot;
  assign push_index    = second_push;
  assign push_src_line = second_push ? second_src_line_q : first_src_line_q;
  assign push_src_last = second_push ? second_src_last_q : first_src_last_q;
  assign push_dst_byte = second_push ? second_dst_byte_q : first_dst_byte_q;
  assign push_dst_last = second_push ? second_dst_last_q : first_dst_last_q;

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid_q <= 1'b0;
      first_valid_q   <= 1'b0;
      second_valid_q  <= 1'b0;
      second_go_q     <= 1'b0;
    end else begin
      if (in_take) begin
        compare_valid_q <= 1'b1;
      end else if (compare_take) begin
        compare_valid_q <= 1'b0;
      end

      if (first_load) begin
        first_valid_q <= 1'b1;
      end else if (first_leave) begin
        first_valid_q <= 1'b0;
      end

      if (second_load) begin
        second_valid_q <= 1'b1;
        second_go_q    <= 1'b0;
      end else if (second_leave) begin
        second_valid_q <= 1'b0;
        second_go_q    <= 1'b0;
      end else if (decide & copy & ~first_last_q) begin
        second_go_q    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (in_take) begin
      compare_host_q     <= in_host;
      compare_tag_q      <= in_tag;
      compare_chain_q    <= in_chain;
      compare_index_q    <= in_index;
      compare_last_q     <= in_last;
      compare_src_line_q <= in_src_line;
      compare_src_last_q <= in_src_last;
      compare_src_wrap_q <= in_src_wrap;
      compare_dst_byte_q <= in_dst_byte;
      compare_dst_last_q <= in_dst_last;
      compare_dst_wrap_q <= in_dst_wrap;
    end

    if (first_load) begin
      first_host_q     <= compare_host_q;
      first_tag_q      <= compare_tag_q;
      first_chain_q    <= compare_chain_q;
      first_last_q     <= compare_last_q;
      first_abort_q    <= chain_abort;
      first_result_q   <= compare_result;
      first_src_line_q <= compare_src_line_q;
      first_src_last_q <= compare_src_last_q;
      first_dst_byte_q <= compare_dst_byte_q;
      first_dst_last_q <= compare_dst_last_q;
    end

    if (second_load) begin
      second_result_q   <= compare_result;
      second_src_line_q <= compare_src_line_q;
      second_src_last_q <= compare_src_last_q;
      second_dst_byte_q <= compare_dst_byte_q;
      second_dst_last_q <= compare_dst_last_q;
    end

    if (decide) begin
      second_slot_q <= alloc_slot;
    end
  end

  assign busy = compare_valid_q | first_valid_q | second_valid_q;

endmodule
