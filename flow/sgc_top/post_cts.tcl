# =============================================================================
# post_cts.tcl : top taps balanced, then the shared repair
# =============================================================================

set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_balance.tcl
source $::env(SGC_ROOT_DIR)/flow/scripts/post_cts.tcl
