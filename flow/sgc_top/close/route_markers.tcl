# =============================================================================
# route_markers.tcl : free the wires around the markers that a route left
# =============================================================================

# flow/scripts/route_eco.tcl fails a route that ends with markers and writes
# its layout beside the output (5_8_route.odb.markers.odb). On the top, the
# closure stage's route of run top-r12 kept two markers from its 20th to its
# 26th pass, when it was stopped: a short of
# u_switch/u_port1/sgc_slew_drive_4's net with VDD and a spacing fault of
# net21403 with VSS, both on M3 near (390, 44) um, where the switch's cells
# are dense. This session destroys the wires of every signal
# net named by a marker and of every signal net on a cell within 2 um of a
# marker, and writes the layout for another route session, which routes
# those nets again between the kept wires.
source $::env(SCRIPTS_DIR)/util.tcl

set input $::env(RESULTS_DIR)/$::env(SGC_MARKERS_INPUT)
set output $::env(RESULTS_DIR)/$::env(SGC_MARKERS_OUTPUT)
set report $::env(SGC_MARKERS_REPORT)

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![file readable $report]} {
  utl::error FLW 939 "no marker report at $report"
}
set file [open $report]
set lines [split [read $file] \n]
close $file

set markers 0
set nets {}
set boxes {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange $line 1 end] {
      if {[string match net:* $source]} {
        dict set nets [string range $source 4 end] 1
      } elseif {![string match inst:* $source] && ![string match iterm:* $source] \
        && ![string match bterm:* $source] && ![string match obs:* $source]} {
        utl::error FLW 938 "marker source not read: $source"
      }
    }
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
    -> x0 y0 x1 y1 layer]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  } else {
    utl::error FLW 937 "marker report line not read: $line"
  }
}
if {$markers == 0 || [llength $boxes] != $markers} {
  utl::error FLW 936 "$markers markers and [llength $boxes] boxes read from $report"
}

set destroyed 0
proc sgc_destroy_wire {net} {
  upvar destroyed destroyed
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
dict for {name value} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 935 "net $name of a marker not found"
  }
  sgc_destroy_wire $net
}
set reach [expr {2 * $dbu}]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu) - $reach}]
  set y0 [expr {round($y0 * $dbu) - $reach}]
  set x1 [expr {round($x1 * $dbu) + $reach}]
  set y1 [expr {round($y1 * $dbu) + $reach}]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      sgc_destroy_wire [$iterm getNet]
    }
  }
}
utl::info FLW 934 "$markers markers read from $report: wires of $destroyed nets destroyed"
write_db $output
