// =============================================================================
// sgc_split.sv : descriptor to element splitter with range ends
// =============================================================================

module sgc_split
  import sgc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // queue head
  input  logic              head_valid,
  input  logic [DESC_W-1:0] head_data,
  output logic              head_pop,

  // element to the segment check
  output logic              out_valid,
  input  logic              out_take,
  output logic [HOST_W-1:0] out_host,
  output logic [DTAG_W-1:0] out_tag,
  output logic              out_chain,
  output logic              out_index,
  output logic              out_last,
  output logic [SEG_W-1:0]  out_src_seg,
  output logic [SEG_W-1:0]  out_dst_seg,
  output logic [LINE_W-1:0] out_src_line,
  output logic [LINE_W-1:0] out_src_last,
  output logic              out_src_wrap,
  output logic [BYTE_W-1:0] out_dst_byte,
  output logic [BYTE_W-1:0] out_dst_last,
  output logic              out_dst_wrap
);

  desc_t             desc;
  elem_t             elem;
  logic              second_q;
  logic              last;
  logic              load;
  logic [LINE_W:0]   src_sum;
  logic [BYTE_W:0]   dst_sum;

  assign desc = desc_t'(head_data);
  assign elem = second_q ? desc.elem1 : desc.elem0;
  assign last = second_q | ~desc.elem1_valid;
  assign load = head_valid & (~out_valid | out_take);

  assign head_pop = load & last;

  logic unused_reserved;
  assign unused_reserved = ^desc.reserved;

  // range ends, carry out means the range wraps
  assign src_sum = {1'b0, elem.src_line} + (LINE_W + 1)'(elem.len_m1[LEN_W-1:6]);
  assign dst_sum = {1'b0, elem.dst_byte} + (BYTE_W + 1)'(elem.len_m1);

  // ---------------------------------------------------------------------------
  // Element select and output valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      second_q  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        second_q <= ~last;
      end
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      out_host     <= desc.host;
      out_tag      <= desc.tag;
      out_chain    <= desc.chain;
      out_index    <= second_q;
      out_last     <= last;
      out_src_seg  <= elem.src_seg;
      out_dst_seg  <= elem.dst_seg;
      out_src_line <= elem.src_line;
      out_src_last <= src_sum[LINE_W-1:0];
      out_src_wrap <= src_sum[LINE_W];
      out_dst_byte <= elem.dst_byte;
      out_dst_last <= dst_sum[BYTE_W-1:0];
      out_dst_wrap <= dst_sum[BYTE_W];
    end
  end

endmodule
