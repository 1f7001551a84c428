# =============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# =============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now and timing is repaired against them.
set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
