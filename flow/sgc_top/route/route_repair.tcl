# =============================================================================
# route_repair.tcl : the top's repair round on the extracted routed layout
# =============================================================================

# The top's form of flow/scripts/route_repair.tcl, which the partitions'
# repair stage lists among its inputs, and which is kept unchanged so that
# their routed layouts stand. It differs in three places: the parasitics
# estimator is set up before the extraction is read, the clock taps are
# balanced again on the extraction before the repair
# (flow/sgc_top/route/route_balance.tcl), and only the nets that the round
# changed are routed again.
#
# A round loads the corners named in CORNERS, reads the parasitics of the
# routed layout for each, reads the committed constraints on it, repairs,
# legalizes the changed cells with the rest locked, destroys the wires of
# the changed nets and global-routes them again; flow/scripts/route_eco.tcl
# then routes them in detail in a session of its own. The estimates of the
# flow missed the routed detours that sign-off measures.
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
# The estimator is set up on the placement before the extraction replaces
# its figures: est::estimate_parasitic_net on a net that the balance had
# changed stopped the session (SIGSEGV in computeAverageCutResistance) when
# no estimate had run before it.
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
# read_spef leaves the resizer without a parasitics source, and it then
# judged every net that it built or changed by wire-load models, which carry
# no wire (EST-0027): in the lane's round of run lane-r7 it drove 48 um of
# scan wire from an HB1xp67 and ended at -57.5 ps setup, -115.4 ps hold and
# 182 slew pins once routed and extracted, from +0.2 ps, -6.4 ps and none on
# its own figures. With the placement source set and no estimate run, the
# extracted parasitics stay on every unchanged net and each changed net gets
# a Steiner estimate with the layer values of set_rc.tcl.
est::set_parasitics_src placement
# The estimates run short of the router's wires: on the lane's scan net
# u_rspbuf0/_0771_ the extraction read 20.8 fF of wire, where its 62 um of
# half-perimeter at the platform's signal wire values give 10.8 fF. Changed
# nets are estimated at 1.5 times those values (a margin chosen from that
# one net, not fitted over the block); unchanged nets keep their extraction.
foreach scene [sta::scenes] {
  set res [expr {1.5 * [est::wire_signal_resistance $scene]}]
  set cap [expr {1.5 * [est::wire_signal_capacitance $scene]}]
  est::set_h_wire_signal_rc_cmd $scene $res $cap
  est::set_v_wire_signal_rc_cmd $scene $res $cap
}
# insert_buffer leaves its nets to the next repair command's update: the
# nets on the buffers named by a pattern are estimated at once, so that the
# figures and checks between the steps see them
proc sgc_estimate_buffers {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} return
  foreach net [get_nets -of_objects [get_pins -of_objects $cells]] {
    est::estimate_parasitic_net $net
  }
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

# a master's name without its threshold voltage
proc sgc_vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master {} base
  return $base
}
# the nets on a cell's pins, so that a pin swap (RSZ-0043) counts as a change
proc sgc_pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient] [sgc_pin_nets $inst]]
}

# The clock taps are balanced again on the extraction before the repair
# (flow/sgc_top/route/route_balance.tcl); the cells that it adds and the nets that
# it changes count as the repair's.
source $::env(SGC_ROOT_DIR)/flow/sgc_top/route/route_balance.tcl
sgc_repair_report "after the clock balance on the routed layout"

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The stage puts no buffer on the tree. A buffer before the far sinks of a
# leaf, beside them (run lane-r7) or halfway to the driver (lane-r8), has the
# leaf net routed again, and the incremental route detoured it: in lane-r8
# clknet_leaf_30_u_rspbuf0/_4736_ grew from 27.6 to 47.1 fF, the buffer's
# input saw 444 ps of slew at SS and its register missed hold by 137 ps. The
# leaves that span too far are the tree builder's to fix.

# On extracted parasitics the flow's setup figure equalled sign-off's (-91.8
# ps in run ctrl-r6), so the margins here are smaller than at placement: 10%
# of the slew limit, where the shared 20 to 30% put 176 pins over against
# the 28 that sign-off reads, and 10 ps of hold for the 4 to 6 ps that hold
# inside a block reads worse in flat timing.
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
# The changed nets are routed again after the repair (below), so their
# paths' wires change a little beyond the repair's view of them: setup is repaired
# with 10 ps in hand, as hold is.
set ::env(SETUP_SLACK_MARGIN) 10
if {"slow" in $repair_corners} {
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
# buffer on its own pin, one a round, as long as its setup slack keeps the
# buffer's delay at SS (about 15 ps for BUFx2 RVT) in hand. With 22 ps kept
# the lane's configuration inputs stayed at -6.4 ps (run lane-r7); 16 ps
# lets them take a buffer, and the last setup pass below takes back what
# they lose.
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
    sgc_estimate_buffers sgc_hold_*
    if {$inserted == 0} break
  }
  utl::info FLW 946 "$added hold buffers ($cell) inserted at endpoints short of $margin ps"
}
set ::sgc_hold_count 0
sgc_hold_buffers BUFx2_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 16 3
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
  sgc_estimate_buffers sgc_slew_*
  utl::info FLW 947 "$added slew buffers ($cell) for $count pins over $threshold ps"
}

# -----------------------------------------------------------------------------
# Setup that sizing leaves: a later clock at the capturing register
# -----------------------------------------------------------------------------
# On the lane the setup that the repair cannot reach is from rst_n through
# one buffer and one OA211 into u_rspbuf0/ready and u_rspbuf1/ready (-16.7
# ps in a trial of this stage): the input's budget counts from the mean
# clock arrival, and those registers sit on the port registers' branch,
# 54 ps before the mean at SS. A register that misses setup, and whose own
# paths out keep more than 40 ps of setup and 20 ps of hold, gets a buffer
# of the tree's cell before its clock pin, one register at a time.
proc sgc_skew_buffers {count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max -1e-6]
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set added 0
  foreach pin_name $names {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} continue
    set out_setup 1e9
    set out_hold 1e9
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $out slack_max]
      if {$slack ne "" && $slack < $out_setup} { set out_setup $slack }
      set slack [get_property $out slack_min]
      if {$slack ne "" && $slack < $out_hold} { set out_hold $slack }
    }
    if {$out_setup < 40 || $out_hold < 20} continue
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    set name sgc_skew_$added
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [list $clock_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    incr added
  }
  sgc_estimate_buffers sgc_skew_*
  utl::info FLW 955 "$added clock buffers before registers that miss setup"
}

# The hold buffers left control at -4.6 ps of setup and 8 slew pins in
# their first trial (the setup check above sees each endpoint before its
# neighbours' buffers): a last pass of design and setup repair takes them
# back. That pass also removes buffers (UnbufferMove), and in a trial on
# the lane it took hold from -0.2 to -9.7 ps on the control link inputs, so
# hold is repaired once more after it; the hold repair keeps setup.
# The clock buffers come only where that pass leaves setup: put before it in
# a trial on control, 17 of them took hold from +1.7 to -2.1 ps, since each
# sits on a leaf net of the tree and changes the arrival at every sink.
if {"slow" in $repair_corners} {
  sgc_slew_buffers BUFx4_ASAP7_75t_L [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
  repair_design_helper
  repair_timing_helper -setup -skip_last_gasp
  if {[sta::worst_slack_cmd max] < 0} {
    sgc_skew_buffers 20
    repair_timing_helper -setup -skip_last_gasp
  }
  sgc_repair_report "after the last setup repair"
  # no setup pass follows, so these buffers keep 22 ps: with 16 ps the
  # lane's trial left -4.1 ps of setup on ctl_abort_entry[1]
  repair_timing_helper -hold -max_buffer_percent 30
  sgc_hold_buffers BUFx2_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 22 3
  sgc_repair_report "after the last hold repair"
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -format full_clock_expanded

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
  # a cell that changed only its Vt in place keeps its place too
  if {[sgc_vt_base $master] ne [sgc_vt_base [[$inst getMaster] getName]] || $location ne [$inst getLocation]} {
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

# The nets that the repair changed are counted here for the log: every cell
# that is new, moved or resized has changed nets, except
# a cell that only changed its threshold voltage in place: the three Vt
# flavours of a cell have the same size and pins and differ only in the
# implant layers, so its wires still reach its pins. In run ctrl-r7 such
# swaps of scan registers (207 of the 240 resized cells were Vt swaps) put
# the scan enable net, with a pin on every register, among the nets routed
# again, and the router stopped twice with DRT-1231 on scan enable and scan
# input pins of registers that the repair had not changed.
set touched {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name]}]
  set pin_nets {}
  if {!$moved} {
    lassign [dict get $before $name] master location status orient pin_nets
    set now [[$inst getMaster] getName]
    set moved [expr {[sgc_vt_base $master] ne [sgc_vt_base $now] || $location ne [$inst getLocation] \
      || $orient ne [$inst getOrient]}]
    if {!$moved && $master ne $now} {
      incr vt_swaps
    }
  }
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_name [lindex $pin_nets $index]
    incr index
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # a cell that kept its place and pins has only the nets of the pins
    # whose net changed routed again (a buffer put before the pin, or a pin
    # swap); the old net of such a pin is on the new buffer's input or on the
    # swapped pin
    if {!$moved && $old_name eq [$net getName]} continue
    dict set touched [$net getName] $net
    if {!$moved && $old_name ne ""} {
      set old_net [$block findNet $old_name]
      if {$old_net ne "NULL"} {
        dict set touched $old_name $old_net
      }
    }
  }
}
set touched_pins 0
dict for {name net} $touched {
  incr touched_pins [llength [$net getITerms]]
}
utl::info FLW 952 "$vt_swaps cells changed only their threshold voltage in place"
utl::info FLW 941 "[llength $changed] cells new, resized or moved, [dict size $touched] nets ($touched_pins pins) changed"

# Only the changed nets are routed again. In the partitions' runs ctrl-r8 and
# lane-r8 such a route after a round took 2 h 15 min and detoured changed
# nets far beyond their estimates, so that form of the round routed every
# signal net again. At the top, the route of all 31,599 signal nets after run
# top-r7's slow round took 15.6 minutes of global and 83 minutes of detailed
# routing, and turned the 12 slew pins that the round left on its estimates
# into 652 on the switch's write-port select nets.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 956 "wires of $rerouted changed nets destroyed; every other net keeps its wires"

# A new global route gives every net its guides, with the level's own
# layer reserves (FASTROUTE_TCL, sourced above, and PRE_GLOBAL_ROUTE_TCL),
# as in the route before repair. Incremental global routing
# (global_route -start_incremental around the repair) stopped the resizer's
# setup repair on the lane with GRT-0703 once the resizer estimated the
# changed nets itself, since a session read from disk holds no global routes
# to update; the detailed router uses guides only for the nets without
# wires.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set grt_args {}
append_env_var grt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var grt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$grt_args
# The changed nets are routed between the wires of all the others, which the
# global router counts as used: in top-r8's first round its 2,898 nets
# ended with an overflow of 371 (at most 2 in a cell, 2.8% of the tracks in
# use), and the session stopped with GRT-0116. The guides are kept with that
# overflow; the detailed router, which sees the real wires, resolves it or
# the route fails on its markers.
global_route -congestion_report_file $prefix.congestion.rpt -congestion_iterations 30 -verbose \
  -allow_congestion

# The detailed route runs in sessions of its own (flow/scripts/route_eco.tcl),
# so that a route stopped by DRT-1231 starts again from a database read from
# disk: in run ctrl-r7 the third attempt in the same session began with 9,977
# markers where the first had 8,499, and stalled at 6,289.
write_db $output
