# =============================================================================
# route_close.tcl : last timing and slew misses of a routed partition
# =============================================================================

# The repair stage leaves misses that neither the threshold-voltage swaps
# nor the repair of the slew nets reach (lane, run lane-r14): a setup path of
# SLVT cells into registers on early clock leaves, hold on a scan connection
# and at outputs, and a long scan connection over the slew limit. Each is
# mended here by one cell put in by insert_buffer, and only the nets that it
# splits are routed again (flow/scripts/route_eco.tcl):
#   setup into a register with room on its launch side: a buffer ahead of the
#     register's clock pin (useful skew)
#   hold: a delay cell ahead of the missing pin, or ahead of the port buffer
#     of a missing output
#   slew: a buffer halfway along the net, ahead of the missing pin
# Each cell is tried from the fastest of its list and kept at the first that
# meets the target at both corners without a new miss on its pins. The
# resizer's own setup and hold repair changed nothing on these paths, or
# stopped on its buffer moves (signal 11 in the global router), in a trial on
# lane-r14. The output is written only when a cell was added.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set input $::env(RESULTS_DIR)/$::env(SGC_CLOSE_INPUT)
set output $::env(RESULTS_DIR)/$::env(SGC_CLOSE_OUTPUT)
set spef $::env(SGC_CLOSE_SPEF)
set target 5.0

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
if {![file readable $spef]} {
  utl::error FLW 960 "no parasitics of the routed layout at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]

# New nets get Steiner estimates at 1.5 times the platform's wire values, as
# in route_fix.tcl; every other net keeps its extraction.
est::set_parasitics_src placement
foreach scene [sta::scenes] {
  set res [expr {1.5 * [est::wire_signal_resistance $scene]}]
  set cap [expr {1.5 * [est::wire_signal_capacitance $scene]}]
  est::set_h_wire_signal_rc_cmd $scene $res $cap
  est::set_v_wire_signal_rc_cmd $scene $res $cap
}

proc sgc_close_report {title} {
  utl::info FLW 961 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew misses" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}
sgc_close_report "extracted, before the repair"

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# in ps, and 1e9 for a pin without a check
proc sgc_pin_slack {pin kind} {
  set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e9} { return 1e9 }
  return $slack
}

# the pin or port of a name, brackets and all
proc sgc_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  regsub -all {[][]} $name {\\&} pattern
  return [get_pins $pattern]
}

# worst slack of a kind over a cell's pins
# centre of the cell of a pin, in um
proc sgc_location {pin_name} {
  set inst [sta::sta_to_db_inst [[sgc_pin $pin_name] instance]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Inserts one cell ahead of load_pin and tries the masters in turn; check,
# given the new cell's name, returns 1 when the master in place meets its
# targets.
set added {}
proc sgc_insert {load_pin masters location check} {
  global added
  # the tool appends a number to the names given
  set stem close_[llength $added]
  set name [get_full_name [insert_buffer -buffer_cell [lindex $masters 0] -load_pins [sgc_pin $load_pin] \
    -location $location -buffer_name $stem -net_name ${stem}_net]]
  foreach master $masters {
    replace_cell $name $master
    if {[{*}$check $name]} {
      lappend added $name
      utl::info FLW 962 "$load_pin: $master $name at $location"
      return 1
    }
  }
  remove_buffers [list $name]
  utl::warn FLW 963 "$load_pin: no cell of [join $masters {, }] meets the targets"
  return 0
}

set buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Setup: useful skew at the capturing register
# -----------------------------------------------------------------------------
# Path ends go stale once timing changes, so the endpoints are named first.
set ends [lmap path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  get_full_name [lindex [[$path_end path] pins] 0]
}]
foreach data_pin $ends {
  if {[string first / $data_pin] < 0} continue
  set end_pin [sgc_pin $data_pin]
  set inst [get_full_name [$end_pin instance]]
  set clock_pin {}
  set launch_pins {}
  foreach pin [get_pins -of_objects [$end_pin instance]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin [get_full_name $pin] }
    if {[get_property $pin direction] eq "output"} { lappend launch_pins [get_full_name $pin] }
  }
  if {$clock_pin eq ""} {
    utl::warn FLW 964 "setup miss at $data_pin: no register clock pin"
    continue
  }
  set check [list apply {{data_pin launch_pins target cell} {
    set end_pin [sgc_pin $data_pin]
    if {[sgc_pin_slack $end_pin setup] < $target} { return 0 }
    foreach pin [get_pins -of_objects [$end_pin instance]] {
      if {[get_property $pin direction] eq "input" && [sgc_pin_slack $pin hold] < $target} { return 0 }
    }
    foreach pin_name $launch_pins {
      if {[sgc_pin_slack [sgc_pin $pin_name] setup] < $target} { return 0 }
    }
    return 1
  }} $data_pin $launch_pins $target]
  sgc_insert $clock_pin $buffers [sgc_location $clock_pin] $check
}

# -----------------------------------------------------------------------------
# Hold: delay ahead of the pin
# -----------------------------------------------------------------------------
# Outputs are taken below a margin of 2 ps as well as below zero: on
# lane-r15 the sign-off read three outputs at -0.17 ps that this session's
# extraction read at +0.08 ps. A port's delay cell splits only the net into
# its port buffer. Register pins keep the zero threshold, since a cell ahead
# of a register pin splits a net whose other loads lose their extraction.
set output_margin 2.0
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $output_margin] {
  set end_name [get_full_name [lindex [[$path_end path] pins] 0]]
  if {[sta::time_sta_ui [$path_end slack]] < 0 || [string first / $end_name] < 0} {
    lappend ends $end_name
  }
}
utl::info FLW 970 "[llength $ends] hold endpoints to mend: [join $ends {, }]"
foreach end_name $ends {
  if {[string first / $end_name] < 0} {
    # ahead of the port buffer, which stays at the port
    set bterm [$block findBTerm $end_name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 965 "hold miss at $end_name: no driver"
      continue
    }
    set load_pin {}
    foreach pin [get_pins -of_objects [get_cells [[$driver getInst] getName]]] {
      if {[get_property $pin direction] eq "input"} { set load_pin [get_full_name $pin] }
    }
  } else {
    set load_pin $end_name
  }
  set check [list apply {{end_name load_pin target cell} {
    if {[sgc_pin_slack [sgc_pin $end_name] hold] < $target} { return 0 }
    if {[sgc_pin_slack [sgc_pin $load_pin] setup] < $target} { return 0 }
    return 1
  }} $end_name $load_pin $target]
  sgc_insert $load_pin [lrange $buffers 2 end] [sgc_location $load_pin] $check
}

# whether any of the pins misses slew
proc sgc_slew_misses {pin_names} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s} $line -> name] && $name in $pin_names} { return 1 }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Slew: a buffer halfway along the net
# -----------------------------------------------------------------------------
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set seen {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set pin [sgc_pin $name]
  if {[llength $pin] != 1} {
    utl::error FLW 966 "slew report line not read: $line"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    utl::warn FLW 967 "slew miss at $name: not a net with one load"
    continue
  }
  set box [[$driver getInst] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [sgc_location $name] x1 y1
  set check [list apply {{pin_name target cell} {
    if {[sgc_pin_slack [sgc_pin $pin_name] hold] < $target} { return 0 }
    return [expr {![sgc_slew_misses [list $pin_name $cell/A]]}]
  }} [get_full_name $pin] $target]
  sgc_insert [get_full_name $pin] {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL} \
    [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] $check
}

sgc_close_report "after the repair (new nets estimated)"
if {[llength $added] == 0} {
  utl::info FLW 968 "no cell added"
  exit
}

# -----------------------------------------------------------------------------
# Legalization and the changed nets' global route
# -----------------------------------------------------------------------------
set free {}
foreach name $added {
  dict set free [sta::sta_to_db_inst [get_cells $name]] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed_nets {}
foreach name $added {
  foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets $net 1
    }
  }
}
dict for {net value} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 969 "[llength $added] cells added, [dict size $changed_nets] nets to route again"
global_connect

if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set grt_args {}
append_env_var grt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var grt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$grt_args
global_route -congestion_iterations 30 -verbose
write_db $output
