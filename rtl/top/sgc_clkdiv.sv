// =============================================================================
// sgc_clkdiv.sv : AXI4-Lite clock, core clock divided by two
// =============================================================================

module sgc_clkdiv (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic scan_en,
  output logic clk_axil,
  output logic phase,
  output logic axil_phase
);

  logic toggle;
  logic toggle_next;

  // The toggle is cleared only while both domains are in reset, so that
  // clk_axil keeps running through a reset of either domain alone.
  assign toggle_next = (!core_rst_n && !axil_rst_n) ? 1'b0 : !toggle;

  always_ff @(posedge clk) begin
    toggle <= toggle_next;
  end

  // Port copy of the toggle for the west pin. It has the toggle's input, so
  // synthesis merges the two unless the flow keeps this register.
  logic phase_port;

  always_ff @(posedge clk) begin
    phase_port <= toggle_next;
  end

  assign phase      = toggle;
  assign axil_phase = phase_port;

  // gate passes the rising core edge that follows a cycle with the toggle high
  sgc_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (clk_axil)
  );

endmodule
