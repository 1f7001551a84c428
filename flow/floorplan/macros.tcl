# =============================================================================
# macros.tcl : macro placement on the routing grid
# =============================================================================

# Place a macro with its lower-left corner at or just below (x, y) in DBU, then
# slide it down until its signal pins sit on the tracks of their layer. The
# SRAM pins are horizontal bars on M4, so only y needs the track grid; x stays
# where it was asked, on the manufacturing grid. The macro is then fixed.
proc sgc_place_macro { inst x y orient } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set tracks   [[$block findTrackGrid [$geometry getTechLayer]] getGridY]
    set box      [$iterm getBBox]
    set center   [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set below    [lindex [lmap t $tracks { expr { $t <= $center ? $t : [continue] } }] end]
    set shift    [expr { $center - $below }]
    if { $shift != 0 } {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] origin_x origin_y
      $inst setLocation $origin_x [expr { $origin_y - $shift }]
    }
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 831 "[$inst getName] has no signal pin to align."
}
