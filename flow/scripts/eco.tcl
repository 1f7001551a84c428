# =============================================================================
# eco.tcl : functional ECO on the routed lane database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

# Extraction changes the wires that the detailed router reads later in the
# same session (a lane route after it counted 924,186 violations, and a small
# block's failed its connectivity check), so every extraction runs on a
# written database in a child session of this script.
if {[info exists ::env(SGC_ECO_EXTRACT)]} {
  read_db $::env(SGC_ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SGC_ECO_SPEF)
  exit
}
set eco_script [file normalize [info script]]

set prefix $::env(REPORTS_DIR)/6_eco
set base_odb $::env(SGC_ECO_BASE)
set route_mode [expr {[info exists ::env(SGC_ECO_ROUTE)] ? $::env(SGC_ECO_ROUTE) : "detailed"}]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base_odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(SGC_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(SGC_ECO_PATCH)

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# A routed database is extracted from its file, and the SPEF is read for each
# corner, because one read leaves the fast corner's hold a few ps off. A
# global-routed trial is timed on estimated wires.
proc measure_timing {title odb spef} {
  if {$odb ne ""} {
    set ::env(SGC_ECO_EXTRACT) $odb
    set ::env(SGC_ECO_SPEF) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
    unset ::env(SGC_ECO_EXTRACT)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set source extracted
  } else {
    estimate_parasitics -global_routing
    set source "global route"
  }
  set figures [dict create \
    setup       [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  utl::info FLW 950 [format "%s (%s): setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew, %d capacitance misses" \
    $title $source [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold] \
    [dict get $figures hold_tns] [dict get $figures slew] [dict get $figures capacitance]]
  return $figures
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 968 "cell $name is not in the libraries"
  }
  return $master
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# pins of every signal net and the place of every cell, to find what changed
proc layout_state {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {![is_signal $net]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $pins $places]
}

# The detailed router also rips up and reroutes untouched nets beside the
# changes, so rerouted nets are counted by the entries of their wires.
proc wire_state {} {
  global block
  set wires {}
  foreach net [$block getNets] {
    if {![is_signal $net]} continue
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  }
  return $wires
}

proc changed_nets {state} {
  global block
  lassign $state pins places
  set changed {}
  foreach net [$block getNets] {
    if {![is_signal $net]} continue
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[is_signal [$iterm getNet]]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  return $changed
}

proc clear_wires {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# every cell not in the list is locked while the list is legalized
proc legalize {cells} {
  global block
  set free {}
  foreach inst $cells {
    dict set free $inst 1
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
}

proc route_details {stem} {
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $stem.drc.rpt -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 951 "nets left unrouted after the ECO's detailed route"
  }
  set markers 0
  if {[file exists $stem.drc.rpt]} {
    set handle [open $stem.drc.rpt]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}

# changes against the base, and the limit on added and moved cells
proc count_changes {} {
  global block base_places base_instances
  set added 0
  set resized 0
  set moved 0
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_places $name]} {
      incr added
      continue
    }
    lassign [dict get $base_places $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $base_places] {expr {[dict exists $present $name] ? [continue] : 1}}]]
  set share [expr {100.0 * ($added + $moved) / $base_instances}]
  return [dict create added $added removed $removed resized $resized moved $moved share $share]
}

proc check_limit {changes} {
  if {[dict get $changes share] > $::env(SGC_ECO_LIMIT)} {
    utl::error FLW 959 [format "%d added and %d moved cells are %.2f%% of the lane, over %s%%" \
      [dict get $changes added] [dict get $changes moved] [dict get $changes share] $::env(SGC_ECO_LIMIT)]
  }
}

# -----------------------------------------------------------------------------
# Base state
# -----------------------------------------------------------------------------
set before_timing {}
if {$route_mode eq "detailed"} {
  set before_timing [measure_timing "base lane" $base_odb $prefix.base.spef]
}

remove_fillers
set base_instances [llength [$block getInsts]]
set base_state [layout_state]
set base_places [lindex $base_state 1]
set base_wires [wire_state]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {}] $inst
  }
}

if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------
# New flops are scan flops from the start, as the flow's swap would make them.
set scan_net NULL
if {[llength $eco_registers] > 0} {
  set scan_net [[$block findBTerm scan_en] getNet]
}
set new_insts {}
set new_registers {}
set joined {}
foreach item $eco_registers {
  lassign $item name master clock
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    utl::error FLW 952 "$name ($master) has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  set output_name [regsub {\$_[A-Z0-9_]+_$} $name {}]
  if {[$block findNet $output_name] ne "NULL"} {
    append output_name _eco
  }
  [$inst findITerm QN] connect [odb::dbNet_create $block $output_name]
  [$inst findITerm SE] connect $scan_net
  lappend joined [$inst findITerm SE]
  dict set registers [regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {}] $inst
  lappend new_insts $inst
  lappend new_registers [list $inst $clock]
}

# -----------------------------------------------------------------------------
# Patch cells and connections
# -----------------------------------------------------------------------------
proc patch_net {reference} {
  global block registers
  lassign $reference type name pin
  switch $type {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reg {
      if {![dict exists $registers $name]} {
        utl::error FLW 953 "register $name not found in the base database"
      }
      set iterm [[dict get $registers $name] findITerm QN]
    }
    base - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 954 "cell $name of the base netlist is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# each constant input gets a tie cell of its own and of its load's Vt
proc tie_input {iterm value} {
  global block new_insts
  set vt [lindex [split [[[$iterm getInst] getMaster] getName] _] end]
  set master [find_master [expr {$value ? "TIEHIx1_ASAP7_75t_$vt" : "TIELOx1_ASAP7_75t_$vt"}]]
  set tie [odb::dbInst_create $block $master [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_tie]
  set net [odb::dbNet_create $block [$tie getName]_net]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend new_insts $tie
}

# a pin joined to an existing signal, which may later take a buffered copy of it
proc join_pin {iterm reference} {
  global joined
  if {[lindex $reference 0] eq "const"} {
    tie_input $iterm [lindex $reference 1]
    return
  }
  reconnect $iterm [patch_net $reference]
  if {[lindex $reference 0] ne "new"} {
    lappend joined $iterm
  }
}

set patch_cells {}
foreach item $eco_cells {
  lassign $item name master
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict set patch_cells $name $inst
  lappend new_insts $inst
}
foreach item $eco_pins {
  lassign $item name pin reference
  join_pin [[dict get $patch_cells $name] findITerm $pin] $reference
}

# endpoints move to the patch, and their old nets are swept afterwards
set old_nets {}
foreach item $eco_endpoints {
  lassign $item type target pin reference
  if {$type eq "reg"} {
    set iterm [[dict get $registers $target] findITerm $pin]
  } else {
    set iterm [[$block findInst $target] findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  join_pin $iterm $reference
}

# -----------------------------------------------------------------------------
# Scan chains of the base
# -----------------------------------------------------------------------------
set chains {}
set chain_of {}
set handle [open $::env(SGC_ECO_CHAINS)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line] bit role name
  dict lappend chains $bit [list $role $name]
  dict set chain_of $name $bit
}
close $handle

# the scan input after a chain element: the next flop's SI, or the tail buffer
proc scan_successor {bit name} {
  global block chains
  set elements [dict get $chains $bit]
  set index [lsearch -exact -index 1 $elements $name]
  if {$index + 1 < [llength $elements]} {
    lassign [lindex $elements [expr {$index + 1}]] role next
    return [[$block findInst $next] findITerm [expr {$role eq "flop" ? "SI" : "D"}]]
  }
  return [[$block findInst scan_out_buffer_$bit] findITerm A]
}

# -----------------------------------------------------------------------------
# Removed registers
# -----------------------------------------------------------------------------
foreach item $eco_removed {
  if {![string match reg:* $item]} continue
  set key [string range $item 4 end]
  set inst [dict get $registers $key]
  set name [$inst getName]
  if {[dict exists $chain_of $name]} {
    set bit [dict get $chain_of $name]
    reconnect [scan_successor $bit $name] [[$inst findITerm SI] getNet]
    set elements [dict get $chains $bit]
    set index [lsearch -exact -index 1 $elements $name]
    dict set chains $bit [lreplace $elements $index $index]
    dict unset chain_of $name
  }
  foreach iterm [$inst getITerms] {
    if {[is_signal [$iterm getNet]]} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  dict unset registers $key
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# Only cells whose every output has lost its last load go, walking back from
# the nets that the patch took loads from. Repair buffers of the base go with
# them; registers, clock cells and macros never do.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TAPCELL|DHL|DLL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_dead [$driver getInst]]} continue
  set inst [$driver getInst]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {![is_signal $pin_net]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend work [$pin_net getName]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}
set listed [llength [lmap name $eco_dead {expr {[lsearch -exact $swept $name] >= 0 ? 1 : [continue]}}]]
utl::info FLW 955 "[llength $swept] dead cells removed, $listed of the [llength $eco_dead] that the netlists give"

# -----------------------------------------------------------------------------
# Placement beside the connected cells
# -----------------------------------------------------------------------------
# Each new cell starts at the drivers of its inputs and the loads of its
# outputs among the existing cells, and cells joined only to other new cells
# settle between them.
set is_new {}
foreach inst $new_insts {
  dict set is_new $inst 1
}
set anchors {}
set neighbours {}
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![is_signal $net] || $net eq $scan_net} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $is_new $other_inst]} {
        lappend others $other_inst
      } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend points [center [expr {[[$other_inst getMaster] isBlock] ? $other : $other_inst}]]
      }
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $others
}

set all_points [concat {*}[dict values $anchors]]
set position {}
foreach inst $new_insts {
  set points [dict get $anchors $inst]
  if {[llength $points] == 0} {
    set points $all_points
  }
  dict set position $inst [list [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] \
    [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] [llength $points]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach point [dict get $anchors $inst] {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    foreach other [dict get $neighbours $inst] {
      lassign [dict get $position $other] other_x other_y other_count
      set x [expr {$x + $other_x / $other_count}]
      set y [expr {$y + $other_y / $other_count}]
      incr count
    }
    dict set next $inst [expr {$count > 0 ? [list $x $y $count] : [dict get $position $inst]}]
  }
  set position $next
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y count
  set master [$inst getMaster]
  $inst setLocation [expr {int($x / $count - [$master getWidth] / 2)}] [expr {int($y / $count - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock leaves and scan chains of the new registers
# -----------------------------------------------------------------------------
# A new flop joins the nearest leaf net below the same gate as its RTL clock
# (the root or a clock gate), so that the tree gains no cell.
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  set driver [net_driver $net]
  set source root
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set source [[$driver getInst] getName]
  } elseif {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [clock_source [$iterm getNet]]
        break
      }
    }
  }
  dict set clock_sources $net $source
  return $source
}
set clock_sources {}
set leaves {}
dict for {key inst} $registers {
  if {[dict exists $is_new $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [clock_source $net] $net
}

foreach item $new_registers {
  lassign $item inst clock
  if {[lindex $clock 0] eq "root"} {
    set source root
  } else {
    set source [clock_source [[[dict get $registers [lindex $clock 1]] findITerm CLK] getNet]]
  }
  lassign [center $inst] x y
  set best NULL
  set best_distance inf
  foreach net [lsort -unique [dict get $leaves $source]] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [center [$iterm getInst]] : [continue]}}]
    set sink_x [expr {[::tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set sink_y [expr {[::tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  utl::info FLW 956 [format "%s joins clock leaf %s (%s), %.1f um from its sinks" [$inst getName] [$best getName] \
    $source [expr {$best_distance / [$block getDbUnitsPerMicron]}]]

  # after the nearest flop of any chain
  set nearest ""
  set nearest_distance inf
  dict for {name bit} $chain_of {
    set other [$block findInst $name]
    if {$other eq "NULL" || [dict exists $is_new $other] || ![string match SDF* [[$other getMaster] getName]]} continue
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set bit [dict get $chain_of $nearest]
  set successor [scan_successor $bit $nearest]
  [$inst findITerm SI] connect [$successor getNet]
  reconnect $successor [[$inst findITerm QN] getNet]
  set elements [dict get $chains $bit]
  dict set chains $bit [linsert $elements [expr {[lsearch -exact -index 1 $elements $nearest] + 1}] [list flop [$inst getName]]]
  dict set chain_of [$inst getName] $bit
  utl::info FLW 957 "[$inst getName] joins scan chain $bit after $nearest"
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains of [$block getName] after the ECO, written by flow/scripts/eco.tcl"
dict for {bit elements} $chains {
  set flops [llength [lsearch -all -index 0 $elements flop]]
  if {$flops >= 1500} {
    utl::error FLW 958 "scan chain $bit has $flops flops"
  }
  foreach element $elements {
    puts $chain_file "$bit [lindex $element 0] [lindex $element 1]"
  }
}
close $chain_file

# -----------------------------------------------------------------------------
# Nearest copies of buffered signals
# -----------------------------------------------------------------------------
# Repair split the base's wide nets (scan_en, the lane reset) into buffer
# trees. A joined pin takes the net of that tree whose driver is nearest, and
# not the tree's root, which can stand far away.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies] && $index < 4000} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[is_signal [$output getNet]]} {
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}
set retargeted 0
foreach iterm $joined {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [center [expr {[[$inst getMaster] isBlock] ? $iterm : $inst}]] x y
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq "NULL"} {
      set point [center [lindex [$copy getBTerms] 0]]
    } else {
      set point [center [$driver getInst]]
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    reconnect $iterm $best
    incr retargeted
  }
}
utl::info FLW 967 "$retargeted of [llength $joined] joined pins moved to a nearer buffered copy"

# -----------------------------------------------------------------------------
# Legalization with the unchanged cells locked
# -----------------------------------------------------------------------------
legalize $new_insts
set changes [count_changes]
check_limit $changes

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set rerouted [changed_nets $base_state]
clear_wires [dict keys $rerouted]
utl::info FLW 960 "[dict size $rerouted] nets routed again"
global_route -end_incremental

set markers 0
set antennas 0
if {$route_mode eq "detailed"} {
  # An ECO route can stop in pin access (DRT-1231) on untouched nets beside
  # the new cells. Their wires are cleared too, and the route runs again.
  if {[catch {set markers [route_details $prefix]} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    utl::warn FLW 961 "pin access failed after the ECO; nets beside the new cells are routed again"
    set beside {}
    foreach inst $new_insts {
      set box [$inst getBBox]
      set halo [expr {2 * [[$inst getMaster] getHeight]}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $halo || [$other_box xMin] > [$box xMax] + $halo ||
            [$other_box yMax] < [$box yMin] - $halo || [$other_box yMin] > [$box yMax] + $halo} continue
        foreach iterm [$other getITerms] {
          if {[is_signal [$iterm getNet]]} {
            dict set beside [[$iterm getNet] getName] 1
          }
        }
      }
    }
    global_route -start_incremental
    clear_wires [dict keys $beside]
    global_route -end_incremental
    set rerouted [dict merge $rerouted $beside]
    set markers [route_details $prefix]
  }
  utl::info FLW 962 "$markers routing violations after the ECO route"
}

if {$route_mode eq "detailed"} {
  write_db $::env(RESULTS_DIR)/6_eco_route.odb
}

# -----------------------------------------------------------------------------
# Repair of the changed region
# -----------------------------------------------------------------------------
# repair_timing takes no list of nets. Every cell and net outside the changed
# nets and the cells on them is held with dont_touch for the repair and
# released after it. Clock nets stay held. The holds are set ahead of the
# timing update, to avoid parasitics made stale by later edits (EST-0104).
set free_insts {}
set free_nets {}
dict for {name value} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  dict set free_nets $net 1
  foreach iterm [$net getITerms] {
    dict set free_insts [$iterm getInst] 1
  }
}
foreach inst $new_insts {
  dict set free_insts $inst 1
}
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $free_insts $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

if {$route_mode eq "detailed"} {
  set routed_timing [measure_timing "ECO lane, routed" $::env(RESULTS_DIR)/6_eco_route.odb $prefix.routed.spef]
} else {
  set routed_timing [measure_timing "ECO lane, routed" "" ""]
}

# The resizer estimates the nets that it changes from global routes, and on
# a routed database it can stop on an untouched net whose route reaches one
# of its two pins (RSZ-0074, also after a new global route). A repair that
# stops keeps its changes so far, and the next one runs. Cells change only
# within their footprint (Vt), so that no base cell grows and moves, which
# the frozen placement check would count.
set ::env(MATCH_CELL_FOOTPRINT) 1
set repair_state [layout_state]
foreach step {
  {repair_design_helper}
  {repair_timing_helper -setup -skip_last_gasp}
  {repair_timing_helper -hold -max_buffer_percent 30}
} {
  if {[catch $step message]} {
    utl::warn FLW 969 "[lindex $step 0] [lrange $step 1 end] stopped: $message"
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental

lassign $repair_state repair_pins repair_places
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repair_places $name] || [dict get $repair_places $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend repaired $inst
  }
}
if {[llength $repaired] > 0} {
  legalize $repaired
}
set repair_nets [changed_nets $repair_state]
clear_wires [dict keys $repair_nets]
set rerouted [dict merge $rerouted $repair_nets]
global_route -end_incremental
utl::info FLW 963 "[llength $repaired] cells changed by the repair, [dict size $repair_nets] nets routed again"

if {[llength $repaired] > 0 && $route_mode eq "detailed"} {
  set markers [route_details $prefix.repair]
  utl::info FLW 964 "$markers routing violations after the repair"
}
set changes [count_changes]
check_limit $changes

# -----------------------------------------------------------------------------
# Fill, supplies and results
# -----------------------------------------------------------------------------
if {$route_mode eq "detailed"} {
  set antennas [check_antennas -report_file $prefix.antenna.rpt]
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

if {$route_mode eq "detailed"} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  file copy -force [file rootname $base_odb].sdc $::env(RESULTS_DIR)/6_final.sdc
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  set after_timing [measure_timing "ECO lane" $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef]
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
} else {
  write_db $::env(RESULTS_DIR)/6_eco_global_route.odb
  set after_timing [expr {[llength $repaired] > 0 ? [measure_timing "ECO lane, repaired" "" ""] : $routed_timing}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $prefix.rpt w]
puts $report "ECO of [$block getName] on [file tail $base_odb], $route_mode route"
puts $report ""
puts $report [format "%-26s %9d" "base instances" $base_instances]
foreach item {added removed resized moved} {
  puts $report [format "%-26s %9d" "cells $item" [dict get $changes $item]]
}
puts $report [format "%-26s %9.2f %%" "added and moved" [dict get $changes share]]
set final_wires [wire_state]
set rewired [llength [lmap name [dict keys $final_wires] {expr {[dict exists $base_wires $name] &&
  [dict get $base_wires $name] eq [dict get $final_wires $name] ? [continue] : 1}}]]
puts $report [format "%-26s %9d" "nets cleared and rerouted" [dict size $rerouted]]
puts $report [format "%-26s %9d" "nets with changed wires" $rewired]
puts $report [format "%-26s %9d" "routing violations" $markers]
puts $report [format "%-26s %9d" "antenna violations" $antennas]
puts $report ""
puts $report "removed cells that the base netlist lacks (repair buffers):"
foreach name $swept {
  if {[lsearch -exact $eco_dead $name] < 0} {
    puts $report "  $name"
  }
}
puts $report ""
puts $report [format "%-26s %9s %9s" "timing (ps)" base ECO]
foreach item {setup setup_tns hold hold_tns slew capacitance} {
  set base_figure [expr {[dict exists $before_timing $item] ? [format %.1f [dict get $before_timing $item]] : "-"}]
  puts $report [format "%-26s %9s %9.1f" $item $base_figure [dict get $after_timing $item]]
}
close $report
utl::info FLW 965 [format "ECO: %d cells added, %d removed, %d resized, %d moved (%.2f%% of %d), %d nets with changed wires" \
  [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved] \
  [dict get $changes share] $base_instances $rewired]

if {$markers > 0} {
  utl::error FLW 966 "$markers routing violations left by the ECO"
}
