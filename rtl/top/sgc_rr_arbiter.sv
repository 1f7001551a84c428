// =============================================================================
// sgc_rr_arbiter.sv : round-robin grant over the four lanes
// =============================================================================

module sgc_rr_arbiter
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [LANES-1:0]         request,
  input  logic                     advance,
  output logic                     granted,
  output logic [$clog2(LANES)-1:0] grant_index
);

  localparam int INDEX_W = $clog2(LANES);

  logic [INDEX_W-1:0] first;
  logic [INDEX_W-1:0] candidate;

  // first request at or after the priority pointer
  always_comb begin
    granted     = 1'b0;
    grant_index = first;
    for (int k = 0; k < LANES; k++) begin
      candidate = first + INDEX_W'(k);
      if (!granted && request[candidate]) begin
        granted     = 1'b1;
        grant_index = candidate;
      end
    end
  end

  // priority moves past the lane just served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (advance) begin
      first <= grant_index + 1'b1;
    end
  end

endmodule
