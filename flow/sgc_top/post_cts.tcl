# =============================================================================
# post_cts.tcl : top taps balanced, then the shared repair
# =============================================================================

# With both corners loaded, clk_axil takes the slow delays up to the divider
# at the fast corner too, and its mean arrival read wrong at either: the
# divided branch was delayed to 827 ps at SS against 650 to 690 ps for the
# core registers (trial top-t2). The taps are therefore balanced on the
# placement constraints, from which pre_cts.tcl took the generated clock, so
# that the registers behind the divider's clock gate are timed as clk_core
# through it and the gate is one more tap. Reading the constraints here
# instead, and deleting clk_axil after them, crashed the timer on the input
# delays that name a clk_axil register as reference pin. The shared script
# reads the constraints again afterwards.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    utl::error FLW 937 "generated clock [get_property $clock full_name] present while the taps are balanced"
  }
}
source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_balance.tcl
source $::env(SGC_ROOT_DIR)/flow/scripts/post_cts.tcl
