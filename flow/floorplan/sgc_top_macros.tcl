# =============================================================================
# sgc_top_macros.tcl : row of partitions between the strips
# =============================================================================

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Find the partitions
# -----------------------------------------------------------------------------
set ctrl ""
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sgc_ctrl" } {
    set ctrl $inst
  } elseif { $master eq "sgc_lane" } {
    if { ![regexp {u_lane([0-3])$} [$inst getName] -> index] } {
      utl::error FLW 841 "Lane partition [$inst getName] has no lane index."
    }
    dict set lanes $index $inst
  }
}
if { $ctrl eq "" || [dict size $lanes] != 4 } {
  utl::error FLW 842 "Expected u_ctrl and u_lane0 to u_lane3."
}

# -----------------------------------------------------------------------------
# One row, west to east: u_ctrl, u_lane0 to u_lane3
# -----------------------------------------------------------------------------
# The west strip holds the west port registers, the register file and the
# clock divider, and the south strip the switch with its per-port buses.
# Lanes are never mirrored, so every copy keeps its fabric pins on the south
# edge facing the switch and its control pins on the north channel.
# Each origin is rounded down to a multiple of the vertical pitches (M3 0.036,
# M5 0.048 and the 0.054 site) in x and of the horizontal ones (M4 0.048, M6
# 0.064) in y, so that the partitions' pins lie on the top's tracks. Off the
# grid, the router found no access point for some of them (DRT-0073).
set grid_x  [expr { round(0.432 * $dbu) }]
set grid_y  [expr { round(0.192 * $dbu) }]
set x       [expr { [$die xMin] + round($::env(SGC_WEST_STRIP) * $dbu) }]
set y       [expr { [$die yMin] + round($::env(SGC_SOUTH_STRIP) * $dbu) }]
set y       [expr { ($y / $grid_y) * $grid_y }]
set channel [expr { round($::env(SGC_CHANNEL) * $dbu) }]

foreach inst [concat [list $ctrl] [lmap index {0 1 2 3} { dict get $lanes $index }]] {
  set x [expr { ($x / $grid_x) * $grid_x }]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $inst setPlacementStatus FIRM
  set x [expr { $x + [[$inst getMaster] getWidth] + $channel }]
}
