# =============================================================================
# ci_faults.tcl : plant a layout fault in a copy of a placed database
# =============================================================================

# deliberate test fault: the CI checks must catch each of these
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macro {
    # one macro on top of another, a third one DBU below its track grid
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    if {[llength $macros] < 3} {
      puts "FAULT ERROR [llength $macros] macros in $::env(FAULT_IN), three needed"
      exit 1
    }
    lassign $macros first second third
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
    lassign [$third getLocation] x y
    $third setPlacementStatus PLACED
    $third setLocation $x [expr {$y - 1}]
    $third setPlacementStatus FIRM
  }
  supply {
    # one standard cell taken off VDD
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore]} {
        [$inst findITerm VDD] disconnect
        puts "FAULT [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  default {
    puts "FAULT ERROR unknown fault $::env(FAULT)"
    exit 1
  }
}

write_db $::env(FAULT_OUT)
