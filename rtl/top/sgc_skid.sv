// =============================================================================
// sgc_skid.sv : two-entry skid buffer, registered both ways
// =============================================================================

module sgc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_in;
  logic             main_free;
  logic             load_main;
  logic             load_skid;
  logic             skid_next;
  logic             ready_port;

  // The ready output has a register of its own, so that the flop at the pin
  // does not also drive the payload enables. Callers gate it with their reset.
  assign in_ready  = ready_port;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign take_in   = in_valid && !skid_valid;
  assign main_free = !main_valid || out_ready;
  assign load_main = main_free && (skid_valid || in_valid);
  assign load_skid = take_in && !main_free;
  assign skid_next = !main_free && (skid_valid || take_in);

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_port <= 1'b1;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || in_valid;
      end
      skid_valid <= skid_next;
      ready_port <= !skid_next;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (load_main) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
