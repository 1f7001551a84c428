# =============================================================================
# bump_sources.tcl : supply feed points under the top's bumps
# =============================================================================

# Each rail has 16 um bumps on a 50 um pitch, VSS offset from VDD by half a
# pitch in x and y. The two rails' bumps form one checkerboard on a 25 um
# grid, centred on the die, so that both rails keep bumps near every edge; in
# run top-r3 the array began at the die's corner, VSS had only three rows of
# bumps (36 against VDD's 48) and no bump within 57 um of the north edge.
# A bump's pad meets the top-layer straps of its net over the whole
# footprint, so each strap that crosses the footprint is fed at points 1 um
# apart along it, not at one point; one point a strap read the drop of the
# spreading into a 1.6 um strap as if it were the grid's (run top-r3).
# The points replace the block between the two marker lines of the sign-off
# configuration.
read_db $::env(SGC_BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::env(SGC_BUMP_LAYER)

set pitch [expr {50.0 * $dbu}]
set step [expr {25.0 * $dbu}]
set half_size [expr {8.0 * $dbu}]
set spacing [expr {1.0 * $dbu}]

# first grid position in x and y, so that the checkerboard is centred
proc first_position {low high step half_size} {
  set count [expr {int(floor(($high - $low - 2 * $half_size) / $step)) + 1}]
  return [expr {$low + (($high - $low) - ($count - 1) * $step) / 2.0}]
}
set x0 [first_position [$die xMin] [$die xMax] $step $half_size]
set y0 [first_position [$die yMin] [$die yMax] $step $half_size]
set offsets [list VDD [list $x0 $y0] VSS [list [expr {$x0 + $step}] [expr {$y0 + $step}]]]

set lines {}
dict for {net_name offset} $offsets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 911 "no $net_name net"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set points {}
  set bumps 0
  lassign $offset xs ys
  for {set y $ys} {$y + $half_size <= [$die yMax]} {set y [expr {$y + $pitch}]} {
    for {set x $xs} {$x + $half_size <= [$die xMax]} {set x [expr {$x + $pitch}]} {
      incr bumps
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $x - $half_size)}]
        set right [expr {min($x1, $x + $half_size)}]
        set bottom [expr {max($y0, $y - $half_size)}]
        set top [expr {min($y1, $y + $half_size)}]
        if {$left < $right && $bottom < $top} {
          # points along the strap's length inside the footprint
          if {$right - $left >= $top - $bottom} {
            set count [expr {max(1, int(floor(($right - $left) / $spacing)))}]
            for {set i 0} {$i < $count} {incr i} {
              lappend points [format {["%s", %.3f, %.3f]} $layer \
                [expr {($left + ($i + 0.5) * ($right - $left) / $count) / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
            }
          } else {
            set count [expr {max(1, int(floor(($top - $bottom) / $spacing)))}]
            for {set i 0} {$i < $count} {incr i} {
              lappend points [format {["%s", %.3f, %.3f]} $layer \
                [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + ($i + 0.5) * ($top - $bottom) / $count) / $dbu}]]
            }
          }
          set fed 1
        }
      }
      if {!$fed} {
        utl::error FLW 912 [format "no %s strap on %s under the bump at (%.1f, %.1f)" \
          $net_name $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  utl::info FLW 913 "$net_name: $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net_name = \["
  foreach point $points {
    lappend lines "  $point,"
  }
  lappend lines "\]"
}

# replace the block between the markers
set begin "# bump feed points, written by flow/scripts/bump_sources.tcl"
set end "# end of bump feed points"
set handle [open $::env(SGC_BUMP_TOML)]
set text [split [read -nonewline $handle] \n]
close $handle
set first [lsearch -exact $text $begin]
set last [lsearch -exact $text $end]
if {$first < 0 || $last < $first} {
  utl::error FLW 914 "markers not found in $::env(SGC_BUMP_TOML)"
}
set text [concat [lrange $text 0 $first] $lines [lrange $text $last end]]
set handle [open $::env(SGC_BUMP_TOML) w]
puts $handle [join $text \n]
close $handle
