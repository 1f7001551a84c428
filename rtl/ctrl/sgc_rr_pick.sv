// =============================================================================
// sgc_rr_pick.sv : round-robin one-hot picker
// =============================================================================

module sgc_rr_pick #(
  parameter int WIDTH = 16
)
(
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] above,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] above_next
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pool;

  // lowest request at or after the pointer, else the lowest request
  assign masked     = request & above;
  assign pool       = (masked != '0) ? masked : request;
  assign grant      = pool & (~pool + WIDTH'(1));

  // positions after the one granted
  assign above_next = ~((grant << 1) - WIDTH'(1));

endmodule
