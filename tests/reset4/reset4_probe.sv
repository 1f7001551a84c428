// =============================================================================
// reset4_probe.sv : control output that must never be unknown
// =============================================================================

module reset4_probe
  import reset4_pkg::*;
#(
  parameter int    WIDTH = 1,
  parameter string NAME  = "",
  parameter int    INDEX = -1
) (
  input logic             clk,
  input logic             active,
  input logic [WIDTH-1:0] value
);

  int               watched     = 0;
  int               unknown     = 0;
  int               first_cycle = 0;
  int               last_cycle  = 0;
  int               bad_cycle   = 0;
  logic [WIDTH-1:0] bad_value;
  string            label;

  // Bit of a vector port, as in lane_elem_valid[2]. Icarus 13 crashes on a
  // conditional operator choosing between a string parameter and $sformatf.
  initial begin
    if (INDEX < 0) begin
      label = NAME;
    end else begin
      label = $sformatf("%s[%0d]", NAME, INDEX);
    end
  end

  // sample in the middle of the cycle, away from the edges
  always @(negedge clk) begin
    if (active) begin
      if (watched == 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      watched    = watched + 1;
      if ((^value) === 1'bx) begin
        if (unknown == 0) begin
          bad_cycle = cycle;
          bad_value = value;
        end
        unknown = unknown + 1;
      end
    end
  end

  always @(report) begin
    checks = checks + 1;
    if (watched == 0) begin
      failures = failures + 1;
      $display("RESET4 FAIL %s %s %s control %s was never sampled", level, pass, phase, label);
    end else if (unknown == 0) begin
      $display("RESET4 PASS %s %s %s control %s known in cycles %0d to %0d",
               level, pass, phase, label, first_cycle, last_cycle);
    end else begin
      failures = failures + 1;
      $display("RESET4 FAIL %s %s %s control %s unknown in %0d of %0d cycles, first in cycle %0d (%b)",
               level, pass, phase, label, unknown, watched, bad_cycle, bad_value);
    end
    watched = 0;
    unknown = 0;
  end

endmodule
