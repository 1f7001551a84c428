# =============================================================================
# leaf_layers.tcl : clock leaf nets globally routed on the clock layers
# =============================================================================
# The global router keeps its clock layer range (MIN_CLK_ROUTING_LAYER to
# MAX_ROUTING_LAYER, M4 to M6 at the partitions) for a clock net only when
# no register clock pin hangs on it, so the leaf nets take the signal layers
# from M2 (the clock range is M4 to M7 at the top). On control's tree
# database (ctrl-r13, 645 leaf nets) 86% of the leaves' guides lay on M2 and
# M3 (46 and 36 ohm/um against 20 on M4 and 19
# on M5), and routed leaves of 125 to 145 um mostly on M2 and M3 read up to
# 221 ps of clock slew at TT against 60 (ctrl-r11). Here, after every other
# global route of the stage, the leaf nets alone are routed again with the
# signal range narrowed to the clock range; the router then writes their
# guides (M4 and M5, with the pin stacks on M2 and M3) and keeps every other
# net's. The second route sees only the leaves, which use about 2% of the
# upper layers' tracks; the detailed router takes them with the rest.
#
# The partitions source it at the end of their POST_GLOBAL_ROUTE_TCL, and it
# is the top's POST_GLOBAL_ROUTE_TCL. After it, the router's own
# state holds the leaves only, so nothing after it may read global routes
# (the stage only writes the database).

proc sgc_clock_leaf_nets {} {
  # nets on which a register's clock pin hangs, or a clock gate's
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} { lappend sinks [get_pins [$clock_pin getName]] }
    }
  }
  set leaves {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    dict set leaves [$net getName] $net
  }
  return [dict values $leaves]
}

proc sgc_guide_lengths {nets} {
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text "$layer [expr {[dict get $lengths $layer] / $dbu}]"
  }
  return [join $text {, }]
}

set sgc_leaves [sgc_clock_leaf_nets]
if {[llength $sgc_leaves] == 0} {
  utl::error FLW 950 "no clock leaf net found"
}
puts "leaf_layers: [llength $sgc_leaves] leaf nets, guides before (um): [sgc_guide_lengths $sgc_leaves]"
set sgc_signal_range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net $sgc_leaves {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 30 -verbose
set_routing_layers -signal $sgc_signal_range
puts "leaf_layers: guides after (um): [sgc_guide_lengths $sgc_leaves]"
