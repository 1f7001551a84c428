# =============================================================================
# route_balance.tcl : the top's clock taps balanced on the routed layout
# =============================================================================

# Sourced by flow/scripts/route_repair.tcl (SGC_REPAIR_BALANCE) after it has
# read the extraction of the routed layout and the constraints, and before
# it repairs. The taps were balanced after the tree on placement estimates
# (clock_balance.tcl); routed, run top-r7's taps read 691 to 828 ps at SS
# against the 676.5 ps they were balanced to, and its worst setup path (from
# core_reset_n into the lanes' write readies) and its hold misses into the
# switch's first write stage came from that spread.
#
# Here every tap is measured on the extraction at SS. Taps without delay
# buffers of their own, mostly the clock gates, can only be made later, so
# the target is the median of their arrivals; in top-r7 they read 716 to
# 828 ps, the clock gates of the switch's write stages and of the west
# ports the latest, with their own trees under the gate. Every other tap is
# moved to it. A tap later than the target by more than the tolerance loses
# delay buffers: first from the chains that clock_balance.tcl shared between
# taps (sgc_share_*), where every tap below is late, nearest the root first,
# then from its own chain (sgc_balance_*). A tap earlier than that gets
# buffers in its own chain, beside the chain's buffers, or before its loads
# where it has no chain. Each step is one buffer of the tree's cell, about
# 20.6 ps at SS in a chain (top-r7).
#
# A buffer is taken out only where that changes a net that joins two delay
# buffers, which stand side by side, or, for the last buffer of a tap's own
# chain, the net to the tap's loads. A net that feeds other branches keeps
# its loads and its extraction: in a trial on top-r7's final database,
# taking out whole chains put taps' registers on the shared nets above them,
# whose estimates then made the other taps on those nets up to 58 ps later.
# The nets that change are estimated (the caller has set the placement
# source), the taps are measured again, and the changed nets are routed
# again with the repair's.
#
# Registers behind the divider's clock gate are on clk_axil in these
# sessions and are not taps here.

source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_taps.tcl
set ::sgc_balance_cell $::env(CTS_BUF_LIST)
set rebalance_tolerance 10.0
set rebalance_step 20.6

proc sgc_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# a delay buffer that may be taken out: its input net feeds it alone, and
# its output net feeds one buffer, or (own chains, last) the tap's loads
proc sgc_removable {inst last_ok} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { return 0 }
  if {[llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} { return 0 }
  if {[llength [sgc_loads $in_net]] != 1} { return 0 }
  set out_loads [sgc_loads $out_net]
  if {[llength $out_loads] == 1 && [regexp {^(BUF|CLKBUF|HB)} [[[[lindex $out_loads 0] getInst] getMaster] getName]]} {
    return 1
  }
  return $last_ok
}

# the delay buffers that drive a tap's loads alone, nearest the loads first
proc sgc_own_chain {tap} {
  set chain {}
  set iterm [sta::sta_to_db_pin [lindex $tap 1 0]]
  if {$iterm eq "NULL"} { return $chain }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sgc_balance_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# the shared delay buffers above a tap, nearest the root first
proc sgc_shared_above {tap} {
  set shared {}
  foreach net [sgc_tree_parents [lindex $tap 1 0]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match sgc_share_* [$inst getName]]} { lappend shared $inst }
  }
  return [lreverse $shared]
}

# a delay buffer taken out by the resizer, which joins its two nets and
# keeps the estimator's state consistent; 1 when it is gone. The nets whose
# pins changed are routed again with the repair's (their wires are
# destroyed there). A first form that moved the loads by hand left nets
# that the estimator held invalid, and the next insert_buffer stopped with
# EST-0104 (top-r8's first repair session).
proc sgc_unbuffer {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
  # remove_buffers with an empty or unmatched argument removes every buffer
  if {[llength [get_cells -quiet $name]] != 1} {
    utl::error FLW 985 "delay buffer $name not found by name"
  }
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    return 0
  }
  foreach net_name $nets {
    if {[$block findNet $net_name] ne "NULL"} {
      est::estimate_parasitic_net [get_nets $net_name]
    }
  }
  return 1
}

# one delay buffer more for a tap: before the last buffer of its own chain,
# whose input net joins two buffers side by side (or, for a chain of one,
# the branch above), or before its loads where it has no chain
proc sgc_add_delay {tap} {
  set chain [sgc_own_chain $tap]
  if {[llength $chain] > 0} {
    set last [lindex $chain 0]
    set loads [list [get_pins [[$last findITerm A] getName]]]
    set box [$last getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  } else {
    set loads [lindex $tap 1]
    set location [lrange $tap 2 3]
  }
  set buffer sgc_balance_r$::sgc_balance_added
  insert_buffer -buffer_cell $::sgc_balance_cell -load_pins $loads -location $location \
    -buffer_name $buffer -net_name $buffer
  incr ::sgc_balance_added
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer]]] {
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net $net
  }
}

proc sgc_routed_taps {} {
  set measured {}
  foreach tap [sgc_balance_taps] {
    set arrival [sgc_balance_arrival $tap]
    if {$arrival ne ""} { lappend measured [list $tap $arrival] }
  }
  return $measured
}

sta::worst_slack_cmd max
set measured [sgc_routed_taps]
set fixed {}
set ends {}
foreach entry $measured {
  if {[llength [sgc_own_chain [lindex $entry 0]]] == 0} { lappend fixed [lindex $entry 1] }
  if {[string match partition:* [lindex $entry 0 0]]} { lappend ends [lindex $entry 1] }
}
if {[llength $measured] == 0} {
  utl::error FLW 986 "no clock tap measured on the routed layout"
}
if {[llength $fixed] == 0} {
  set fixed [lmap entry $measured {lindex $entry 1}]
}
set fixed [lsort -real $fixed]
set rebalance_target [lindex $fixed [expr {[llength $fixed] / 2}]]
set arrivals [lmap entry $measured {lindex $entry 1}]
utl::info FLW 980 "routed: [llength $measured] taps, [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
  [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps at SS; [llength $fixed] without delay buffers of their own\
  give the target [format %.1f $rebalance_target] ps; partitions [join [lmap end $ends {format %.1f $end}] {, }] ps"

set ::sgc_balance_added 0
set removed_shared 0
set removed_own 0
for {set round 1} {$round <= 3} {incr round} {
  set changes 0
  # lateness of every tap, and the shared buffers above each
  set late {}
  set below {}
  set order {}
  foreach entry $measured {
    lassign $entry tap arrival
    set name [lindex $tap 0]
    dict set late $name [expr {$arrival - $rebalance_target}]
    foreach inst [sgc_shared_above $tap] {
      if {![dict exists $below $inst]} { lappend order $inst }
      dict lappend below $inst $name
    }
  }
  # shared buffers, nearest the root first: one is taken out when every tap
  # below it is still late by a step and the tolerance after the buffers
  # already taken out above it
  set planned {}
  foreach inst $order {
    set names [dict get $below $inst]
    set least 1e9
    foreach name $names {
      set rest [expr {[dict get $late $name] - ([dict exists $planned $name] ? [dict get $planned $name] : 0.0)}]
      set least [expr {min($least, $rest)}]
    }
    if {$least < $rebalance_step + $rebalance_tolerance || ![sgc_removable $inst 0]} continue
    if {![sgc_unbuffer $inst]} continue
    foreach name $names {
      dict set planned $name [expr {([dict exists $planned $name] ? [dict get $planned $name] : 0.0) + $rebalance_step}]
    }
    incr removed_shared
    incr changes
  }
  # own chains and new buffers
  foreach entry $measured {
    lassign $entry tap arrival
    set name [lindex $tap 0]
    set gap [expr {[dict get $late $name] - ([dict exists $planned $name] ? [dict get $planned $name] : 0.0)}]
    if {abs($gap) <= $rebalance_tolerance} continue
    set count [expr {int(round(abs($gap) / $rebalance_step))}]
    if {$count == 0} continue
    if {$gap > 0} {
      set taken 0
      set chain [sgc_own_chain $tap]
      # the chain's inner buffers first, then its last one
      foreach inst [concat [lrange $chain 1 end] [lrange $chain 0 0]] {
        if {$taken >= $count} break
        if {![sgc_removable $inst [expr {$inst eq [lindex $chain 0]}]]} continue
        if {![sgc_unbuffer $inst]} continue
        incr taken
      }
      incr removed_own $taken
      incr changes $taken
      utl::info FLW 981 "$name at [format %.1f $arrival] ps: $taken of $count delay buffers taken out\
        ([llength $chain] in its own chain)"
    } else {
      for {set index 0} {$index < $count} {incr index} {
        sgc_add_delay $tap
        incr changes
      }
      utl::info FLW 982 "$name at [format %.1f $arrival] ps: $count delay buffers put in"
    }
  }
  utl::info FLW 987 "round $round: $changes changes"
  if {$changes == 0} break
  sta::worst_slack_cmd max
  set measured [sgc_routed_taps]
}
set arrivals [lmap entry $measured {lindex $entry 1}]
foreach entry $measured {
  if {abs([lindex $entry 1] - $rebalance_target) > 2 * $rebalance_tolerance} {
    utl::info FLW 983 "[lindex $entry 0 0] left at [format %.1f [lindex $entry 1]] ps"
  }
}
utl::info FLW 984 "$removed_shared shared and $removed_own own delay buffers taken out,\
  $::sgc_balance_added put in; taps now [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
  [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps at SS against [format %.1f $rebalance_target] ps\
  (changed nets estimated)"
