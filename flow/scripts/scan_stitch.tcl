# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

# Every scan_in port that drives nothing heads one chain, and the scan_out
# port of the same bit ends it. Ports that already reach a partition's chains
# are left alone.
#
# Flops on one clock net (the clock port or one clock gate's output) share a
# branch of the tree. A chain that hops between branches meets their skew at
# every hop and needs hold buffers there, so each chain takes whole branch
# groups where it can. Groups above a piece size are cut by location, and the
# pieces are dealt to the chains in order across the edge that holds the scan
# pins. Each piece is walked away from that edge and the next one back.
#
# At the top the flops behind the clk_axil gate close the last chain, behind
# a lockup latch that is open while clk_core is low. SDFH has only QN, so
# each chain inverts once a flop, and the shift simulation allows for that.

set block       [ord::get_db_block]
set db          [ord::get_db]
set ::sgc_axil_gate u_clkdiv/u_axil_gate/u_icg
set max_flops   1500
set piece_flops 300
set buffer_cell [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_cell [$db findMaster DLLx1_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock domain of a flop: axil when its clock passes the clk_axil gate
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return core
    }
    set source [$driver getInst]
    if {[$source getName] eq $::sgc_axil_gate} {
      return axil
    }
    set clock_pin [$source findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$source findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return core
    }
    set net [$clock_pin getNet]
  }
  return core
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# flops sorted along the axis away from the edge, or back towards it
proc walk {flops edge outward} {
  set along [expr {$edge in {north south} ? 2 : 1}]
  set away  [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
  if {!$outward} {
    set away [expr {$away eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return [lsort -real $away -index $along $flops]
}

proc centroid {flops index} {
  set sum 0.0
  foreach entry $flops {
    set sum [expr {$sum + [lindex $entry $index]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# -----------------------------------------------------------------------------
# Free chain ports
# -----------------------------------------------------------------------------
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  lappend chains $bit
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  utl::error FLW 910 "no free scan_in port to head a chain"
}

set die   [$block getDieArea]
set first [$block findBTerm "scan_in\[[lindex $chains 0]\]"]
set pin   [$first getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set edge_distance [dict create \
  west  [expr {$pin_x - [$die xMin]}] east  [expr {[$die xMax] - $pin_x}] \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]

# -----------------------------------------------------------------------------
# Scan flops by clock branch
# -----------------------------------------------------------------------------
set core_groups [dict create]
set axil_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set entry [concat [list $inst] [inst_center $inst]]
  if {[clock_domain $inst] eq "axil"} {
    lappend axil_flops $entry
  } else {
    dict lappend core_groups [[[$inst findITerm CLK] getNet] getName] $entry
  }
}

set chain_count [llength $chains]
set core_count  0
dict for {net flops} $core_groups {
  incr core_count [llength $flops]
}
set total     [expr {$core_count + [llength $axil_flops]}]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
if {$per_chain > $max_flops} {
  utl::error FLW 911 "$total flops on $chain_count chains exceed $max_flops a chain"
}
if {[llength $axil_flops] > $per_chain} {
  utl::error FLW 912 "[llength $axil_flops] clk_axil flops do not fit in one chain"
}

# -----------------------------------------------------------------------------
# Pieces dealt to chains
# -----------------------------------------------------------------------------
# Large groups are cut into pieces across the edge. The pieces go to the
# chains in order of their centre across the edge, and a chain is closed
# once it holds its share. The last chain also takes the clk_axil flops.
set across_index [expr {$edge in {north south} ? 1 : 2}]
set pieces {}
dict for {net flops} $core_groups {
  set sorted [lsort -real -index $across_index $flops]
  set count  [expr {([llength $sorted] + $piece_flops - 1) / $piece_flops}]
  set size   [expr {([llength $sorted] + $count - 1) / $count}]
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set piece [lrange $sorted $start [expr {$start + $size - 1}]]
    lappend pieces [list [centroid $piece $across_index] $piece]
  }
}
set pieces [lsort -real -index 0 $pieces]

set chain_pieces {}
set current {}
set filled 0
set closed 0
foreach item $pieces {
  set piece [lindex $item 1]
  set share $per_chain
  if {$closed == $chain_count - 1} {
    set share [expr {$per_chain - [llength $axil_flops]}]
  }
  if {$filled > 0 && $filled + [llength $piece] / 2 > $share && $closed < $chain_count - 1} {
    lappend chain_pieces $current
    set current {}
    set filled 0
    incr closed
  }
  lappend current $piece
  incr filled [llength $piece]
}
lappend chain_pieces $current
while {[llength $chain_pieces] < $chain_count} {
  lappend chain_pieces {}
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains of [$block getName], written by flow/scripts/scan_stitch.tcl"
set lockups 0

foreach bit $chains chain $chain_pieces {
  set order {}
  set outward 1
  foreach piece $chain {
    set order [concat $order [walk $piece $edge $outward]]
    set outward [expr {!$outward}]
  }
  if {$bit == [lindex $chains end] && [llength $axil_flops] > 0} {
    lappend order lockup
    set axil_groups [dict create]
    foreach entry $axil_flops {
      dict lappend axil_groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    dict for {net flops} $axil_groups {
      set order [concat $order [walk $flops $edge $outward]]
      set outward [expr {!$outward}]
    }
  }
  if {[llength $order] == 0} {
    utl::error FLW 913 "chain $bit has no flops"
  }

  # head: scan_in port, then an input buffer
  set in_port  [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$bit\]"]
    $in_port connect $port_net
  }
  lassign [lrange [lindex $order 0] 1 2] x y
  set head [new_cell $buffer_cell scan_in_buffer_$bit $x $y]
  [$head findITerm A] connect $port_net
  set previous [new_net scan_head_$bit]
  [$head findITerm Y] connect $previous
  set previous_clock ""
  set length 0

  foreach entry $order {
    if {$entry eq "lockup"} {
      lassign [lrange [lindex $order [expr {[lsearch -exact $order lockup] + 1}]] 1 2] x y
      set latch [new_cell $lockup_cell scan_lockup_$bit $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [new_net scan_lockup_${bit}_q]
      [$latch findITerm Q] connect $previous
      puts $report "$bit lockup [$latch getName]"
      incr lockups
      continue
    }
    set flop [lindex $entry 0]
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous       [[$flop findITerm QN] getNet]
    set previous_clock [[$flop findITerm CLK] getNet]
    puts $report "$bit flop [$flop getName]"
    incr length
  }

  # tail: output buffer onto the scan_out port, whose tie cell goes
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set out_net  [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$bit\]"]
    $out_port connect $out_net
  }
  # the constant that held scan_out goes, with any buffer in front of it
  set net $out_net
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      utl::error FLW 914 "scan_out\[$bit\] is driven by [$source getName] ($master), not a constant"
    }
    $driver disconnect
    if {$net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set loads 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver NULL
    if {[string match BUF* $master]} {
      set input [$source findITerm A]
      set net [$input getNet]
      $input disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
      }
    }
    odb::dbInst_destroy $source
  }
  lassign [lrange [lindex $order end] 1 2] x y
  set tail [new_cell $buffer_cell scan_out_buffer_$bit $x $y]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net

  if {$length > $max_flops} {
    utl::error FLW 917 "scan chain $bit has $length flops"
  }
  utl::info FLW 915 "scan chain $bit: $length flops"
}
close $report

utl::info FLW 916 "scan: [llength $chains] chains from the $edge edge, $total flops, $lockups lockup latches"

global_connect
