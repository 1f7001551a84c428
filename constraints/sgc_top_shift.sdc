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
