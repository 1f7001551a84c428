# =============================================================================
# sgc_ctrl_pins.tcl : control pins, host side west and lanes east
# =============================================================================

source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set width [expr { double([$die dx]) / $dbu }]
set halo  $::env(MACRO_ROWS_HALO_Y)

# The macros are placed after this, so their extents come from their masters:
# the descriptor queue fills the south-west corner and the table pairs the
# north edge, flush with the north-east corner.
set queue_top  [expr { (double([$core yMin]) + [[$db findMaster fakeram7_64x256] getHeight]) / $dbu }]
set table_foot [expr { (double([$core yMax]) - [[$db findMaster fakeram_256x64] getHeight]) / $dbu }]
set core_top   [expr { double([$core yMax]) / $dbu }]

# -----------------------------------------------------------------------------
# Host side, west edge above the descriptor queue
# -----------------------------------------------------------------------------
# From north to south: register side (toward the table writes), ordering,
# completions, and descriptors nearest the queue that they fill.
set host [sgc_ports {
  desc_* cpl_* ord_req_* ord_gnt_* evt_* status_idle tab_*
}]
sgc_place_edge west $host [expr { $queue_top + $halo + 1.0 }] [expr { $core_top - 1.0 }] {M4 M6}

# -----------------------------------------------------------------------------
# Lane links, east edge just below the table macros
# -----------------------------------------------------------------------------
# The links leave toward the lanes through the top's north channel, so they sit
# as high on the east edge as the north-east table macro allows.
set links [sgc_ports {lane_elem_* lane_abort_* lane_src_* lane_dst_* lane_end_*}]
sgc_place_edge east $links [expr { $table_foot - $halo - 22.0 }] [expr { $table_foot - $halo }] {M4 M6}

# -----------------------------------------------------------------------------
# Clock, reset and scan, south edge middle
# -----------------------------------------------------------------------------
set mid [expr { $width / 2 }]
sgc_place_edge south [sgc_ports {clk rst_n scan_en}] [expr { $mid - 0.4 }] [expr { $mid + 0.4 }] {M5}
sgc_place_edge south [sgc_ports {scan_in*}] [expr { $mid - 6.0 }] [expr { $mid - 1.0 }] {M3 M5}
sgc_place_edge south [sgc_ports {scan_out*}] [expr { $mid + 1.0 }] [expr { $mid + 6.0 }] {M3 M5}
