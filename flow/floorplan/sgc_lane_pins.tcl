# =============================================================================
# sgc_lane_pins.tcl : lane pins, fabric south and control north
# =============================================================================

source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] dx]) / $dbu }]
set mid   [expr { $width / 2 }]
set edge  1.080

# -----------------------------------------------------------------------------
# Fabric side, south edge
# -----------------------------------------------------------------------------
# Port 0 on the west half and port 1 on the east half, mirrored about the
# middle. The read data inputs sit at the outer ends, nearest the staging
# macros they fill, and the write outputs inside them, nearest the rotator.
set fabric [sgc_ports {
  rsp0_* wr0_* ack0_* rdq_* ack1_* wr1_* rsp1_*
}]
sgc_place_edge south $fabric $edge [expr { $width - $edge }] {M3 M5}

# -----------------------------------------------------------------------------
# Control side, north edge, with clock, reset and scan in the middle
# -----------------------------------------------------------------------------
sgc_place_edge north [sgc_ports {clk rst_n scan_en}] [expr { $mid - 0.4 }] [expr { $mid + 0.4 }] {M5}
sgc_place_edge north [sgc_ports {scan_in* cfg_* ctl_elem_* ctl_abort_*}] \
  [expr { $mid - 24.0 }] [expr { $mid - 1.0 }] {M3 M5}
sgc_place_edge north [sgc_ports {ctl_src_* ctl_dst_* ctl_end_* evt_* scan_out*}] \
  [expr { $mid + 1.0 }] [expr { $mid + 24.0 }] {M3 M5}
