# =============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# =============================================================================

# -----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# -----------------------------------------------------------------------------
# Each pin that pre_cts.tcl took off joins the register leaf net, below its
# old clock net, whose driver stands nearest to the pin. Nets that feed only
# clock gates or delay buffers are not leaves.
proc sgc_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [$output getNet]
          }
        }
      }
    }
    if {[llength $children] == 0} {
      foreach iterm [$current getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves $current
          break
        }
      }
    } else {
      lappend pending {*}$children
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::sgc_macro_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance -1
  foreach leaf [sgc_leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  utl::info FLW 921 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# -----------------------------------------------------------------------------
# Timing repair on the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now and timing is repaired against them.
set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Divided clock branch
# -----------------------------------------------------------------------------
# The tree builder balances the registers behind the divider's clock gate on
# their own, while the core registers are delayed to meet the partitions'
# insertion delay (330 ps apart in the first top run). Clock buffers go in
# ahead of the gate until the mean arrivals of the two clocks agree at SS.
if {[info exists ::env(SGC_DIVIDED_GATE_PIN)]} {
  set block [ord::get_db_block]
  set gate_pin [get_pins $::env(SGC_DIVIDED_GATE_PIN)]
  set gate_box [[$block findITerm $::env(SGC_DIVIDED_GATE_PIN)] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set gate_xy [list [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMin]) / $dbu}]]
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axil slow]}]
  utl::info FLW 923 "clk_axil registers [format %.1f $gap] ps ahead of clk_core before balancing"
  set added 0
  while {$gap > 12.0 && $added < 40} {
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $gate_pin -location $gate_xy \
      -buffer_name sgc_divided_delay_$added -net_name sgc_divided_delay_$added
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axil slow]}]
  }
  utl::info FLW 924 "$added clock buffers ahead of the divider's gate, clk_axil now [format %.1f $gap] ps ahead"
  source $::env(SGC_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Scan shift paths need a hold buffer at most branch changes, so the
# buffer budget is raised from the stock fifth of the instances.
repair_timing_helper -max_buffer_percent 30

detailed_placement
check_placement -verbose
global_connect
