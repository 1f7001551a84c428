# =============================================================================
# sgc_top_shift.sdc : engine top, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# The divider's clock gate is open in shift, so every register, clk_axil's
# too, runs on clk_core at the scan clock.
create_clock -name clk_core -period 10000 [get_ports clk]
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
# scan shift on: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
set data_inputs [get_ports -filter "direction == input" {fab0_* fab1_* ord_* desc_* cpl_* axil_*}]
set data_outputs [get_ports -filter "direction == output" {fab0_* fab1_* ord_* desc_* cpl_* axil_*}]

# fabric, ordering, streams and AXI4-Lite: 30% of the scan clock
set_input_delay  {*}$core_clock -max 3000 $data_inputs
set_input_delay  {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max 3000 $data_outputs
set_output_delay {*}$core_clock -min 0 $data_outputs

# reset and scan
set_input_delay  {*}$core_clock -max 3000 [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
