# =============================================================================
# route_vt.tcl : threshold-voltage swaps on the routed, extracted partition
# =============================================================================

# A partition's last setup misses and slew misses come from the routed wires,
# which the estimates before routing read short (control, run ctrl-r15: +25.3
# ps at global route, -47.4 ps once routed and extracted). Wires and cell
# outlines stay as routed here: a cell is only swapped to a faster threshold
# voltage of the same function and drive, whose layout in the library differs
# from the slower one's in its implant layers alone (same size, same pin and
# obstruction shapes on M1 and above), so the routing stays valid and no net
# is routed again. RVT goes to LVT and LVT to SLVT, one step a round.
#
# The session loads both corners (a partition has one clock), reads the
# parasitics of the routed layout for each and the flow's constraints on the
# built tree. A cell is swapped only where its own pins keep at least
# SGC_VT_HOLD_GUARD ps of hold at every corner, and a round whose swaps leave
# a hold miss is taken back cell by cell. Registers, clock gates, latches and
# the clock tree are left alone.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set input $::env(RESULTS_DIR)/$::env(SGC_VT_INPUT)
set output $::env(RESULTS_DIR)/$::env(SGC_VT_OUTPUT)
set spef $::env(SGC_VT_SPEF)
set setup_target [expr {double($::env(SGC_VT_SETUP_TARGET))}]
set hold_guard [expr {double($::env(SGC_VT_HOLD_GUARD))}]
set max_rounds 12

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LAYER_PARASITICS_FILE)
if {![file readable $spef]} {
  utl::error FLW 950 "no parasitics of the routed layout at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]

proc sgc_vt_report {title} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 951 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew misses" $title \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui $hold] [sta::max_slew_violation_count]]
}
sgc_vt_report "extracted, before the swaps"

# the next faster master of the same cell, or ""
proc sgc_vt_faster {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base vt]} {
    return ""
  }
  set next [expr {$vt eq "R" ? "L" : "SL"}]
  set master [[ord::get_db] findMaster $base$next]
  if {$master eq "NULL"} {
    return ""
  }
  # the layouts must agree, or the routed wires would no longer fit
  set old [[ord::get_db] findMaster $master_name]
  foreach side {getWidth getHeight} {
    if {[$master $side] != [$old $side]} {
      utl::error FLW 957 "$master_name and $base$next differ in size"
    }
  }
  foreach mterm [$old getMTerms] {
    set twin [$master findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [[$mterm getBBox] xMin] != [[$twin getBBox] xMin] ||
        [[$mterm getBBox] yMax] != [[$twin getBBox] yMax]} {
      utl::error FLW 958 "pin [$mterm getName] of $master_name differs in $base$next"
    }
  }
  return "$base$next"
}

# cells that may be swapped: the combinational cells and buffers of the data
# paths; not registers, clock gates, latches, the tree's cells or fixed
# cells. A trial on run ctrl-r15's routed layout that swapped registers too
# (LVT to SLVT scan flops, by replace_cell) read -1,148 ps of setup after
# it, against -47.4 ps before, so registers stay as synthesized.
proc sgc_vt_swappable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  if {[$inst isFixed] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[sgc_vt_faster $master] ne ""}]
}

# the worst hold slack at a cell's pins over every corner, in ps
proc sgc_vt_hold_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $cell] {
    # in the session's time unit (ps)
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc sgc_vt_swap {cell master_name} {
  replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}

set swapped 0
set banned {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  # cells on the paths that miss the setup target, and drivers of slew misses
  set candidates {}
  # -slack_max is in the session's time unit (ps)
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $setup_target] {
    foreach pin [[$path_end path] pins] {
      # a path that ends at an output port has the port as its last pin
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      dict set candidates [$pin instance] 1
    }
  }
  set slew_pins 0
  set seen {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    regsub -all {[][]} $name {\\&} pattern
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} {
      utl::error FLW 954 "slew report line not read: $line"
    }
    incr slew_pins
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set candidates [$driver instance] 1
    }
  }
  if {$slew_pins != [sta::max_slew_violation_count]} {
    utl::error FLW 955 "$slew_pins slew misses read from the report, [sta::max_slew_violation_count] counted"
  }
  set changes {}
  foreach cell [dict keys $candidates] {
    if {[dict exists $banned $cell] || ![sgc_vt_swappable $cell]} continue
    if {[sgc_vt_hold_slack $cell] < $hold_guard} continue
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    lappend changes [list $cell $old]
    sgc_vt_swap $cell [sgc_vt_faster $old]
  }
  if {[llength $changes] == 0} {
    utl::info FLW 952 "round $round: no cell left to swap"
    break
  }
  # The parasitics are read again after the swaps: in a trial on a rerouted
  # copy of control's layout the session's figure after a round read
  # -413.2 ps on one endpoint, where a new session on the written database
  # read +5.3 ps.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # take back swaps whose cells now sit on a hold miss
  set undone 0
  if {[sta::worst_slack_cmd min] < 0} {
    foreach change $changes {
      lassign $change cell old
      if {[sgc_vt_hold_slack $cell] < 0} {
        sgc_vt_swap $cell $old
        incr undone
      }
    }
  }
  # A round must not leave the worst setup slack worse than it found it:
  # the swapped cells on the worst path are taken back, and not tried
  # again, until the slack is no worse than before the round. (The -413.2
  # ps of the trial named above had no swapped cell on its path.)
  set round_changes {}
  foreach change $changes {
    lassign $change cell old
    if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ne $old} {
      dict set round_changes $cell $old
    }
  }
  for {set guard 0} {$guard < 100} {incr guard} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $wns_before - 0.5} break
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set reverted 0
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set cell [$pin instance]
      if {[dict exists $round_changes $cell]} {
        set new [[[sta::sta_to_db_inst $cell] getMaster] getName]
        sgc_vt_swap $cell [dict get $round_changes $cell]
        utl::info FLW 959 "[get_full_name $cell]: $new taken back, the worst setup slack fell after the round"
        dict unset round_changes $cell
        dict set banned $cell 1
        incr reverted
        incr undone
      }
    }
    if {$reverted == 0} break
  }
  incr swapped [expr {[llength $changes] - $undone}]
  sgc_vt_report "round $round: [llength $changes] cells swapped, $undone taken back, $slew_pins slew pins before"
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_target && [sta::max_slew_violation_count] == 0} {
    break
  }
}

# threshold voltage mix after the swaps
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
utl::info FLW 953 "$swapped cells swapped; cells by threshold voltage: $counts"
sgc_vt_report "after the swaps"

# Outlines and pins were compared at each swap (FLW-0957, FLW-0958); no wire
# was touched.
orfs_write_db $output
