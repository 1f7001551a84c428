# =============================================================================
# sgc_ctrl_func.sdc : control partition, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue and table macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The flow sets SGC_SCAN_EN_FREE and leaves scan_en free, so that shift paths
# are repaired for hold together with the functional ones.
if {![info exists ::env(SGC_SCAN_EN_FREE)]} {
  # scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every control port has its own register next to its pin, except the
# stream valids and readies from the west strip (desc_valid, cpl_ready,
# ord_req_valid, ord_gnt_ready), which control takes straight into its load
# enables. Of the 913 ps left
# after setup uncertainty the partition keeps 150 ps: clock to output of
# SDFHx1 (67 ps at SS) or its setup time (40 ps), one buffer (28 ps), 5%
# derate, a short wire and 30 ps of skew against the mean arrival. The top
# gets 763 ps, which leaves it 613 ps between two partition registers (control
# to the far lane, about 460 um of north channel) and about 690 ps from its
# own port registers on the west strip.
#
# The descriptor, completion, ordering and register-side ports face the top's
# west strip, whose port registers and register file stand right beside the
# west edge. Their inputs give the top 450 ps and their outputs 650 ps, so
# that control can take the stream valids and readies into its wide load
# enables without a register of its own.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Hold budget between levels. Every register-to-register path across a level
# edge is split at the pin like the setup budget: a sending level's output
# changes no earlier than 20 ps after the mean clock arrival (minimum output
# delay -20 ps), and a receiving level's input is taken to change no earlier
# than 20 ps after it (minimum input delay 20 ps). The sum is unchanged from
# a split of 0 and 0, so the margin left for the top's skew between levels'
# mean arrivals stays the hold uncertainty. 20 ps lies under the clock-to-
# output of the library's scan flop at FF (SDFHx1, LVT: 26.8 ps at its
# smallest load and input slew), so a port register clocked at the
# mean meets its side without a buffer. With 0 on both sides, the receiving
# side carried the whole hold of its port registers, whose clock branch
# arrives up to 37 ps after the mean at FF (see the specification's partition
# port budgets). The reset input comes from the top's reset register
# (core_reset_n) and takes the same split. The scan ports keep 0: the top
# joins them to its own pins.
set hold_budget 20
set edge_budget 763
set west_input_budget 450
set west_output_budget 650

# descriptor and completion streams
set stream_inputs  [get_ports -filter "direction == input"  {desc_* cpl_*}]
set stream_outputs [get_ports -filter "direction == output" {desc_* cpl_*}]
set_input_delay  {*}$core_clock -max $west_input_budget $stream_inputs
set_input_delay  {*}$core_clock -min $hold_budget $stream_inputs
set_output_delay {*}$core_clock -max $west_output_budget $stream_outputs
set_output_delay {*}$core_clock -min -$hold_budget $stream_outputs

# ordering requests and grants
set order_inputs  [get_ports -filter "direction == input"  {ord_*}]
set order_outputs [get_ports -filter "direction == output" {ord_*}]
set_input_delay  {*}$core_clock -max $west_input_budget $order_inputs
set_input_delay  {*}$core_clock -min $hold_budget $order_inputs
set_output_delay {*}$core_clock -max $west_output_budget $order_outputs
set_output_delay {*}$core_clock -min -$hold_budget $order_outputs

# register file side: table access, status and events
set register_inputs  [get_ports -filter "direction == input"  {tab_*}]
set register_outputs [get_ports -filter "direction == output" {tab_* status_* evt_*}]
set_input_delay  {*}$core_clock -max $west_input_budget $register_inputs
set_input_delay  {*}$core_clock -min $hold_budget $register_inputs
set_output_delay {*}$core_clock -max $west_output_budget $register_outputs
set_output_delay {*}$core_clock -min -$hold_budget $register_outputs

# lane links: elements and aborts out, progress in
set lane_inputs  [get_ports -filter "direction == input"  {lane_*}]
set lane_outputs [get_ports -filter "direction == output" {lane_*}]
set_input_delay  {*}$core_clock -max $edge_budget $lane_inputs
set_input_delay  {*}$core_clock -min $hold_budget $lane_inputs
set_output_delay {*}$core_clock -max $edge_budget $lane_outputs
set_output_delay {*}$core_clock -min -$hold_budget $lane_outputs

# reset
set_input_delay  {*}$core_clock -max $edge_budget [get_ports rst_n]
set_input_delay  {*}$core_clock -min $hold_budget [get_ports rst_n]

# scan
# In functional mode the scan ports carry the chain between two partitions
# through the top. Each partition keeps 263 ps of the 913 ps for its chain
# head's hold buffers and its chain tail's output buffer, and the top has the
# other 387 ps for the wire between them, so the budget on either side of a
# pin is 650 ps. The flow leaves scan_en free (SGC_SCAN_EN_FREE), so that the
# same paths are repaired for shift hold and functional setup together; there
# scan_en itself is a shift path and has no functional budget.
set scan_budget 650
set scan_en_budget [expr {[info exists ::env(SGC_SCAN_EN_FREE)] ? 0 : $edge_budget}]
set_input_delay  {*}$core_clock -max $scan_en_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
