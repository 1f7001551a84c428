// =============================================================================
// sgc_write_out.sv : fabric write port register with line completion
// =============================================================================

module sgc_write_out
  import sgc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  both_rst,

  // from the port arbiter
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [LINE_W-1:0]     in_addr,
  input  logic [FAB_TAG_W-1:0]  in_tag,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic [STRB_W-1:0]     in_strb,
  input  logic                  in_last,
  input  logic                  in_poison,

  // port pins
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [LINE_W-1:0]     wr_addr,
  output logic [FAB_TAG_W-1:0]  wr_tag,
  output logic [BEAT_W-1:0]     wr_data,
  output logic [STRB_W-1:0]     wr_strb,
  output logic                  wr_last,
  output logic                  wr_poison
);

  logic                  main_valid;
  logic [LINE_W-1:0]     main_addr;
  logic [FAB_TAG_W-1:0]  main_tag;
  logic [BEAT_W-1:0]     main_data;
  logic [STRB_W-1:0]     main_strb;
  logic                  main_last;
  logic                  main_poison;

  logic                  skid_valid;
  logic [LINE_W-1:0]     skid_addr;
  logic [FAB_TAG_W-1:0]  skid_tag;
  logic [BEAT_W-1:0]     skid_data;
  logic [STRB_W-1:0]     skid_strb;
  logic                  skid_last;
  logic                  skid_poison;

  logic                  mid_line;
  logic                  accepted;
  logic                  main_free;
  logic                  take_in;
  logic                  load_main;
  logic                  load_skid;
  logic                  fill_main;

  assign wr_valid  = main_valid;
  assign wr_addr   = main_addr;
  assign wr_tag    = main_tag;
  assign wr_data   = main_data;
  assign wr_strb   = main_strb;
  assign wr_last   = main_last;
  assign wr_poison = main_poison;

  assign in_ready  = rst_n && !skid_valid;
  assign accepted  = main_valid && wr_ready;
  assign main_free = !main_valid || wr_ready;
  assign take_in   = in_valid && in_ready;
  assign load_main = rst_n && main_free && (skid_valid || take_in);
  assign load_skid = take_in && !main_free;

  // During rst_n alone a line whose first beat the fabric has taken is closed
  // with an empty last beat, because the fabric is not reset and still waits
  // for it. The empty beat reuses the address and tag held in the register.
  assign fill_main = !rst_n && (accepted || !main_valid);

  // fabric has taken the first beat of a line but not its last
  always_ff @(posedge clk) begin
    if (both_rst) begin
      mid_line <= 1'b0;
    end else if (accepted) begin
      mid_line <= !main_last;
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (both_rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rst_n) begin
      main_valid <= accepted ? !main_last : mid_line;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || take_in;
      end
      skid_valid <= !main_free && (skid_valid || take_in);
    end
  end

  // pin register payload
  always_ff @(posedge clk) begin
    if (load_main) begin
      main_addr   <= skid_valid ? skid_addr : in_addr;
      main_tag    <= skid_valid ? skid_tag : in_tag;
      main_data   <= skid_valid ? skid_data : in_data;
      main_strb   <= skid_valid ? skid_strb : in_strb;
      main_last   <= skid_valid ? skid_last : in_last;
      main_poison <= skid_valid ? skid_poison : in_poison;
    end else if (fill_main) begin
      main_strb   <= '0;
      main_last   <= 1'b1;
      main_poison <= 1'b0;
    end
  end

  // skid payload
  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_addr   <= in_addr;
      skid_tag    <= in_tag;
      skid_data   <= in_data;
      skid_strb   <= in_strb;
      skid_last   <= in_last;
      skid_poison <= in_poison;
    end
  end

endmodule
