# =============================================================================
# route_repair.tcl : one corner's repair on the extracted routed layout
# =============================================================================

# Each round loads one corner (CORNERS holds one name), reads the parasitics
# of the routed layout, reads the committed constraints on it, repairs, legalizes the
# changed cells with the rest locked, and routes the touched nets again. A
# session with both corners gave the divided clock the slow latency at the
# fast corner, and the estimates of the flow missed the routed detours that
# sign-off measures.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set repair_corner $::env(CORNERS)
set input $::env(RESULTS_DIR)/$::env(SGC_REPAIR_INPUT)
set output $::env(RESULTS_DIR)/$::env(SGC_REPAIR_OUTPUT)
set prefix $::env(REPORTS_DIR)/5_4_repair_$repair_corner

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
remove_fillers

# -----------------------------------------------------------------------------
# Extraction and constraints
# -----------------------------------------------------------------------------
# written from the same database by flow/scripts/route_extract.tcl
if {![file readable $prefix.spef]} {
  utl::error FLW 945 "no parasitics of the routed layout at $prefix.spef"
}
read_spef $prefix.spef

set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]

proc sgc_repair_report {title} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 940 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance misses" $title \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
sgc_repair_report "extracted at $repair_corner, before repair"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# -----------------------------------------------------------------------------
# Clock sinks over the slew limit
# -----------------------------------------------------------------------------
# The tree builder leaves a few registers far from their leaf driver (88 ps
# of clock slew at TT on one lane register at the tree, against a limit of
# 60 ps), and repair_design never touches clock nets. Each such group of
# sinks gets a buffer of the tree's cell beside it. Slew at SS is never lower
# than at TT, so the SS figure selects them.
proc sgc_clock_sink_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend sinks [$net getName] $pin
  }
  set added 0
  set count 0
  dict for {net_name pins} $sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set name sgc_clock_sink_$added
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
    incr added
    incr count [llength $pins]
  }
  utl::info FLW 944 "$added clock buffers for $count sinks over $limit ps of slew at SS"
}

if {$repair_corner eq "slow"} {
  sgc_clock_sink_buffers 60.0
  repair_design_helper
  repair_timing_helper -setup -skip_last_gasp
}
repair_timing_helper -hold -max_buffer_percent 30

# -----------------------------------------------------------------------------
# Legalization with the unchanged cells locked
# -----------------------------------------------------------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# every cell that is new, resized or moved has its nets routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name]}]
  if {!$moved} {
    lassign [dict get $before $name] master location
    set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 941 "[llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing of the touched nets
# -----------------------------------------------------------------------------
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $prefix.drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 942 "nets left unrouted after the repair at $repair_corner"
}
set violations 0
if {[file exists $prefix.drc.rpt]} {
  set drc_file [open $prefix.drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr violations }
  }
  close $drc_file
}
utl::info FLW 943 "$violations routing violations after the repair at $repair_corner"
check_antennas -report_file $prefix.antenna.rpt

if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
write_db $output

# -----------------------------------------------------------------------------
# Timing after the round
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $prefix.after.spef
read_spef $prefix.after.spef
sgc_repair_report "extracted at $repair_corner, after repair"
