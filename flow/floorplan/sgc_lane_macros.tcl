# =============================================================================
# sgc_lane_macros.tcl : staging macros and the ECO reserve of a lane
# =============================================================================

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Staging macros, u_stage0 to u_stage3
# -----------------------------------------------------------------------------
set stage {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {u_stage[./]u_stage([0-3])[./]u_macro$} [$inst getName] -> index] } {
    utl::error FLW 801 "Staging macro [$inst getName] has no stage index."
  }
  dict set stage $index $inst
}
if { [dict size $stage] != 4 } {
  utl::error FLW 802 "Expected four staging macros, found [dict size $stage]."
}

set master [[dict get $stage 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

# Two macros stand stacked on each side, flush with the core edge so that no
# sliver of row is left behind them. The macro pins are on the west edge of
# the LEF outline, so the west pair is mirrored to face east. Each stack is
# folded so that write enables, addresses and clocks meet at its seam, which
# keeps the staging write-enable logic in one spot on each side.
set stack_y [expr { [$core yMin] + ([$core dy] - 2 * $height) / 2 }]
set west_x  [$core xMin]
set east_x  [expr { [$core xMax] - $width }]

set layout [dict create 0 [list $west_x MY] 1 [list $west_x R180] 2 [list $east_x R0] 3 [list $east_x MX]]

# The upper macro of each stack is asked for one M4 pitch above the lower one
# as placed, and slides down onto the track grid from there.
set pitch [expr { round(0.048 * $dbu) }]
foreach index {0 2 1 3} {
  lassign [dict get $layout $index] x orient
  if { $index % 2 == 0 } {
    set y $stack_y
  } else {
    set y [expr { [[[dict get $stage [expr { $index - 1 }]] getBBox] yMax] + $pitch }]
  }
  sgc_place_macro [dict get $stage $index] $x $y $orient
}

# -----------------------------------------------------------------------------
# ECO reserve beside the write enables
# -----------------------------------------------------------------------------
# A soft blockage of 4.32 x 4.32 um keeps global placement out of a patch
# beside each stack's seam, where the write-enable and abort logic lands.
# Legalization and the ECO can still use its sites, so the poison change
# (about 60 gates and three flops, some 15 um2 with its buffers) finds free
# room next to the macros without moving the frozen cells around it.
set reserve_width  [expr { round(4.32 * $dbu) }]
set reserve_height [expr { round(4.32 * $dbu) }]
set halo           [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]

foreach index {0 2} {
  set box  [[dict get $stage $index] getBBox]
  set pin  [[[dict get $stage $index] findITerm wen_in] getBBox]
  if { [$pin xMin] < ([$box xMin] + [$box xMax]) / 2 } {
    set x0 [expr { [$box xMin] - $halo - $reserve_width }]
  } else {
    set x0 [expr { [$box xMax] + $halo }]
  }
  set y0 [expr { [$box yMax] - $reserve_height / 2 }]
  set reserve [odb::dbBlockage_create $block $x0 $y0 \
    [expr { $x0 + $reserve_width }] [expr { $y0 + $reserve_height }]]
  $reserve setSoft
}
