# =============================================================================
# sgc_top_pins.tcl : engine pins, fabric south and host west
# =============================================================================

source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The partitions are placed after this, so their spans come from the same
# plan: the west strip, u_ctrl, then each lane after one channel, each origin
# rounded down to the 0.432 um grid exactly as flow/floorplan/sgc_top_macros.tcl
# does. Without the rounding the spans ran up to 1.3 um east of the placed
# lanes, and two fabric pins fell outside u_lane2 (run top-r3).
set ctrl_width [[$db findMaster sgc_ctrl] getWidth]
set lane_width [[$db findMaster sgc_lane] getWidth]
set row_height [expr { double([[$db findMaster sgc_ctrl] getHeight]) / $dbu }]
set row_bottom $::env(SGC_SOUTH_STRIP)

set grid_x     [expr { round(0.432 * $dbu) }]
set channel    [expr { round($::env(SGC_CHANNEL) * $dbu) }]
set origin     [expr { [[$block getDieArea] xMin] + round($::env(SGC_WEST_STRIP) * $dbu) }]
set origin     [expr { ($origin / $grid_x) * $grid_x }]
set lane_left  {}
set origin     [expr { $origin + $ctrl_width + $channel }]
foreach index {0 1 2 3} {
  set origin [expr { ($origin / $grid_x) * $grid_x }]
  lappend lane_left $origin
  set origin [expr { $origin + $lane_width + $channel }]
}

proc lane_span { index } {
  upvar lane_left lefts lane_width width dbu dbu
  set left [lindex $lefts $index]
  return [list [expr { double($left) / $dbu }] [expr { double($left + $width) / $dbu }]]
}

# -----------------------------------------------------------------------------
# Fabric ports, south edge: fab0 under u_lane1, fab1 under u_lane2
# -----------------------------------------------------------------------------
foreach {port index} {fab0 1 fab1 2} {
  lassign [lane_span $index] left right
  set names [sgc_ports [list ${port}_rd_rsp_* ${port}_wr_* ${port}_rd_req_*]]
  sgc_place_edge south $names [expr { $left + 1.0 }] [expr { $right - 1.0 }] {M3 M5 M7}
}

# -----------------------------------------------------------------------------
# Clock, reset and scan, south edge in the channel west of u_lane1
# -----------------------------------------------------------------------------
# The middle of the die falls among the fab0 pins, so these take the channel
# next to them and the east end of u_lane0's span.
lassign [lane_span 1] middle
set middle [expr { $middle - $::env(SGC_CHANNEL) / 2.0 }]
sgc_place_edge south [sgc_ports {clk rst_n scan_en}] [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] {M5}
sgc_place_edge south [sgc_ports {scan_in*}] [expr { $middle - 24.0 }] [expr { $middle - 1.0 }] {M3 M5}
sgc_place_edge south [sgc_ports {scan_out*}] [expr { $middle + 1.0 }] [expr { $middle + 4.5 }] {M3 M5 M7}

# -----------------------------------------------------------------------------
# Host ports, west edge beside u_ctrl
# -----------------------------------------------------------------------------
# From north to south as at the control partition's own west edge: the
# AXI4-Lite port toward the register file, ordering, completions, descriptors.
set host [sgc_ports {desc_* cpl_* ord_req_* ord_gnt_* axil_*}]
sgc_place_edge west $host [expr { $row_bottom + 1.0 }] [expr { $row_bottom + $row_height - 1.0 }] {M4 M6}
