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
set balance_cell $::env(CTS_BUF_LIST)
set balance_tolerance 6.0
set balance_quantile 0.9

# -----------------------------------------------------------------------------
# Arrivals of every tap
# -----------------------------------------------------------------------------
# A tap is {name loads x y extra}: the loads that a delay buffer would drive,
# where the buffer stands, and the delay that lies below the loads.
proc sgc_balance_taps {} {
  set block [ord::get_db_block]
  set taps {}

  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend leaves [[$iterm getNet] getName] [get_full_name $pin]
  }
  dict for {net_name pin_names} $leaves {
    set net [$block findNet $net_name]
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads [get_pins [$iterm getName]]
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $loads]
    lappend taps [list leaf:$net_name $loads [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] 0.0 $pin_names]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    set latency_path $::env(SGC_PARTITION_VIEWS)/$name/abstract/${name}_slow_latency.txt
    if {![file readable $latency_path]} {
      utl::error FLW 930 "no mean clock arrival for $name at $latency_path"
    }
    set latency_file [open $latency_path]
    set inside [string trim [read $latency_file]]
    close $latency_file
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set pin_name [$iterm getName]
    lappend taps [list partition:[$inst getName] [list [get_pins $pin_name]] [expr {$x / $dbu}] \
      [expr {$y / $dbu}] $inside [list $pin_name]]
  }
  return $taps
}

# mean SS arrival in ps of a tap's registers, or of its partition pin
proc sgc_balance_arrival {tap} {
  set total 0.0
  set count 0
  foreach pin_name [lindex $tap 5] {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict exists $times clk_core slow]} continue
    set total [expr {$total + [dict get $times clk_core slow] * 1e12}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count + [lindex $tap 4]}]
}

# -----------------------------------------------------------------------------
# Delay buffers, in rounds
# -----------------------------------------------------------------------------
set balance_added 0
set balance_step 12.0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set taps [sgc_balance_taps]
  set arrivals {}
  set partition_ends {}
  set leaf_means {}
  foreach tap $taps {
    set arrival [sgc_balance_arrival $tap]
    if {$arrival eq ""} continue
    lappend arrivals [list $tap $arrival]
    if {[string match partition:* [lindex $tap 0]]} {
      lappend partition_ends $arrival
    } else {
      lappend leaf_means $arrival
    }
  }
  set sorted [lsort -real $leaf_means]
  set quantile [lindex $sorted [expr {int($balance_quantile * ([llength $sorted] - 1))}]]
  set target [tcl::mathfunc::max $quantile {*}$partition_ends]
  utl::info FLW 931 "round $round: [llength $arrivals] taps, target [format %.1f $target] ps,\
    leaves [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps,\
    partitions [join [lmap end $partition_ends {format %.1f $end}] {, }] ps"

  set inserted 0
  foreach entry $arrivals {
    lassign $entry tap arrival
    set short [expr {$target - $arrival}]
    if {$short <= $balance_tolerance} continue
    set count [expr {max(1, min(30, int(round($short / $balance_step))))}]
    lassign $tap name loads x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $balance_cell -load_pins $loads -location [list $x $y] \
        -buffer_name sgc_balance_$balance_added -net_name sgc_balance_$balance_added
      incr balance_added
      incr inserted
    }
  }
  utl::info FLW 932 "round $round: $inserted delay buffers"
  if {$inserted == 0} break

  # the first round's buffers give the step of the next
  if {$round == 1} {
    estimate_parasitics -placement
    set moved 0.0
    set moved_count 0
    foreach entry $arrivals {
      lassign $entry tap arrival
      set short [expr {$target - $arrival}]
      if {$short <= $balance_tolerance} continue
      set count [expr {max(1, min(30, int(round($short / $balance_step))))}]
      set after [sgc_balance_arrival $tap]
      if {$after eq ""} continue
      set moved [expr {$moved + ($after - $arrival) / $count}]
      incr moved_count
    }
    if {$moved_count > 0 && $moved > 0} {
      set balance_step [expr {$moved / $moved_count}]
    }
    utl::info FLW 933 "one delay buffer moves a tap by [format %.1f $balance_step] ps at SS"
  }
}
utl::info FLW 934 "$balance_added delay buffers balance the top's taps"
