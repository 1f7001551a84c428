# =============================================================================
# sgc_top_shift_scan.sdc : shift mode's exception at the scan flops' D inputs
# =============================================================================

# Read after constraints/sgc_top_shift.sdc by sign-off's shift mode
# (signoff/sgc_top.toml, signoff/sgc_top_eco.toml), by the hand-off of the
# top's shift-mode SDC, which reads the files that sign-off's shift mode
# lists (scripts/handoff.sh), by the flat timing of shift mode
# (scripts/flat_timing.tcl) and by the shift session of the top's closure
# stage (flow/sgc_top/close/route_close.tcl); the flow's other stages leave
# scan_en free and time no mode of their own for shift.
#
# In shift, scan_en is held at 1, and with it the SE pin of every scan flop:
# the flop takes SI, and its D input is not captured. Two reset registers
# take the input axil_rst_n at D: axil_reset_core_n on clk_core and
# axil_reset_n on clk_axil. In func the input counts from a clk_axil
# register, and the hold of both is set by clk_axil's arrival; in shift
# every register runs on clk_core, the input counts from clk_core's mean with
# a minimum of 0, and both registers sit later than that mean.
# - axil_reset_core_n: any delay that met that hold at FF would cost the
#   functional setup more than the path has (run top-r8 read -60.0 ps at SS
#   in shift, with 193.9 ps of functional setup at SS; top-r12's closure
#   stage keeps 30.5 ps of setup at SS there).
# - axil_reset_n: sign-off of top-r11 read -22.2 ps at FF in shift; a delay
#   cell on the input would delay the path into axil_reset_core_n too, and
#   the closure stage's shift session left it for want of that setup.
# The timer's own constant at SE is checked first: the exception is made
# only where it is 1, and a constant 0 stops the constraints. axil_rst_n
# keeps its hold checks at the AXI4-Lite outputs.
foreach reset_name {axil_reset_core_n axil_reset_n} {
  set reset_flop [get_cells ${reset_name}*]
  if {[llength $reset_flop] != 1} {
    error "expected one register $reset_name, found [llength $reset_flop]"
  }
  set reset_flop_name [get_full_name $reset_flop]
  # A netlist without scan (synthesis) has no SE there, and gets no exception.
  set reset_flop_se {}
  foreach pin [get_pins -of_objects $reset_flop] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend reset_flop_se $pin
    }
  }
  if {[llength $reset_flop_se] == 1} {
    set reset_flop_value [sta::pin_sim_logic_value [lindex $reset_flop_se 0]]
    if {$reset_flop_value ne "1"} {
      error "SE of $reset_flop_name is $reset_flop_value in shift, not 1"
    }
    # SE is 1 in shift: D is not captured, so its hold from axil_rst_n is false
    set_false_path -hold -from [get_ports axil_rst_n] -to [get_pins $reset_flop_name/D]
  }
}
