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
# The taps are measured on placement estimates, with clock wires at 1.25
# times M5's values. With M5's own values (19.3 ohm/um, 0.17 fF/um) the 61
# taps of run top-r7 read 671 to 696 ps on its final placement and 691 to
# 828 ps on sign-off's extraction at SS (mean 66 ps later, standard
# deviation 36 ps); at 1.25 times they read 8 ps early on the mean (standard
# deviation 32 ps), and at 1.5 times 91 ps late. The rest of the difference
# is net by net (long trunk nets routed with detours) and is balanced again
# on the routed layout (flow/sgc_top/route/route_balance.tcl).
foreach scene [sta::scenes] {
  set res [expr {1.25 * [est::wire_clk_resistance $scene]}]
  set cap [expr {1.25 * [est::wire_clk_capacitance $scene]}]
  est::set_h_wire_clk_rc_cmd $scene $res $cap
  est::set_v_wire_clk_rc_cmd $scene $res $cap
}
source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_balance.tcl
source $::env(SGC_ROOT_DIR)/flow/scripts/post_cts.tcl
