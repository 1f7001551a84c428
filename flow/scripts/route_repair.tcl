# =============================================================================
# route_repair.tcl : one corner's repair on the extracted routed layout
# =============================================================================

# A round loads the corners named in CORNERS, reads the parasitics of the
# routed layout for each, reads the committed constraints on it, repairs,
# legalizes the changed cells with the rest locked, and routes the touched
# nets again. The top runs one corner a round, since a session with both
# corners gave its divided clock the slow latency at the fast corner. A
# partition has only clk_core, so it repairs both corners in one round and
# routes once: the detailed router passes over the whole block however small
# the change (about 20 minutes a pass on control in run ctrl-r6). The
# estimates of the flow missed the routed detours that sign-off measures.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set repair_corners $::env(CORNERS)
set repair_corner [join $repair_corners +]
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
# written from the same database by flow/scripts/route_extract.tcl; the
# platform has one set of extraction rules, so every corner reads the same file
set spef $::env(REPORTS_DIR)/5_4_extract_$repair_corner.spef
if {![file readable $spef]} {
  utl::error FLW 945 "no parasitics of the routed layout at $spef"
}
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}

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

# On extracted parasitics the flow's setup figure equalled sign-off's (-91.8
# ps in run ctrl-r6), so the margins here are smaller than at placement: 10%
# of the slew limit, where the shared 20 to 30% put 176 pins over against
# the 28 that sign-off reads, and 10 ps of hold for the 4 to 6 ps that hold
# inside a block reads worse in flat timing.
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
if {"slow" in $repair_corners} {
  sgc_clock_sink_buffers 60.0
  repair_design_helper
  repair_timing_helper -setup -skip_last_gasp
}
repair_timing_helper -hold -max_buffer_percent 30

# -----------------------------------------------------------------------------
# Hold endpoints that repair_timing leaves
# -----------------------------------------------------------------------------
# In run ctrl-r6 repair_timing inserted nothing on the 55 control inputs
# that missed hold at FF by up to 7.8 ps (RSZ-0064), although their setup
# slack at SS was 23 to 36 ps. Each endpoint still short of hold gets a
# buffer on its own pin, one a round, as long as its setup slack keeps more
# than the buffer's delay at SS (about 15 ps for BUFx2 RVT) in hand.
proc sgc_hold_buffers {cell margin setup_keep rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 1e-6}]]
    if {[llength $paths] == 0} break
    # names first: each insertion invalidates the path ends
    set names {}
    foreach path $paths {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach pin_name $names {
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $setup_keep} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name sgc_hold_[incr ::sgc_hold_count]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      incr inserted
    }
    incr added $inserted
    if {$inserted == 0} break
  }
  utl::info FLW 946 "$added hold buffers ($cell) inserted at endpoints short of $margin ps"
}
set ::sgc_hold_count 0
sgc_hold_buffers BUFx2_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 22 3
sgc_repair_report "after the hold buffers"

# -----------------------------------------------------------------------------
# Slew that repair_design leaves
# -----------------------------------------------------------------------------
# On extracted parasitics repair_design falls back on wire-load models for
# the nets it would build (EST-0027, RSZ-0075), and in run ctrl-r6 it left 8
# pins of the hazard tracker's broadcast nets at 355 to 366 ps against the
# 320 ps limit. Each net with input pins over the limit less the margin
# gets a buffer beside those pins that drives them alone.
proc sgc_slew_buffers {cell threshold} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict lappend loads [$net getName] $pin
  }
  set added 0
  set count 0
  dict for {net_name pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set name sgc_slew_$added
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
    incr added
    incr count [llength $pins]
  }
  utl::info FLW 947 "$added slew buffers ($cell) for $count pins over $threshold ps"
}

# The hold buffers left control at -4.6 ps of setup and 8 slew pins in
# their first trial (the setup check above sees each endpoint before its
# neighbours' buffers): a last pass of design and setup repair takes them
# back, and hold is read again after it.
if {"slow" in $repair_corners} {
  sgc_slew_buffers BUFx4_ASAP7_75t_L [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
  repair_design_helper
  repair_timing_helper -setup -skip_last_gasp
  sgc_repair_report "after the last setup repair"
}
report_check_types -max_slew -max_capacitance -violators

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
# The router writes drt_iterN.odb after each pass into a folder of the
# results, so that a stopped session can go on from the last pass.
set route_args {-drc_report_iter_step 1}
set_debug_level DRT snapshot 1
file mkdir $::env(RESULTS_DIR)/drt_snapshots_repair_$repair_corner
cd $::env(RESULTS_DIR)/drt_snapshots_repair_$repair_corner
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A detailed route on a routed block can stop with DRT-1231 on a pin that
# the repair did not touch (run ctrl-r7: the scan enable pin of a register
# in u_cplseq, in the second pass): the wires of the nets on that cell and on
# the cells within 2 um of it are then destroyed, and the route runs again.
# The error's text reaches only the log, which names the pin.
proc sgc_free_pin_access {log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set text [read [set file [open $log]]]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    return 0
  }
  set pin_name [lindex $pins end]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 948 "no cell $inst_name for the pin without access $pin_name"
  }
  set box [$inst getBBox]
  set reach [expr {2 * $dbu}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set destroyed 0
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  utl::info FLW 949 "pin $pin_name without access: wires of $destroyed nets around it destroyed"
  return 1
}

set route_log $::env(LOG_DIR)/5_4_repair_$repair_corner.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $prefix.drc.rpt -verbose 1 {*}$route_args} message]} break
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![sgc_free_pin_access $route_log]} {
    error $message
  }
}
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
# A route that ends with markers (ctrl-r7's third attempt stalled at 6,289
# after 64 passes) fails the stage, so that no later stage takes it as
# routed; the database stays for inspection.
if {$violations > 0} {
  utl::error FLW 950 "$violations routing violations left after the repair at $repair_corner"
}

# -----------------------------------------------------------------------------
# Timing after the round
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $prefix.after.spef
foreach corner $repair_corners {
  read_spef -corner $corner $prefix.after.spef
}
sgc_repair_report "extracted at $repair_corner, after repair"
