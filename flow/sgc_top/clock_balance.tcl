# =============================================================================
# clock_balance.tcl : top leaves and partition pins to one arrival
# =============================================================================

# The tree builder balances the top's own sinks and counts the partitions'
# insertion delay from their views, but the registers of the two levels then
# arrived up to 110 ps apart (run top-r4). Every register leaf net of the top
# and every partition clock pin is delayed here to one target arrival at SS,
# a partition counting at its pin's arrival plus the mean arrival inside it
# that its view reports. Leaves later than the target keep their arrival.
set block [ord::get_db_block]
set ::sgc_balance_cell $::env(CTS_BUF_LIST)
set balance_tolerance 6.0
set balance_quantile 0.9

source $::env(SGC_ROOT_DIR)/flow/sgc_top/clock_taps.tcl

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
estimate_parasitics -placement
sta::worst_slack_cmd max
set taps {}
set partition_ends {}
set leaf_means {}
foreach tap [sgc_balance_taps] {
  set arrival [sgc_balance_arrival $tap]
  if {$arrival eq ""} continue
  lappend taps [list $tap $arrival]
  if {[string match partition:* [lindex $tap 0]]} {
    lappend partition_ends $arrival
  } else {
    lappend leaf_means $arrival
  }
}
set sorted [lsort -real $leaf_means]
set quantile [lindex $sorted [expr {int($balance_quantile * ([llength $sorted] - 1))}]]
set target [tcl::mathfunc::max $quantile {*}$partition_ends]
utl::info FLW 931 "[llength $taps] taps, target [format %.1f $target] ps at SS,\
  leaves [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps,\
  partitions [join [lmap end $partition_ends {format %.1f $end}] {, }] ps"

# -----------------------------------------------------------------------------
# Shared delay
# -----------------------------------------------------------------------------
# The top's registers need 200 to 400 ps more than the tree gives them to meet
# the partitions' insertion delay. A chain of its own at every tap made that
# latency non-common between any two taps (15 to 20 buffers on each side of
# a path inside u_switch/u_wr0_stage3, trial top-t4), so the 5% derate and
# the hold repair that followed it took 155.9 ps of setup. The delay is
# therefore placed as high in the tree as it can go: from the root down, a
# tree net whose taps are all short by at least one step gets the chain that
# the least short of them needs, ahead of all its loads, and the taps below
# then share it. The chains that each tap still needs follow.
proc sgc_share_delay {taps target tolerance step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set level 0} {$level < 200} {incr level} {
    # taps below every tree net, and each net's depth from the root
    set below {}
    set depth {}
    foreach entry $taps {
      set tap [lindex $entry 0]
      set short [expr {$target - [sgc_balance_arrival $tap]}]
      set parents [lreverse [sgc_tree_parents [lindex $tap 1 0]]]
      set index 0
      foreach net $parents {
        set name [$net getName]
        dict lappend below $name $short
        dict set depth $name $index
        incr index
      }
    }
    set inserted 0
    dict for {name shorts} $below {
      if {[dict get $depth $name] != $level} continue
      set least [tcl::mathfunc::min {*}$shorts]
      if {$least < $step + $tolerance} continue
      set count [expr {int(floor(($least - $tolerance) / $step))}]
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins [$iterm getName]] }
      }
      set driver_xy {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set driver_xy [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
      if {$driver_xy eq "" || [llength $loads] == 0} continue
      for {set index 0} {$index < $count} {incr index} {
        set buffer sgc_share_$::sgc_share_added
        insert_buffer -buffer_cell $::sgc_balance_cell -load_pins $loads -location $driver_xy \
          -buffer_name $buffer -net_name $buffer
        incr ::sgc_share_added
      }
      incr inserted $count
    }
    utl::info FLW 938 "shared delay, tree level $level: $inserted buffers"
    if {$inserted > 0} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      incr added $inserted
    }
    if {[dict size $depth] == 0} break
    set deepest [tcl::mathfunc::max {*}[dict values $depth]]
    if {$level >= $deepest} break
  }
  return $added
}

set ::sgc_share_added 0
sgc_share_delay $taps $target $balance_tolerance 22.0
utl::info FLW 939 "$::sgc_share_added shared delay buffers"

# -----------------------------------------------------------------------------
# Delay buffers
# -----------------------------------------------------------------------------
# A buffer moves a leaf by about 12 ps and a partition pin by about 20 ps,
# and each insertion also changes the load, and so the arrival, of the taps
# that share its tree nets (a partition moved by -38 ps after its first
# buffer). Each round therefore counts every tap's buffers at the larger
# step from its measured arrival, so that taps approach the target from
# below.
set ::sgc_balance_added 0
set balance_step 22.0
for {set round 1} {$round <= 8} {incr round} {
  set inserted 0
  foreach entry $taps {
    set tap [lindex $entry 0]
    set short [expr {$target - [sgc_balance_arrival $tap]}]
    if {$short <= $balance_tolerance} continue
    set count [expr {max(1, int(floor($short / $balance_step)))}]
    sgc_balance_buffers $tap $count
    incr inserted $count
  }
  utl::info FLW 932 "round $round: $inserted delay buffers"
  if {$inserted == 0} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set spread {}
foreach entry $taps {
  set arrival [sgc_balance_arrival [lindex $entry 0]]
  lappend spread $arrival
  if {$arrival > $target + 2 * $balance_tolerance} {
    utl::info FLW 936 "[lindex $entry 0 0] at [format %.1f $arrival] ps, [format %.1f [lindex $entry 1]] ps before"
  }
}
# The taps are balanced at SS. Their spread at FF is reported, since a top
# register's chain and a partition's own tree need not scale alike between
# the corners, and hold between the levels is judged at FF.
set fast_top {}
set fast_partitions {}
foreach entry $taps {
  set arrival [sgc_balance_arrival_fast [lindex $entry 0]]
  if {$arrival eq ""} continue
  if {[string match partition:* [lindex $entry 0 0]]} {
    lappend fast_partitions "[string range [lindex $entry 0 0] 10 end] [format %.1f $arrival]"
  } else {
    lappend fast_top $arrival
  }
}
if {[llength $fast_top] > 0} {
  utl::info FLW 940 "at FF: top taps [format %.1f [tcl::mathfunc::min {*}$fast_top]] to\
    [format %.1f [tcl::mathfunc::max {*}$fast_top]] ps, partitions [join $fast_partitions {, }] ps"
}
utl::info FLW 934 "$::sgc_balance_added delay buffers, taps now [format %.1f [tcl::mathfunc::min {*}$spread]] to\
  [format %.1f [tcl::mathfunc::max {*}$spread]] ps at SS against [format %.1f $target] ps"
