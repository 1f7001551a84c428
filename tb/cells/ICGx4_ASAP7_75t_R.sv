// =============================================================================
// ICGx4_ASAP7_75t_R.sv : behavioural clock gate for RTL simulation only
// =============================================================================

module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
