# =============================================================================
# post_cts.tcl : top taps balanced, then the shared repair
# =============================================================================

set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]

# With both corners loaded, clk_axil takes the slow delays up to the divider
# at the fast corner too, and its mean arrival read wrong at either: the
# divided branch was delayed to 827 ps at SS against 650 to 690 ps for the
# core registers (trial top-t2). Without the generated clock its registers
# are timed as clk_core through the divider's clock gate, so the balancing
# treats that gate as one more tap. The shared script reads the constraints
# again afterwards.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_balance.tcl
source $::env(SGC_ROOT_DIR)/flow/scripts/post_cts.tcl
