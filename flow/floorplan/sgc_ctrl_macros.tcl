# =============================================================================
# sgc_ctrl_macros.tcl : control macros and the monitor keep-out
# =============================================================================

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [expr { round(0.054 * $dbu) }]
set row   [expr { round(0.270 * $dbu) }]

# -----------------------------------------------------------------------------
# Find the macros
# -----------------------------------------------------------------------------
set queue ""
set table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if { $master eq "fakeram7_64x256" && [regexp {u_descq[./]u_ram[./]u_macro$} $name] } {
    set queue $inst
  } elseif { $master eq "fakeram_256x64" &&
             [regexp {u_segchk[./]u_tab_([ab]_(lo|hi))[./]u_macro$} $name -> copy] } {
    dict set table $copy $inst
  }
}
if { $queue eq "" || [dict size $table] != 4 } {
  utl::error FLW 811 "Expected u_descq/u_ram/u_macro and four u_segchk table macros."
}

# -----------------------------------------------------------------------------
# Segment table, two facing pairs along the north edge
# -----------------------------------------------------------------------------
# Copy A (read at the source segment) and copy B (destination segment) each
# form a pair whose pins face a shared 15 um channel that opens south. The
# backs of the two pairs abut, and pair B ends flush with the north-east
# corner. Read data leaves at the channel mouth (bottom of the R0 outline).
set table_master [[dict get $table a_lo] getMaster]
set table_width  [$table_master getWidth]
set table_height [$table_master getHeight]
set channel      [expr { 278 * $site }]
set table_y      [expr { [$core yMax] - $table_height }]

set b_hi_x [expr { [$core xMax] - $table_width }]
set b_lo_x [expr { $b_hi_x - $channel - $table_width }]
set a_hi_x [expr { $b_lo_x - $table_width }]
set a_lo_x [expr { $a_hi_x - $channel - $table_width }]

foreach {copy x orient} [list a_lo $a_lo_x MY a_hi $a_hi_x R0 b_lo $b_lo_x MY b_hi $b_hi_x R0] {
  sgc_place_macro [dict get $table $copy] $x $table_y $orient
}

# -----------------------------------------------------------------------------
# Descriptor queue, south-west corner
# -----------------------------------------------------------------------------
# Mirrored and turned so that its pins face east and its read data sit at the
# top, toward the splitter and the checker. The west edge above it is left
# free for the descriptor, completion, ordering and register pins.
sgc_place_macro $queue [$core xMin] [expr { [$core yMin] + round(0.048 * $dbu) }] R180

# -----------------------------------------------------------------------------
# Monitor keep-out, 20 x 20 um in the south-east quadrant
# -----------------------------------------------------------------------------
set side     [expr { round(20.0 * $dbu) }]
set center_x [expr { [$core xMin] + 3 * [$core dx] / 4 }]
set center_y [expr { [$core yMin] + [$core dy] / 4 }]
set keep_x0  [expr { [$core xMin] + (($center_x - $side / 2 - [$core xMin]) / $site) * $site }]
set keep_y0  [expr { [$core yMin] + (($center_y - $side / 2 - [$core yMin]) / $row) * $row }]
set keep_x1  [expr { $keep_x0 + $side }]
set keep_y1  [expr { $keep_y0 + $side }]

set clearance [expr { round(10.0 * $dbu) }]
foreach inst [concat [list $queue] [dict values $table]] {
  set box [$inst getBBox]
  set gap_x [expr { max([$box xMin] - $keep_x1, $keep_x0 - [$box xMax], 0) }]
  set gap_y [expr { max([$box yMin] - $keep_y1, $keep_y0 - [$box yMax], 0) }]
  if { hypot($gap_x, $gap_y) < $clearance } {
    utl::error FLW 812 "Keep-out is closer than 10 um to [$inst getName]."
  }
}

odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# The tap inserter cuts rows around macros but not around blockages, so the
# rows are cut here, before it runs, to keep taps and endcaps out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 ||
       [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1 } {
    continue
  }
  set name   [$row getName]
  set site_m [$row getSite]
  set orient [$row getOrient]
  set left   [expr { ($keep_x0 - [$box xMin]) / $site }]
  set right  [expr { ([$box xMax] - $keep_x1) / $site }]
  set y      [$box yMin]
  set x_min  [$box xMin]
  set x_max  [$box xMax]
  odb::dbRow_destroy $row
  if { $left > 0 } {
    odb::dbRow_create $block ${name}_west $site_m $x_min $y $orient HORIZONTAL $left $site
  }
  if { $right > 0 } {
    set start [expr { $x_max - $right * $site }]
    odb::dbRow_create $block ${name}_east $site_m $start $y $orient HORIZONTAL $right $site
  }
}
