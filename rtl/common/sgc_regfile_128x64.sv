// =============================================================================
// sgc_regfile_128x64.sv : wrapper, 1R1W 128x64 register file macro
// =============================================================================

module sgc_regfile_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
