// =============================================================================
// reset4_pkg.sv : shared state of the four-state reset testbenches
// =============================================================================

package reset4_pkg;

  // run and phase names, printed on every result line
  string level    = "";
  string pass     = "";
  string phase    = "";

  // cycle 1 is the cycle that ends on the first edge sampling the reset high
  int    cycle    = 0;

  int    checks   = 0;
  int    failures = 0;

  // each probe prints its line for the phase and starts again
  event  report;

endpackage
