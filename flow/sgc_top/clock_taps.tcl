# =============================================================================
# clock_taps.tcl : the top's clock taps and their arrivals
# =============================================================================

# Shared by the balance after the tree (clock_balance.tcl) and the balance
# on the routed layout (route_balance.tcl). A tap is a top register leaf
# net's registers, a clock gate, or a partition's clock pin.
# -----------------------------------------------------------------------------
# Arrivals of every tap
# -----------------------------------------------------------------------------
# A tap is {name loads x y extra pins}: the pins that a delay buffer would
# drive, where the buffer stands, the delay that lies below them, and the
# pins whose arrival counts.
proc sgc_balance_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}

  # Registers behind a clock gate move with the gate: a delay buffer ahead of
  # the gate's clock pin keeps the time that its enable has, which a buffer
  # between the gate and its registers would take away. Behind nested gates
  # (the divider's, then the register file's) the outermost one is the tap,
  # since buffers ahead of both would count twice. Other registers move
  # with their leaf net, and only they move, since a leaf net can also feed
  # tree buffers (the clock port's net feeds the whole tree).
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set key leaf:[[$iterm getNet] getName]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set source_master [[$source getMaster] getName]
      if {[string match ICG* $source_master]} {
        set key gate:[$source getName]
        set input [$source findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $source_master]} {
        set input [$source findITerm A]
      } else {
        break
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend leaves $key $pin
  }
  dict for {key pins} $leaves {
    if {[string match gate:* $key]} {
      set gate [$block findInst [string range $key 5 end]]
      set clock_pin [$gate findITerm CLK]
      lassign [$clock_pin getAvgXY] found x y
      lappend taps [list $key [list [get_pins [$clock_pin getName]]] [expr {$x / $dbu}] [expr {$y / $dbu}] 0.0 $pins]
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set count [llength $pins]
    lappend taps [list $key $pins [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] 0.0 $pins]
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
    set inside_fast ""
    set fast_path $::env(SGC_PARTITION_VIEWS)/$name/abstract/${name}_fast_latency.txt
    if {[file readable $fast_path]} {
      set fast_file [open $fast_path]
      set inside_fast [string trim [read $fast_file]]
      close $fast_file
    }
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$iterm getName]]
    lappend taps [list partition:[$inst getName] [list $pin] [expr {$x / $dbu}] [expr {$y / $dbu}] $inside [list $pin] $inside_fast]
  }
  return $taps
}

# mean SS arrival in ps of a tap's registers, or of its partition pin
proc sgc_balance_arrival {tap} {
  set total 0.0
  set count 0
  foreach pin [lindex $tap 5] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core slow]} continue
    set total [expr {$total + [dict get $times clk_core slow] * 1e12}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count + [lindex $tap 4]}]
}

# mean FF arrival in ps of a tap's registers, or of its partition pin with the
# partition's own mean at FF; empty where the view gives none
proc sgc_balance_arrival_fast {tap} {
  set total 0.0
  set count 0
  foreach pin [lindex $tap 5] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core fast]} continue
    set total [expr {$total + [dict get $times clk_core fast] * 1e12}]
    incr count
  }
  if {$count == 0} { return "" }
  set inside 0.0
  if {[string match partition:* [lindex $tap 0]]} {
    set inside [lindex $tap 6]
    if {$inside eq ""} { return "" }
  }
  return [expr {$total / $count + $inside}]
}

proc sgc_balance_buffers {tap count} {
  lassign $tap name loads x y
  for {set index 0} {$index < $count} {incr index} {
    set name sgc_balance_$::sgc_balance_added
    insert_buffer -buffer_cell $::sgc_balance_cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $name
    incr ::sgc_balance_added
  }
}

proc sgc_tree_parents {pin} {
  # tree nets from a tap's load pin up to the root, nearest first
  set nets {}
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return $nets }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|HB)} [[$source getMaster] getName]]} break
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

