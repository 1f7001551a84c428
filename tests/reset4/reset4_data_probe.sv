// =============================================================================
// reset4_data_probe.sv : data output, unknown only while its valid is low
// =============================================================================

module reset4_data_probe
  import reset4_pkg::*;
#(
  parameter int    WIDTH = 1,
  parameter string NAME  = "",
  parameter string VALID = "",
  parameter int    INDEX = -1
) (
  input logic             clk,
  input logic             active,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  int    watched   = 0;
  int    idle      = 0;
  int    unknown   = 0;
  int    offered   = 0;
  int    bad_cycle = 0;
  string label;
  string valid_label;

  // Slice of a vector port, as in lane_elem_data[2]. Icarus 13 crashes on a
  // conditional operator choosing between a string parameter and $sformatf.
  initial begin
    if (INDEX < 0) begin
      label       = NAME;
      valid_label = VALID;
    end else begin
      label       = $sformatf("%s[%0d]", NAME, INDEX);
      valid_label = $sformatf("%s[%0d]", VALID, INDEX);
    end
  end

  // An unknown valid is the control probe's failure, so it is not counted
  // again here.
  always @(negedge clk) begin
    if (active) begin
      watched = watched + 1;
      if ((^value) === 1'bx) begin
        if (valid === 1'b0) begin
          idle = idle + 1;
        end else if (valid === 1'b1) begin
          if (offered == 0) begin
            bad_cycle = cycle;
          end
          offered = offered + 1;
        end else begin
          unknown = unknown + 1;
        end
      end
    end
  end

  always @(report) begin
    checks = checks + 1;
    if (watched == 0) begin
      failures = failures + 1;
      $display("RESET4 FAIL %s %s %s data %s was never sampled", level, pass, phase, label);
    end else if (offered != 0) begin
      failures = failures + 1;
      $display("RESET4 FAIL %s %s %s data %s unknown while %s is high in %0d cycles, first in cycle %0d",
               level, pass, phase, label, valid_label, offered, bad_cycle);
    end else if (idle + unknown == 0) begin
      $display("RESET4 PASS %s %s %s data %s known in all %0d cycles",
               level, pass, phase, label, watched);
    end else begin
      $display("RESET4 PASS %s %s %s data %s unknown in %0d of %0d cycles, while %s is low (%0d) or unknown (%0d)",
               level, pass, phase, label, idle + unknown, watched, valid_label, idle, unknown);
    end
    watched = 0;
    idle    = 0;
    unknown = 0;
    offered = 0;
  end

endmodule
