# =============================================================================
# route_close.tcl : the top's last setup, hold and slew misses
# =============================================================================

# The top's closure stage on the repair round's routed layout and its
# extraction. flow/scripts/route_close.tcl, the partitions' form, mends each
# miss with one cell; at the top the misses are of other kinds. Sign-off of
# run top-r8 (runs/signoff_top_r8.txt) read:
#   setup -107.0 ps at SS on 214 endpoints, almost all from core_reset_n
#     into the switch's port registers. The path from core_reset_n to the
#     switch runs through eleven buffers that the repair strung out from
#     x = 278 um to x = 450 um and back to x = 395 um (460 ps); the same
#     strings lie on the paths from the lanes' outputs and from
#     fab1_wr_ready. The resizer's setup repair of the repair round stayed
#     at -105 ps for 340 passes without touching them.
#   hold -125.6 ps at SS from the input axil_rst_n into axil_reset_core_n,
#     and -2.4 to -37.4 ps at the AXI4-Lite readies and valids, which the
#     repair round did not see: its sessions load both corners, give the
#     divided clock the slow latency at the fast corner, and so leave hold
#     from axil_rst_n to sign-off (constraints/sgc_top_func.sdc).
#   76 slew pins at SS, on long nets that the repair round built on
#     estimates.
#   port skew at FF: core_reset_n 47.7 ps before the mean of the port
#     registers, against 47.05 ps; a buffer ahead of its clock pin would
#     cost its setup paths 20 ps at SS, which a trial of this session read
#     (-107.0 to -127.5 ps), so it is left to the route.
#
# The stage runs this script four times, each session reading the last
# one's database. The first (SGC_CLOSE_PART = main), with both corners
# loaded:
#   1a. shortens the trunk of core_reset_n's buffer tree into the switch:
#      three loads join a nearer net of the same tree, a buffer left with no
#      load goes, and two trunk buffers move onto the trunk's line;
#   1b. repairs slew (design repair at a 5% margin, then larger drivers or a
#      buffer on the nets still over 300 ps) and setup with the resizer,
#      which keeps every buffer;
#   1c. puts delay cells ahead of the hold endpoints between registers on
#      clk_core under 3 ps at FF, within their setup;
#   (the trees listed in rebuilt_roots, none at present, would instead be
#   taken out and built again by the resizer, as tried in run top-r11.)
# The second (SGC_CLOSE_PART = axil), with the slow corner alone and hold
# from axil_rst_n timed by the constraints:
#   4. delays clk_axil as a whole by buffers ahead of the divider's clock
#      gate, so that its registers, which the balance after the tree left
#      137.5 ps before clk_core's at SS (mean 676.2 against 813.7 ps on
#      top-r8), arrive with them. The input axil_rst_n counts from a
#      clk_axil register and is caught by axil_reset_core_n on clk_core, so
#      that gap was the hold miss into axil_reset_core_n (-125.6, -100.9
#      and -90.3 ps at SS, TT and FF). Delay cells in the data path cannot
#      mend it: they shrink about half as much as the clock tree from SS to
#      FF, so that no delay met hold at FF and setup at SS (runs top-r9 and
#      top-r10). Clock buffers shrink as the tree does;
#   5. puts delay cells ahead of the AXI4-Lite outputs' port buffers, and of
#      other hold endpoints from axil_rst_n, up to a hold target at SS;
#   6. lists the setup slack at SS of the endpoints that the third session
#      may delay.
# The third (SGC_CLOSE_PART = fast), with the fast corner alone, where the
# divided clock's latency is right at FF:
#   7. puts delay cells ahead of the hold endpoints from clk_core to
#      clk_axil and of the AXI4-Lite outputs that miss a hold target at FF,
#      within the setup that the second session listed for them;
#   8. gives core_reset_n's register a slower clock buffer (port skew at FF).
# The fourth (SGC_CLOSE_PART = shift), with the fast corner alone in shift
# mode (the shift constraints and shift mode's exception at the scan flops'
# D inputs):
#   10. puts delay cells after the input buffers of the AXI4-Lite inputs
#      that miss a hold target at FF in shift, within the setup at SS in
#      func that the second session listed for them;
#   11. routes globally the nets that the four sessions changed, between
#      the wires of the others. The route of every net from a global route
#      of all of them, meant for rebuilt trees, did not end in the attempts
#      of run top-r11 (runs/top_clock_pass.rst).
# Each session legalizes the cells that it changed with the rest locked,
# destroys the wires of the nets that it changed and lists them in
# 5_8_close.nets, which the later sessions estimate,
# since the extraction of the repair round's route no longer fits them;
# flow/scripts/route_eco.tcl routes the result in detail in a session of its
# own.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set corners $::env(CORNERS)
set input $::env(RESULTS_DIR)/$::env(SGC_CLOSE_INPUT)
set output $::env(RESULTS_DIR)/$::env(SGC_CLOSE_OUTPUT)
set spef $::env(SGC_CLOSE_SPEF)
set prefix $::env(REPORTS_DIR)/5_8_close
set part $::env(SGC_CLOSE_PART)
set net_list $::env(RESULTS_DIR)/5_8_close.nets
set setup_list $::env(RESULTS_DIR)/5_8_close.setup

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
remove_fillers

# -----------------------------------------------------------------------------
# 1a. (first session) The registered reset's trunk into the switch, shortened
# -----------------------------------------------------------------------------
# On the repair round's route the trunk of core_reset_n's buffer tree runs
# from x = 278 um down to y = 11 um (wire18460), on to rebuffer22326 at
# (398, 21) um, east to x = 450 um and back west to x = 400 um, where the
# loads of the switch's port registers are: the worst setup paths, -113.0 ps
# at SS in the sign-off of run top-r11, 62 endpoints through place13692 and
# 97 through place13693. The loads that sit near x = 400 um join
# rebuffer22326's net, the buffer left with no load is taken out, and the
# two trunk buffers move onto the trunk's straight line at the row of the
# reset register. Probes on top-r11's final layout with its sign-off
# extraction (slow corner alone, this session's repairs after them): the
# reconnections took the reset paths from -113.0 to -38.6 ps; with the
# repairs after them setup stayed at -46.5 ps on the lanes' write readies,
# and with the two moves as well (legalized at (349.97, 42.66) and
# (398.36, 45.36) um) at -23.0 ps, which the second session's setup repair
# at SS then takes on (2.6 ps on the stage's estimates in run top-r12).
# Every pin named here is checked to lie on the same tree at the same
# polarity before it moves, and the session stops on any name that it does
# not find.
set sgc_edit_nets {}
if {$part eq "main"} {
  set reset_shortcuts {
    rebuffer24050/A rebuffer22326/Y
    place13692/A rebuffer22326/Y
    u_switch/place13693/A rebuffer22326/Y
  }
  set reset_moves {
    wire18460 350.0 43.2
    rebuffer22326 398.0 43.2
  }
  # the nets of the reset's tree, each with its polarity against the register's QN
  set reset_root [[$block findInst {core_reset_n$_DFF_P_}] findITerm QN]
  if {$reset_root eq "NULL" || [$reset_root getNet] eq "NULL"} {
    utl::error FLW 965 "core_reset_n's register or its QN net not found"
  }
  set tree_polarity [dict create [[$reset_root getNet] getName] 0]
  set queue [list [list [$reset_root getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $polarity
      } elseif {[string match INV* $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $tree_polarity [$out getName]]} continue
      dict set tree_polarity [$out getName] $next
      lappend queue [list $out $next]
    }
  }
  foreach {load_name driver_name} $reset_shortcuts {
    set load [$block findITerm $load_name]
    set driver [$block findITerm $driver_name]
    if {$load eq "NULL" || $driver eq "NULL" || [$load getNet] eq "NULL" || [$driver getNet] eq "NULL"} {
      utl::error FLW 964 "reset shortcut $load_name to $driver_name: pin or net not found"
    }
    set old_net [[$load getNet] getName]
    set new_net [[$driver getNet] getName]
    if {![dict exists $tree_polarity $old_net] || ![dict exists $tree_polarity $new_net] \
      || [dict get $tree_polarity $old_net] != [dict get $tree_polarity $new_net]} {
      utl::error FLW 963 "reset shortcut $load_name to $driver_name: not two nets of core_reset_n's tree at one polarity"
    }
    set pin [get_pins $load_name]
    disconnect_pin [get_nets $old_net] $pin
    connect_pin [get_nets $new_net] $pin
    lappend sgc_edit_nets $old_net $new_net
    utl::info FLW 962 "$load_name moved from $old_net to $new_net"
  }
  # a trunk buffer that the shortcuts left with no load goes
  foreach net_name [lsort -unique $sgc_edit_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set inst_name [$inst getName]
    disconnect_pin [get_nets [$input_net getName]] [get_pins $inst_name/A]
    disconnect_pin [get_nets $net_name] [get_pins $inst_name/Y]
    delete_instance [get_cells $inst_name]
    delete_net [get_nets $net_name]
    lappend sgc_edit_nets [$input_net getName]
    utl::info FLW 961 "$inst_name, left with no load, taken out"
  }
  set moved {}
  foreach {inst_name x y} $reset_moves {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "trunk buffer $inst_name not found"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend moved $inst_name
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst_name $moved {
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    utl::info FLW 959 [format "%s legalized at (%.2f, %.2f) um" $inst_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend sgc_edit_nets [$net getName]
      }
    }
  }
  set sgc_edit_nets [lsort -unique $sgc_edit_nets]
}

# -----------------------------------------------------------------------------
# Extraction and constraints, as in flow/sgc_top/route/route_repair.tcl
# -----------------------------------------------------------------------------
if {![file readable $spef]} {
  utl::error FLW 990 "no parasitics of the routed layout at $spef"
}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
foreach scene [sta::scenes] {
  set res [expr {1.5 * [est::wire_signal_resistance $scene]}]
  set cap [expr {1.5 * [est::wire_signal_capacitance $scene]}]
  est::set_h_wire_signal_rc_cmd $scene $res $cap
  est::set_v_wire_signal_rc_cmd $scene $res $cap
}
# the first session's reset edits, whose nets the extraction no longer fits
foreach name $sgc_edit_nets {
  if {[$block findNet $name] ne "NULL"} {
    est::estimate_parasitic_net [get_nets $name]
  }
}
proc sgc_estimate_buffers {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} return
  foreach net [get_nets -of_objects [get_pins -of_objects $cells]] {
    est::estimate_parasitic_net $net
  }
}
# the nets that the earlier sessions changed, which the extraction no longer
# fits, each listed by one of its pins
if {$part eq "main"} {
  file delete $net_list $setup_list
} elseif {![file readable $net_list]} {
  utl::error FLW 983 "no list of the nets that the stage's earlier sessions changed at $net_list"
} else {
  set file [open $net_list]
  set earlier [split [string trim [read $file]] \n]
  close $file
  set estimated 0
  foreach name $earlier {
    # the database's own name, brackets escaped, which get_pins takes as it is
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 982 "pin $name of a net that an earlier session changed not found"
    }
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr estimated
  }
  utl::info FLW 981 "$estimated nets that the earlier sessions changed estimated"
}

# the state of every cell, to find what changed (as in route_repair.tcl)
proc sgc_vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master {} base
  return $base
}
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

# The cells changed since the session began, legalized with the rest locked,
# and the nets of every cell that the legalization moved estimated again. A
# session that legalized only at its end carried the drift to the next one:
# in a trial of this stage, the second session read -51.3 ps of setup at SS
# on u_lane3/rsp0_data[204], where the first had ended above -21.6 ps.
proc sgc_legalize_changed {title} {
  global before
  set block [ord::get_db_block]
  set relocked {}
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[sgc_vt_base $master] eq [sgc_vt_base [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend relocked $inst
        }
        continue
      }
    }
    lappend changed_cells [list $inst [$inst getLocation]]
  }
  if {[llength $changed_cells] > 0} {
    detailed_placement
  }
  foreach inst $relocked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  set moved 0
  foreach entry $changed_cells {
    lassign $entry inst location
    if {$location eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  dict for {name pin} $nets {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  sgc_close_report "$title: [llength $changed_cells] changed cells legalized, $moved moved, [dict size $nets] nets estimated again"
}

# 4. (second session) clk_axil's delay buffers, ahead of the constraints
if {$part eq "axil"} {
  set axil_clock_buffers 8
  set divider_gate {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *clkdiv* [$inst getName]]} {
      lappend divider_gate $inst
    }
  }
  if {[llength $divider_gate] != 1} {
    utl::error FLW 980 "expected one clock gate in the clock divider, found [llength $divider_gate]"
  }
  set gate_clock [get_pins [[lindex $divider_gate 0] getName]/CLK]
  lassign [[sta::sta_to_db_pin $gate_clock] getAvgXY] found x y
  for {set index 0} {$index < $axil_clock_buffers} {incr index} {
    set name sgc_axil_clock_$index
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $gate_clock \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
  }
  sgc_estimate_buffers sgc_axil_clock_*
  utl::info FLW 968 "$axil_clock_buffers buffers ahead of [[lindex $divider_gate 0] getName]/CLK"
}

set ::clock_tree_built 1
if {$part eq "shift"} {
  # the shift constraints, then shift mode's exception at the scan flops' D
  # inputs, as sign-off's shift mode reads them
  foreach name {SGC_SHIFT_SDC SGC_SHIFT_SCAN_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      utl::error FLW 955 "the shift session needs $name"
    }
    source $::env($name)
  }
  # The flow's timer drops the hold check of a scan flop's D input while the
  # case analysis holds its SE at 1, and sign-off's timer keeps it: on
  # top-r11 the flow's timer found no path from the AXI4-Lite inputs in
  # shift, where sign-off read -63.7 ps at FF. With the case analysis on
  # scan_en lifted after the constraints (the exception above is already
  # made), a probe on top-r11 read -80.8 ps at FF from axil_wdata[31] into
  # u_regs/w_data[31]; the session times those inputs so, a little more
  # pessimistic than sign-off.
  unset_case_analysis [get_ports scan_en]
} else {
  source $::env(SGC_FLOW_SDC)
}
set_propagated_clock [all_clocks]
proc sgc_close_report {title} {
  utl::info FLW 991 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew, %d capacitance misses" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
sgc_close_report "extracted at [join $corners +], before the closure"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 -format full_clock_expanded

if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}


# The AXI4-Lite outputs on clk_axil. axil_phase is timed on clk_core, as in
# the constraints, and its hold at SS (+61.0 ps on top-r8) needs no cell:
# run top-r11 put one ahead of its port buffer and read -31.7 ps of output
# setup at SS there.
proc sgc_axil_outputs {} {
  set outputs {}
  foreach port [get_ports axil_*] {
    if {[get_property $port direction] eq "output" && [get_full_name $port] ne "axil_phase"} {
      lappend outputs $port
    }
  }
  return $outputs
}
proc sgc_delay_site {end_name} {
  # the pin ahead of which a delay cell goes, and the setup paths through it
  set block [ord::get_db_block]
  if {[string first / $end_name] < 0} {
    set bterm [$block findBTerm $end_name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 996 "hold endpoint $end_name has no driver"
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      # no port buffer to put a cell ahead of
      return {}
    }
    set load_pin [get_pins [[$driver getInst] getName]/A]
    return [list $load_pin [get_ports $end_name] [list -through $load_pin]]
  }
  regsub -all {[][]} $end_name {\\&} pattern
  set end_pin [get_pins $pattern]
  return [list $end_pin $end_pin [list -to $end_pin]]
}
# The first session builds again the buffer trees named here. With all
# seven trees that the worst setup paths named on top-r8 (core_reset_n,
# rsp0_data[204], rsp0_data[37], net8206, net8185 and two of the switch's),
# it changed 1,021 cells; with core_reset_n's alone, 924 (the design repair
# put 724 and then about 600 buffers on the nets that the removed buffers
# had split). In both attempts of run top-r11 the global route of every net
# had not ended after 45 and 70 minutes: after thirty congestion iterations
# it took the non-default rule off one of the switch's clock nets and began
# thirty more. No tree is built again: the first session shortens the
# reset's trunk (1a) and repairs what is left (1b, 1c) instead.
set rebuilt_roots {}
if {$part eq "main" && [llength $rebuilt_roots] == 0} {
  utl::info FLW 967 "no buffer tree is built again"
# -----------------------------------------------------------------------------
# 1b. Slew and setup by the resizer, after the reset edits
# -----------------------------------------------------------------------------
# With the reset's trunk shortened (1a), design repair at a 5% margin and
# the resizer's setup repair took the probe on top-r11 from -104.5 ps (the
# lanes' outputs into the switch, fab1_wr_ready) to -23.0 ps at SS with 13
# cells added, 15 resized and 9 removed; at a 20% margin the design repair
# put in 661 buffers on 643 nets.
# The setup repair keeps every buffer (SKIP_BUFFER_REMOVAL): in a trial of
# this session it took out the hold cells on the paths from ord_req_valid
# and left -12.0 ps of hold at FF there with 23 ps of setup.
sgc_close_report "after the reset's trunk is shortened"
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
repair_design_helper
sgc_close_report "after the design repair"
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup -skip_last_gasp
sgc_close_report "after the setup repair"
# The slew that the design repair leaves is on long nets from small
# drivers (a BUFx3 of the low threshold voltage driving 64 um to a lane's
# pin at 707 ps, a scan flop's output driving 30 um at 597 ps, a BUFx6f
# driving 37 loads 60 um away at 427 ps in that trial). The driver of each
# net with an input pin over 300 ps takes the next larger sizes of its kind
# at the super-low threshold voltage, in up to four rounds; a driver of
# another kind, or at the largest size, gets a BUFx12f that drives the net
# (u_lane3/rdq_ready, 103 um from a BUFx24, read 552 ps in that trial).
proc sgc_upsize_for_slew {threshold rounds} {
  set ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  }
  set db [ord::get_db]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    set slew_nets {}
    set left 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [sgc_is_clock_net $net]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set drivers [[$driver getInst] getName] [$driver getInst]
      dict set slew_nets [$net getName] 1
    }
    set sized 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set next ""
      if {[regexp {^([A-Z]+x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        foreach ladder $ladders {
          set index [lsearch -exact $ladder $base]
          if {$index < 0} continue
          set up [expr {min($index + 2, [llength $ladder] - 1)}]
          if {$up == $index && $vt eq "SL"} break
          set next [lindex $ladder $up]_ASAP7_75t_SL
          break
        }
      }
      set new_master [expr {$next eq "" ? "NULL" : [$db findMaster $next]}]
      if {[[$inst getMaster] isBlock]} {
        # a partition's output: a buffer beside its pin drives the net
        set out_iterm ""
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $slew_nets [$net getName]]} {
            set out_iterm $iterm
          }
        }
        if {$out_iterm eq ""} {
          incr left
          continue
        }
        set out_net [$out_iterm getNet]
        set load_pins {}
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
        foreach bterm [$out_net getBTerms] {
          lappend load_pins [get_ports [$bterm getName]]
        }
        lassign [$out_iterm getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set buffer_name sgc_slew_drive_[incr ::sgc_slew_drive_count]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $load_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name $buffer_name
        sgc_estimate_buffers ${buffer_name}*
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/[[$out_iterm getMTerm] getName]]]
        incr sized
        continue
      }
      if {$new_master eq "NULL" && [[$inst getMaster] findMTerm Y] ne "NULL"} {
        # at the largest size, or a gate of another kind: a buffer drives
        # the net, halfway to its loads where they lie over 40 um away and
        # that point is outside the partitions and macros, else at the output
        set out_net [[$inst findITerm Y] getNet]
        set load_pins {}
        set lx 0.0
        set ly 0.0
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found px py
            set lx [expr {$lx + $px}]
            set ly [expr {$ly + $py}]
          }
        }
        foreach bterm [$out_net getBTerms] {
          lappend load_pins [get_ports [$bterm getName]]
          set box [$bterm getBBox]
          set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
          set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $load_pins] == 0} {
          incr left
          continue
        }
        set lx [expr {$lx / [llength $load_pins]}]
        set ly [expr {$ly / [llength $load_pins]}]
        lassign [[$inst findITerm Y] getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {abs($lx - $x) + abs($ly - $y) > 40.0 * $dbu} {
          set mx [expr {($x + $lx) / 2.0}]
          set my [expr {($y + $ly) / 2.0}]
          set inside 0
          foreach other [[ord::get_db_block] getInsts] {
            if {![[$other getMaster] isBlock]} continue
            set box [$other getBBox]
            if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
              set inside 1
              break
            }
          }
          if {$inside} {
            # the corners of the L between driver and loads, where the
            # halfway point lies in a partition
            foreach {cx cy} [list $x $ly $lx $y] {
              set inside 0
              foreach other [[ord::get_db_block] getInsts] {
                if {![[$other getMaster] isBlock]} continue
                set box [$other getBBox]
                if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                  set inside 1
                  break
                }
              }
              if {!$inside} {
                set mx $cx
                set my $cy
                break
              }
            }
          }
          if {!$inside} {
            set x $mx
            set y $my
          } elseif {$next eq "" && [string match *x24_* $master]} {
            incr left
            continue
          }
        } elseif {$next eq "" && [string match *x24_* $master]} {
          incr left
          continue
        }
        set buffer_name sgc_slew_drive_[incr ::sgc_slew_drive_count]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $load_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name $buffer_name
        sgc_estimate_buffers ${buffer_name}*
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/Y]]
        incr sized
        continue
      }
      if {$new_master eq "NULL"} {
        incr left
        continue
      }
      $inst swapMaster $new_master
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/[[$iterm getMTerm] getName]]]
        }
      }
      incr sized
    }
    incr total $sized
    utl::info FLW 946 "slew round $round: [dict size $drivers] drivers of pins over $threshold ps, $sized made larger, $left of no kind listed or at the largest size"
    if {$sized == 0} break
  }
  return $total
}
proc sgc_is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} { return 1 }
  }
  return 0
}
set ::sgc_slew_drive_count 0
sgc_upsize_for_slew 300.0 4
sgc_close_report "after the slew sizing"
repair_timing_helper -setup -skip_last_gasp
sgc_close_report "after the second setup repair"
# -----------------------------------------------------------------------------
# 1c. Hold at FF between registers on clk_core
# -----------------------------------------------------------------------------
# Both corners are loaded, so the slow corner's setup and the fast corner's
# hold of clk_core's paths are both read here (clk_axil's latency at FF is
# not, hence the later sessions). Sign-off of top-r11 read -0.08 ps at FF
# from u_lane0/wr1_data[219] into u_switch/u_wr1_stage0/skid_data[264]. An
# endpoint under 3 ps takes an HB1xp67 ahead of its pin while its setup
# keeps 60 ps, or a BUFx2 of the regular threshold voltage while it keeps
# 20 ps (u_west_ports/pending[2], -0.5 ps of hold with 24.4 ps of setup in a
# trial).
proc sgc_close_slack {kind args} {
  set path_ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
proc sgc_core_hold {title} {
  set added 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_core] \
    -group_path_count 200 -endpoint_path_count 1 -slack_max 3.0] {
    set end_pin [lindex [[$path_end path] pins] 0]
    if {![$end_pin is_top_level_port]} {
      lappend ends [get_full_name $end_pin]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach end_name $ends {
    regsub -all {[][]} $end_name {\\&} pattern
    set end_pin [get_pins $pattern]
    set hold [sgc_close_slack min -to $end_pin]
    set start_hold $hold
    for {set step 0} {$step < 4 && $hold < 3.0} {incr step} {
      set setup [sgc_close_slack max -to $end_pin]
      if {$setup >= 60.0} {
        set cell HB1xp67_ASAP7_75t_R
      } elseif {$setup >= 20.0} {
        set cell BUFx2_ASAP7_75t_R
      } else {
        utl::warn FLW 958 [format "%s: hold %.1f ps, setup %.1f ps leaves no room" $end_name $hold $setup]
        break
      }
      lassign [[sta::sta_to_db_pin $end_pin] getAvgXY] found x y
      set name sgc_core_hold_[incr ::sgc_core_hold_count]
      insert_buffer -buffer_cell $cell -load_pins $end_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
      sgc_estimate_buffers ${name}*
      set hold [sgc_close_slack min -to $end_pin]
      incr added
    }
    utl::info FLW 957 [format "%s: hold %.1f ps before, %.1f ps after %d delay cells" $end_name $start_hold $hold $step]
  }
  utl::info FLW 956 "$title: [llength $ends] clk_core hold endpoints under 3 ps, $added delay cells"
}
set ::sgc_core_hold_count 0
sgc_core_hold "after the setup repair"
# Twice, the changed cells are legalized, their nets estimated again, and
# setup and hold repaired once more; then legalized a last time.
for {set round 1} {$round <= 2} {incr round} {
  sgc_legalize_changed "round $round"
  repair_timing_helper -setup -skip_last_gasp
  sgc_core_hold "after the setup repair of round $round"
}
sgc_legalize_changed "last"
sgc_close_report "after the first session's repairs"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -format full_clock_expanded
} elseif {$part eq "main"} {
# -----------------------------------------------------------------------------
# 1. Buffer trees on the worst setup paths, built again
# -----------------------------------------------------------------------------
proc sgc_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
# a net that clocks anything belongs to the tree and is left alone
proc sgc_is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} { return 1 }
  }
  return 0
}
# The roots: the net ahead of each string of three or more buffers on the
# data part of the 400 worst setup paths (past the launching register's
# output or the input port).
set roots {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
  set run 0
  set first ""
  set data 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {!$data} {
      if {[$pin is_top_level_port]} {
        if {[get_property $pin direction] eq "input" && ![sta::is_clock_src $pin]} { set data 1 }
      } elseif {[get_property $pin direction] eq "output"} {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} { set data 1 }
      }
      continue
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      if {[$pin is_top_level_port]} { set run 0 }
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[sgc_is_buffer $inst]} {
      if {$run == 0} { set first $inst }
      incr run
      if {$run >= 3} {
        dict set roots [[[$first findITerm A] getNet] getName] 1
      }
    } else {
      set run 0
    }
  }
}
foreach root [dict keys $roots] {
  if {$root ni $rebuilt_roots} {
    dict unset roots $root
  }
}
# every buffer that the root feeds through buffers alone, less the ports'
# own buffers and anything on a clock net
set tree_buffers {}
dict for {root value} $roots {
  set queue [list [$block findNet $root]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [sgc_is_clock_net $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![sgc_is_buffer $inst]} continue
      set name [$inst getName]
      if {[regexp {^(input|output)[0-9]+$} $name] || [dict exists $tree_buffers $name]} continue
      dict set tree_buffers $name 1
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
utl::info FLW 993 "[dict size $roots] buffer trees on the worst setup paths ([join [dict keys $roots] {, }]), [dict size $tree_buffers] buffers"
if {[dict size $tree_buffers] > 0} {
  set names [dict keys $tree_buffers]
  # remove_buffers with an empty or unmatched argument takes out every
  # buffer, the clock tree's too: every name is checked first
  foreach name $names {
    if {[llength [get_cells -quiet $name]] != 1} {
      utl::error FLW 994 "buffer $name not found before its removal"
    }
  }
  remove_buffers {*}$names
}
sgc_close_report "after the trees' buffers are taken out"
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
sgc_close_report "after the design repair"
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup -skip_last_gasp
sgc_close_report "after the setup repair"

# -----------------------------------------------------------------------------
# 2. Hold
# -----------------------------------------------------------------------------
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper -hold -max_buffer_percent 30
sgc_close_report "after the hold repair"


# -----------------------------------------------------------------------------
# 3. Slew
# -----------------------------------------------------------------------------
proc sgc_slew_buffers {cell threshold} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [sgc_is_clock_net $net]} continue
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
    set name sgc_close_slew_$added
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
    incr added
    incr count [llength $pins]
  }
  sgc_estimate_buffers sgc_close_slew_*
  utl::info FLW 989 "$added slew buffers ($cell) for $count pins over $threshold ps"
}
repair_design_helper
sgc_slew_buffers BUFx4_ASAP7_75t_L [expr {320.0 * 0.85}]
repair_timing_helper -setup -skip_last_gasp
repair_timing_helper -hold -max_buffer_percent 30
sgc_close_report "after the last repairs"

# Legalization among the locked cells moved the new buffers up to 55 um in
# a trial of this session (run top-r11's first attempt), and the next
# session then read -134.6 ps of setup at SS where this one had ended at
# -24.3 ps. Twice, the changed cells are legalized, their nets estimated
# again, and setup and hold repaired once more.
for {set round 1} {$round <= 2} {incr round} {
  set relocked {}
  set moved_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[sgc_vt_base $master] eq [sgc_vt_base [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend relocked $inst
        }
        continue
      }
    }
    lappend moved_cells $inst
  }
  detailed_placement
  foreach inst $relocked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $moved_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $iterm
      }
    }
  }
  dict for {name iterm} $nets {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  sgc_close_report "legalized, round $round ([llength $moved_cells] cells, [dict size $nets] nets estimated again)"
  repair_timing_helper -setup -skip_last_gasp
  repair_timing_helper -hold -max_buffer_percent 30
  sgc_close_report "repaired again, round $round"
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -format full_clock_expanded

} elseif {$part eq "axil"} {
# The endpoints of hold paths from axil_rst_n and the AXI4-Lite outputs take
# delay cells ahead of the pin (ahead of the port buffer for an output) until
# their hold slack at SS reaches a target that covers the fast corner and
# shift mode, while their setup at SS keeps 60 ps before each cell (30 ps
# after it, a cell being about 30 ps at SS). In top-r8's
# sign-off the fast corner read 90.3 ps of the 125.6 ps that the slow one
# missed into axil_reset_core_n, and the outputs read 13.3 ps worse at FF
# than at SS in func and 27.8 ps worse at SS in shift than in func; a delay
# cell is about 0.65 times as fast at FF as at SS. Hence 40 ps at SS into
# registers (FF then about +10 ps) and 75 ps at the outputs (FF in shift
# then about +10 ps).
proc sgc_slack_slow {kind args} {
  set path_ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
if {$corners ne "slow" || ![info exists ::env(SGC_ONE_CORNER)]} {
  utl::error FLW 986 "the AXI4-Lite step needs the slow corner alone (SGC_ONE_CORNER), not $corners"
}
# 4. clk_axil delayed as a whole (the buffers go in ahead of the constraints,
# above, since the timer keeps the divided clock's latency from before an
# edit of its tree: a session that put them in after the constraints read
# the same slacks before and after). Probes on top-r8's final layout with
# sign-off's extraction, one corner a session, each buffer a BUFx12 of the
# tree's kind ahead of the divider's clock gate (hold and setup into
# axil_reset_core_n from axil_rst_n; hold from clk_core to clk_axil):
#   buffers  hold SS   setup SS   hold TT   hold FF   clk_core to clk_axil hold FF
#   0        -125.6     193.9     -100.9    -90.3     101.4
#   6         -16.1      71.4        --     -17.8      20.5
#   7           --         --        --      -5.7       7.0
#   8          20.5      30.5      13.6       6.4      -6.5
# Eight put clk_axil's mean at 830.9 ps at SS (clk_core 813.7 ps) and
# 589.8 ps at FF (578.1 ps). The hold from clk_core to clk_axil that they
# take is given back at FF by the third session's delay cells, on paths
# with 359 ps of setup at SS.
proc sgc_axil_reset_slacks {title} {
  set end [get_pins -of_objects [get_cells axil_reset_core_n*] -filter "direction == input"]
  set hold [sgc_slack_slow min -from [get_ports axil_rst_n] -through $end]
  set setup [sgc_slack_slow max -from [get_ports axil_rst_n] -through $end]
  utl::info FLW 979 [format "%s: from axil_rst_n into axil_reset_core_n hold %.1f ps, setup %.1f ps at SS; clk_axil mean %.1f ps, clk_core %.1f ps" \
    $title $hold $setup [mean_clock_arrival clk_axil] [mean_clock_arrival clk_core]]
}
sgc_axil_reset_slacks "after clk_axil's delay"

set axil_ends {}
foreach path_end [find_timing_paths -path_delay min -from [get_ports axil_rst_n] \
  -group_path_count 100 -endpoint_path_count 1 -slack_max 40.0] {
  set end_pin [lindex [[$path_end path] pins] 0]
  if {![$end_pin is_top_level_port]} {
    dict set axil_ends [get_full_name $end_pin] 40.0
  }
}
foreach port [sgc_axil_outputs] {
  if {[sgc_slack_slow min -to $port] < 75.0} {
    dict set axil_ends [get_full_name $port] 75.0
  }
}
utl::info FLW 995 "[dict size $axil_ends] AXI4-Lite hold endpoints under their targets at SS: [join [dict keys $axil_ends] {, }]"
set ::sgc_delay_count 0
dict for {end_name target} $axil_ends {
  if {[string first / $end_name] < 0} {
    set bterm [$block findBTerm $end_name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 996 "hold endpoint $end_name has no driver"
    }
    set load_pin [get_pins [[$driver getInst] getName]/A]
    set end_pin [get_ports $end_name]
    set setup_args [list -through $load_pin]
  } else {
    regsub -all {[][]} $end_name {\\&} pattern
    set end_pin [get_pins $pattern]
    set load_pin $end_pin
    set setup_args [list -to $end_pin]
  }
  set hold [sgc_slack_slow min -to $end_pin]
  set start_hold $hold
  for {set step 0} {$step < 8 && $hold < $target} {incr step} {
    set setup [sgc_slack_slow max {*}$setup_args]
    if {$setup < 60.0} {
      utl::warn FLW 997 "$end_name: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps at SS leaves no room"
      break
    }
    lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
    set name sgc_axil_delay_[incr ::sgc_delay_count]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    sgc_estimate_buffers ${name}*
    set hold [sgc_slack_slow min -to $end_pin]
  }
  utl::info FLW 998 [format "%s: hold at SS %.1f ps before, %.1f ps after %d delay cells (target %.0f ps)" \
    $end_name $start_hold $hold $step $target]
}
sgc_close_report "after the AXI4-Lite delay cells"
# The slow corner alone, with clk_axil's latency right, is this session's:
# setup is repaired here once more at SS, where the first session's two
# corners gave the divided clock the slow latency at both.
sgc_legalize_changed "the AXI4-Lite cells"
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup -skip_last_gasp
sgc_legalize_changed "after the setup repair at SS"
sgc_axil_reset_slacks "after the delay cells"

# 6. The setup slack at SS of each endpoint that the third session may delay:
# the registers that clk_core reaches on clk_axil within 150 ps of hold at
# SS, and the AXI4-Lite outputs, through their port buffers' inputs; and
# from each AXI4-Lite input, for the fourth session.
set listed {}
foreach path_end [find_timing_paths -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_axil] \
  -group_path_count 5000 -endpoint_path_count 1 -slack_max 150.0] {
  set end_pin [lindex [[$path_end path] pins] 0]
  if {![$end_pin is_top_level_port]} {
    dict set listed [get_full_name $end_pin] 1
  }
}
foreach port [sgc_axil_outputs] {
  dict set listed [get_full_name $port] 1
}
set file [open $setup_list w]
foreach end_name [lsort [dict keys $listed]] {
  set site [sgc_delay_site $end_name]
  if {[llength $site] == 0} continue
  lassign $site load_pin end_pin setup_args
  puts $file [format "%s %.1f" $end_name [sgc_slack_slow max {*}$setup_args]]
}
# and of every AXI4-Lite input, for the shift session's delay cells
foreach port [get_ports -filter "direction == input" axil_*] {
  puts $file [format "port:%s %.1f" [get_full_name $port] [sgc_slack_slow max -from $port]]
}
close $file
utl::info FLW 978 "setup at SS of [dict size $listed] endpoints listed in $setup_list"

} elseif {$part eq "fast"} {
# -----------------------------------------------------------------------------
# 7. Hold at FF from clk_core to clk_axil and at the AXI4-Lite outputs
# -----------------------------------------------------------------------------
# An HB1xp67 gave 12.7 ps of hold at FF for 28.8 ps of setup at SS (probe on
# top-r8); each cell is counted at 2.5 times its gain at FF against the
# setup that the second session listed, which keeps 60 ps.
if {$corners ne "fast" || ![info exists ::env(SGC_ONE_CORNER)]} {
  utl::error FLW 977 "the hold step at FF needs the fast corner alone (SGC_ONE_CORNER), not $corners"
}
if {![file readable $setup_list]} {
  utl::error FLW 976 "no setup list of the second session at $setup_list"
}
set room {}
set file [open $setup_list]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(.+) (-?[0-9.e+]+)$} $line -> end_name setup]} {
    utl::error FLW 969 "unreadable line in $setup_list: $line"
  }
  dict set room $end_name $setup
}
close $file
proc sgc_hold_fast {args} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
set fast_target 15.0
set fast_ends {}
foreach path_end [find_timing_paths -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_axil] \
  -group_path_count 5000 -endpoint_path_count 1 -slack_max $fast_target] {
  set end_pin [lindex [[$path_end path] pins] 0]
  if {![$end_pin is_top_level_port]} {
    dict set fast_ends [get_full_name $end_pin] 1
  }
}
foreach port [sgc_axil_outputs] {
  if {[sgc_hold_fast -to $port] < $fast_target} {
    dict set fast_ends [get_full_name $port] 1
  }
}
utl::info FLW 975 "[dict size $fast_ends] hold endpoints under $fast_target ps at FF"
set ::sgc_fast_count 0
set unmended 0
dict for {end_name value} $fast_ends {
  if {![dict exists $room $end_name]} {
    utl::warn FLW 974 "$end_name: no setup listed at SS; left"
    incr unmended
    continue
  }
  set setup [dict get $room $end_name]
  lassign [sgc_delay_site $end_name] load_pin end_pin setup_args
  set hold [sgc_hold_fast -to $end_pin]
  set start_hold $hold
  for {set step 0} {$step < 6 && $hold < $fast_target} {incr step} {
    if {$setup < 60.0} {
      utl::warn FLW 973 [format "%s: hold %.1f ps at FF, about %.1f ps of setup left at SS" $end_name $hold $setup]
      break
    }
    lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
    set name sgc_fast_delay_[incr ::sgc_fast_count]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    sgc_estimate_buffers ${name}*
    set before_step $hold
    set hold [sgc_hold_fast -to $end_pin]
    set setup [expr {$setup - 2.5 * max(0.0, $hold - $before_step)}]
  }
  if {$hold < $fast_target} {
    incr unmended
  }
  utl::info FLW 972 [format "%s: hold at FF %.1f ps before, %.1f ps after %d delay cells" $end_name $start_hold $hold $step]
}
utl::info FLW 971 "$::sgc_fast_count delay cells at FF, $unmended endpoints left under $fast_target ps"

# -----------------------------------------------------------------------------
# 8. Port skew of core_reset_n's register at FF
# -----------------------------------------------------------------------------
# Its clock comes through a chain of balance buffers, which shrinks more
# than the tree from SS to FF: on top-r8 the register stood 47.7 ps before
# the mean of the port registers at FF, against 47.05 ps. LVT buffers in
# place of the last two SLVT ones of its chain moved it 1.5 ps later at FF,
# and 5.6 ps at SS (probe on top-r8 with eight buffers on clk_axil).
set reset_clock [[sta::sta_to_db_pin [get_pins {core_reset_n$_DFF_P_/CLK}]] getNet]
for {set index 0} {$index < 2} {incr index} {
  set driver [$reset_clock getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $::env(CTS_BUF_LIST)} break
  $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  utl::info FLW 970 "[$inst getName] on core_reset_n's clock made BUFx12_ASAP7_75t_L"
  set reset_clock [[$inst findITerm A] getNet]
}
sgc_close_report "after the hold cells at FF"
} elseif {$part eq "shift"} {
# -----------------------------------------------------------------------------
# 10. Hold in shift at FF from the AXI4-Lite inputs
# -----------------------------------------------------------------------------
# In shift every register runs on clk_core, and the AXI4-Lite inputs count
# from clk_core's mean with a minimum of 0. The eight buffers that bring
# clk_axil to clk_core's arrival in func (4) put the register file's
# registers that much later in shift: sign-off of top-r11 read hold at
# -63.1, -64.2 and -63.7 ps at SS, TT and FF on 62 to 66 endpoints from
# these inputs. In func the same inputs count from a clk_axil register with
# 750 ps of a 1,882 ps period, and keep about 1 ns of setup. Each input
# under the target at FF in shift takes HB4xp67 cells after its input
# buffer, ahead of all its loads, while the setup at SS in func that the
# second session listed for it keeps 60 ps, each cell counted at 2.5 times
# its gain at FF.
if {$corners ne "fast" || ![info exists ::env(SGC_ONE_CORNER)]} {
  utl::error FLW 954 "the shift step needs the fast corner alone (SGC_ONE_CORNER), not $corners"
}
if {![file readable $setup_list]} {
  utl::error FLW 953 "no setup list of the second session at $setup_list"
}
set room {}
set file [open $setup_list]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(.+) (-?[0-9.e+]+)$} $line -> end_name setup]} {
    utl::error FLW 952 "unreadable line in $setup_list: $line"
  }
  dict set room $end_name $setup
}
close $file
proc sgc_shift_hold {args} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
set shift_target 15.0
set ::sgc_shift_count 0
set unmended 0
set under 0
foreach port [get_ports -filter "direction == input" axil_*] {
  set port_name [get_full_name $port]
  set hold [sgc_shift_hold -from $port]
  if {$hold >= $shift_target} continue
  incr under
  if {![dict exists $room port:$port_name]} {
    utl::error FLW 951 "$port_name: no setup listed at SS by the second session"
  }
  set setup [dict get $room port:$port_name]
  # the input buffer: the port's one load
  set loads {}
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::warn FLW 950 "$port_name: hold [format %.1f $hold] ps in shift at FF, and no input buffer to put a cell after; left"
    incr unmended
    continue
  }
  set input_buffer [[lindex $loads 0] getInst]
  set start_hold $hold
  for {set step 0} {$step < 4 && $hold < $shift_target} {incr step} {
    if {$setup < 60.0} {
      utl::warn FLW 949 [format "%s: hold %.1f ps in shift at FF, about %.1f ps of setup left at SS" $port_name $hold $setup]
      break
    }
    set out_net [[$input_buffer findITerm Y] getNet]
    set load_pins {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [[$input_buffer findITerm Y] getAvgXY] found x y
    set name sgc_shift_delay_[incr ::sgc_shift_count]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    sgc_estimate_buffers ${name}*
    set before_step $hold
    set hold [sgc_shift_hold -from $port]
    set setup [expr {$setup - 2.5 * max(0.0, $hold - $before_step)}]
  }
  if {$hold < $shift_target} {
    incr unmended
  }
  utl::info FLW 948 [format "%s: hold in shift at FF %.1f ps before, %.1f ps after %d delay cells" $port_name $start_hold $hold $step]
}
utl::info FLW 947 "$under AXI4-Lite inputs under $shift_target ps in shift at FF, $::sgc_shift_count delay cells, $unmended left under"
sgc_close_report "after the shift delay cells"
} else {
  utl::error FLW 985 "unknown part $part of the closure"
}

# -----------------------------------------------------------------------------
# Legalization, the changed nets' list, and the global route of every net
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
  if {[sgc_vt_base $master] ne [sgc_vt_base [[$inst getMaster] getName]] || $location ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name]}]
  set pin_nets {}
  if {!$moved} {
    lassign [dict get $before $name] master location status orient pin_nets
    set moved [expr {[sgc_vt_base $master] ne [sgc_vt_base [[$inst getMaster] getName]] \
      || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  }
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_name [lindex $pin_nets $index]
    incr index
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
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
foreach name $sgc_edit_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
utl::info FLW 988 "[llength $changed] cells new, resized or moved, [dict size $touched] nets changed"
set file [open $net_list a]
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $file
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 987 "wires of $rerouted changed nets destroyed"
if {$part ne "shift"} {
  write_db $output
  exit
}

# 11. The global route. The route of every signal net from a global route
# with all of them (route_every_net 1) did not end in the attempts of run
# top-r11 above; the changed nets of the four sessions are routed between
# the wires of the others, as in the repair round, whose 2,898 changed nets
# routed clean on top-r8.
set route_every_net 0
if {$route_every_net} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 966 "wires of every routed signal net destroyed, $rerouted in all"
}
global_connect
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set grt_args {}
append_env_var grt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var grt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$grt_args
# Thirty congestion iterations, as in the route stage and the repair round.
global_route -congestion_report_file $prefix.congestion.rpt -congestion_iterations 30 -verbose \
  -allow_congestion
write_db $output
