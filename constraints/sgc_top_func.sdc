# =============================================================================
# sgc_top_func.sdc : engine top, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 941 [get_ports clk]

# divided AXI4-Lite clock
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *clkdiv*" *]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in the clock divider, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
# clk_axil is created on the output of the divider's clock gate, after the
# toggle register, because a generated clock on a divider register stops the tree builder.
create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 2 $divider_output

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The flow sets SGC_SCAN_EN_FREE and leaves scan_en free, so that shift paths
# are repaired for hold together with the functional ones.
if {![info exists ::env(SGC_SCAN_EN_FREE)]} {
  # scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# The flow's sessions up to routing load both corners, where clk_axil keeps
# the slow corner's latency up to the divider at the fast corner too. Hold
# from axil_rst_n, an input on clk_axil, then read -252 ps into its
# core-clock register (run top-r3, sign-off +53.5 ps) and -389 ps to the
# AXI4-Lite readies and valids that it forces low, and repair added buffers
# on those paths without end. Those sessions leave this hold to the repair
# rounds after routing (SGC_ONE_CORNER), which load one corner each, and
# sign-off judges it without this line.
if {[info exists ::env(SGC_SCAN_EN_FREE)] && ![info exists ::env(SGC_ONE_CORNER)]} {
  set_false_path -hold -from [get_ports axil_rst_n]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' timing views carry no slew limit on their pins, so the
# limit of the cell libraries (320 ps) is set for every pin of the design,
# the partitions' pins among them. Without it, run top-r7 left the lanes'
# fabric-side inputs at 516 ps of slew on the mean at SS and up to 1,493 ps
# (rsp0_data[51] of u_lane0, one buffer driving the four lanes), which
# neither the flow's repair nor a slew check saw; on top-r7's final
# placement this line put 791 partition pins over the limit, and the
# resizer's design repair cleared them with 904 buffers on 460 nets.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axil_clock [at_mean_arrival clk_axil]

# fabric ports 0 and 1, south edge
set fabric_inputs  [get_ports -filter "direction == input"  {fab0_* fab1_*}]
set fabric_outputs [get_ports -filter "direction == output" {fab0_* fab1_*}]
set_input_delay  {*}$core_clock -max 420 $fabric_inputs
set_input_delay  {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 420 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# ordering requests and grants, west edge
set order_inputs  [get_ports -filter "direction == input"  {ord_*}]
set order_outputs [get_ports -filter "direction == output" {ord_*}]
set_input_delay  {*}$core_clock -max 470 $order_inputs
set_input_delay  {*}$core_clock -min 0 $order_inputs
set_output_delay {*}$core_clock -max 470 $order_outputs
set_output_delay {*}$core_clock -min 0 $order_outputs

# descriptor and completion streams, west edge
set stream_inputs  [get_ports -filter "direction == input"  {desc_* cpl_*}]
set stream_outputs [get_ports -filter "direction == output" {desc_* cpl_*}]
set_input_delay  {*}$core_clock -max 380 $stream_inputs
set_input_delay  {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AXI4-Lite, west edge, on clk_axil
set axil_inputs  [get_ports -filter "direction == input"  {axil_*}]
set axil_outputs [get_ports -filter "direction == output && name != axil_phase" {axil_*}]
set_input_delay  {*}$axil_clock -max 750 $axil_inputs
set_input_delay  {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 750 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# The phase output comes from a clk_core register and tells a master on
# clk_core which core cycles end on a clk_axil edge, so it is timed on clk_core.
set_output_delay {*}$core_clock -max 750 [get_ports axil_phase]
set_output_delay {*}$core_clock -min 0 [get_ports axil_phase]

# reset
set_input_delay  {*}$core_clock -max 380 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0 [get_ports rst_n]

# scan
# The chip's scan ports get the budget of the other chip ports, 380 ps, also
# in the flow, so that the chain heads' hold buffers are placed within the
# functional budget. The flow leaves scan_en free (SGC_SCAN_EN_FREE), so that
# shift hold and functional setup are repaired together; there scan_en itself
# is a shift path and has no functional budget.
set scan_budget 380
set scan_en_budget [expr {[info exists ::env(SGC_SCAN_EN_FREE)] ? 0 : 380}]
set_input_delay  {*}$core_clock -max $scan_en_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# In this mode scan_en is 0, so every scan flop takes D and the chain
# connections and lockup latches carry no data. Setup on them is left to the shift mode, which
# times them at 10 ns, and their hold stays timed here. The comparison of the
# layout with the RTL, which has no chains, holds scan_en at 0 and proves that
# no SI pin or scan port reaches a register or an output in this mode.
set scan_flops     [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
set scan_inputs    [get_pins -quiet -filter "is_hierarchical == 0" {u_lane*/scan_in* u_ctrl/scan_in*}]
set scan_lockups   [get_cells -hierarchical -filter "ref_name =~ DLL*" *]
if {[llength $scan_flops] > 0} {
  set scan_inputs [concat $scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]]
}
if {[llength $scan_lockups] > 0} {
  set scan_inputs [concat $scan_inputs [get_pins -of_objects $scan_lockups -filter "lib_pin_name == D"]]
}
set_false_path -setup -to $scan_inputs
set_false_path -setup -to [get_ports scan_out*]

# In the flow, scan_en reaches the partitions' scan enable trees, which take
# 520 ps of a core cycle inside a lane. scan_en changes only between shift and
# capture, under the 100 MHz shift clock, so there its paths get ten cycles
# of the capturing clock for setup, with hold kept at the launch edge. The
# sign-off modes hold it at 0 (func) or time it at 10 ns (shift), and never
# read this exception.
if {[info exists ::env(SGC_SCAN_EN_FREE)]} {
  set_multicycle_path 10 -setup -end -from [get_ports scan_en]
  set_multicycle_path 9 -hold -end -from [get_ports scan_en]
}

# In the two-corner sessions clk_axil's latency takes the slow corner's
# delay up to the divider at the fast corner too. Hold from clk_core to
# clk_axil then read 330 ps short, and repair spent thousands of buffers on
# it. That hold is repaired in the one-corner rounds after routing.
if {[info exists ::env(SGC_SCAN_EN_FREE)] && ![info exists ::env(SGC_ONE_CORNER)]} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axil]
}
