# =============================================================================
# pins.tcl : edge pin placement shared by the three levels
# =============================================================================

# Port names matching each pattern in turn, bits in index order.
proc sgc_ports { patterns } {
  set block [ord::get_db_block]
  set all {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend all [$bterm getName]
  }

  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
    if { $found eq "" } {
      utl::error FLW 821 "No port matches $pattern."
    }
    foreach name $found {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread ports in order along one edge, from and to in microns along it
# (west to east on the south and north edges, south to north on the west and
# east edges). Every second track of each layer is offered, so that no two
# pins of a layer stand on neighbouring tracks.
proc sgc_place_edge { edge names from to layers } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set lo    [expr { round($from * $dbu) }]
  set hi    [expr { round($to * $dbu) }]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if { $edge in {south north} } {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set count 0
    foreach track $tracks {
      if { $track < $lo || $track > $hi } {
        continue
      }
      if { [incr count] % 2 == 1 } {
        lappend slots [list $track $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set count [llength $names]
  if { $count > [llength $slots] } {
    utl::error FLW 822 "$count pins do not fit on the $edge edge between $from and $to um."
  }

  set length 0.192
  for { set i 0 } { $i < $count } { incr i } {
    set slot [lindex $slots [expr { int(($i + 0.5) * [llength $slots] / $count) }]]
    lassign $slot position layer_name
    set width [expr { double([[$tech findLayer $layer_name] getWidth]) / $dbu }]
    set along [expr { double($position) / $dbu }]
    switch $edge {
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]]; set size [list $width $length] }
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]]; set size [list $width $length] }
      west  { set location [list [expr { double([$die xMin]) / $dbu }] $along]; set size [list $length $width] }
      east  { set location [list [expr { double([$die xMax]) / $dbu }] $along]; set size [list $length $width] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}
