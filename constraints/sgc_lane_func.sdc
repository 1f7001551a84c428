# =============================================================================
# sgc_lane_func.sdc : copy lane partition, functional mode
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

# The staging macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
# Every lane port has its own register next to its pin, except the write
# readies (wr0_ready, wr1_ready), which drive the load enables of the lane's
# write output registers. Of the 913 ps left
# after setup uncertainty the lane keeps 150 ps: clock to output of SDFHx1
# (67 ps at SS) or its setup time (40 ps), one buffer (28 ps), 5% derate, a
# short wire and 30 ps of skew against the mean arrival. The top gets 763 ps,
# which leaves it 613 ps between two partition registers (control to the far
# lane, about 460 um of north channel) and about 690 ps from its own port
# registers through sgc_switch.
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

# element link and progress, control side
set link_inputs  [get_ports -filter "direction == input"  {ctl_*}]
set link_outputs [get_ports -filter "direction == output" {ctl_*}]
set_input_delay  {*}$core_clock -max $edge_budget $link_inputs
set_input_delay  {*}$core_clock -min $hold_budget $link_inputs
set_output_delay {*}$core_clock -max $edge_budget $link_outputs
set_output_delay {*}$core_clock -min -$hold_budget $link_outputs

# read requests, read responses, writes and acknowledgements, fabric side
# The switch stands in the south strip below the lanes and sends every
# fabric-side input from a register. The read request and write readies come
# from the arbiters right below the lane, over about 60 um. Read responses and
# acknowledgements are broadcast from the port registers under u_lane1 and
# u_lane2 to all four lanes, about 230 um to u_lane0 and u_lane3. Those inputs
# and the two response readies, which the switch registers at once, get 450 ps.
# The write readies drive the load enables of the lane's write output
# registers, which is why they take this shorter top budget too.
# The other outputs reach the switch's request and write registers over the
# same short distance through one arbiter, so they get 650 ps, and the lane
# keeps 263 ps to bring them from registers anywhere in its 106 um width.
set near_budget 450
set south_output_budget 650
set fabric_inputs  [get_ports -filter "direction == input"  {rdq_* rsp0_* rsp1_* wr0_* wr1_* ack0_* ack1_*}]
set fabric_outputs [get_ports -filter "direction == output" {rdq_* wr0_* wr1_*}]
set fabric_readies [get_ports {rsp0_ready rsp1_ready}]
set_input_delay  {*}$core_clock -max $near_budget $fabric_inputs
set_input_delay  {*}$core_clock -min $hold_budget $fabric_inputs
set_output_delay {*}$core_clock -max $south_output_budget $fabric_outputs
set_output_delay {*}$core_clock -min -$hold_budget $fabric_outputs
set_output_delay {*}$core_clock -max $near_budget $fabric_readies
set_output_delay {*}$core_clock -min -$hold_budget $fabric_readies

# configuration and event pulses, register file side
set_input_delay  {*}$core_clock -max $edge_budget [get_ports cfg_port_sel*]
set_input_delay  {*}$core_clock -min $hold_budget [get_ports cfg_port_sel*]
set_output_delay {*}$core_clock -max $edge_budget [get_ports evt_drop*]
set_output_delay {*}$core_clock -min -$hold_budget [get_ports evt_drop*]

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
