# =============================================================================
# grt_hold.tcl : hold repair of a partition at global route, own setup margin
# =============================================================================
# POST_GLOBAL_ROUTE_TCL of the partitions. The flow's repair after global
# routing keeps SETUP_SLACK_MARGIN for hold too: a hold buffer that would take
# a path's setup slack below that margin is refused. With 50 ps kept for
# setup, control's repair left hold at -29.3 ps on its control-link inputs
# (run ctrl-r10), and sign-off read -15.8 ps there. This pass repairs hold
# alone with SGC_HOLD_SETUP_MARGIN kept for setup, legalizes, and routes the
# changed nets again, so that the guides written to the database (which the
# detailed router reads) hold the new buffers.
#
# Hook scripts are sourced inside a procedure: names shared with procedures
# of this file are global.

set sgc_hold_setup_margin 0
if {[info exists ::env(SGC_HOLD_SETUP_MARGIN)]} {
  set sgc_hold_setup_margin $::env(SGC_HOLD_SETUP_MARGIN)
}

estimate_parasitics -global_routing
set sgc_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set sgc_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "grt_hold: before, worst hold [format %.1f $sgc_hold_before] ps, worst setup [format %.1f $sgc_setup_before] ps"

# Endpoints that repair_timing leaves (RSZ-0064). In ctrl-r10's database the
# repair added no buffer at the control-link input registers: at
# end_entry_q[13] the register's clock arrives 37 ps after the mean arrival
# that the input delays count from (FF, placement parasitics), hold missed
# by 22.3 ps and setup had 53.6 ps, so a buffer that meets hold with the
# 20 ps margin at FF takes more than that at SS. Such a register's data
# input gets a small delay cell, one a round, while hold misses and setup
# keeps the cell's slow delay.
proc sgc_hold_mend { margin setup_keep cell_name rounds } {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # the path ends are read out before any other timing query, which would
    # invalidate them
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max [expr {$margin - 0.01}]] {
      lappend ends [get_full_name [$path_end pin]]
    }
    set pins {}
    foreach name $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} { continue }
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_keep} { continue }
      lappend pins $pin
    }
    if {[llength $pins] == 0} { break }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name sgc_hold_$added -net_name sgc_hold_net_$added
      incr added
    }
    estimate_parasitics -global_routing
    puts "grt_hold: round $round, [llength $pins] delay cells"
  }
  return $added
}

global_route -start_incremental
repair_timing -hold -setup_margin $sgc_hold_setup_margin \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
estimate_parasitics -global_routing
# HB1xp67 adds about 20 ps at FF and 35 ps at SS on such a net; a register
# gets one while its setup slack keeps SGC_HOLD_SETUP_KEEP (45 ps unless a
# level sets it).
set sgc_hold_setup_keep 45
if {[info exists ::env(SGC_HOLD_SETUP_KEEP)]} {
  set sgc_hold_setup_keep $::env(SGC_HOLD_SETUP_KEEP)
}
set sgc_hold_cells [sgc_hold_mend $::env(HOLD_SLACK_MARGIN) $sgc_hold_setup_keep HB1xp67_ASAP7_75t_L 2]
puts "grt_hold: $sgc_hold_cells delay cells ahead of registers that the repair left"
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
set sgc_hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set sgc_setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "grt_hold: after, worst hold [format %.1f $sgc_hold_after] ps, worst setup [format %.1f $sgc_setup_after] ps"

# The clock leaves last, on the clock layers (flow/scripts/leaf_layers.tcl).
source [file join [file dirname [info script]] leaf_layers.tcl]
