// =============================================================================
// fakeregfile_128x64.sv : simulation model, 1R1W 128x64 register file
// =============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [0:127];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read, old word on a same-row write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
