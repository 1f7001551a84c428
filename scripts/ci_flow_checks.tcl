# =============================================================================
# ci_flow_checks.tcl : constraints, macros and supplies of a placed level
# =============================================================================

# Endpoints, macros and supplies are judged in the functional session only.
# In shift, OpenSTA passes no clock edge through a gate whose SE is held at 1,
# so every register behind a clock gate reads as unconstrained there, and
# sign-off's early run judges that mode instead. STA warnings between the two
# SDC markers are failures too, found by the calling script in the log.

set failures 0
proc fail {check detail} {
  global failures
  puts "CHECK FAIL $check: $detail"
  incr failures
}

# The constraints are read as sign-off reads them, with scan_en held.
unset -nocomplain ::env(SGC_SCAN_EN_FREE)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
puts "CI SDC BEGIN"
if {[catch {read_sdc $::env(CI_SDC)} message]} {
  fail constraints "reading $::env(CI_SDC): $message"
}
puts "CI SDC END"

if {$::env(CI_MODE) ne "func"} {
  puts "CI CHECKS constraints read in mode $::env(CI_MODE), $failures failures"
  exit [expr {$failures > 0}]
}

# check_setup returns 0 when it reports anything
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
       -no_output_delay -multiple_clock -loops -generated_clocks]} {
  fail constrained "check_setup reported the items above"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail macro "$name origin ($x, $y) is off the manufacturing grid"
  }

  # signal pins on the tracks of their layer, across the preferred direction
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set on_grid [expr {$center in [$tracks getGridY]}]
    } else {
      set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set on_grid [expr {$center in [$tracks getGridX]}]
    }
    if {!$on_grid} {
      fail macro "$name pin [$mterm getName] is off the [$layer getName] tracks"
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro "[$first getName] overlaps [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  fail supply "[expr {$unconnected - 10}] more unconnected supply pins"
}

# The grid is traced from its pins through straps, macros and fixed cells.
# Cells that global placement has not yet put on rows sit off the rails, so
# they are held to their supply nets above rather than traced.
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail supply "no $net net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "check_power_grid $net: $message"
  }
}

puts "CI CHECKS [llength $macros] macros, $failures failures"
exit [expr {$failures > 0}]
