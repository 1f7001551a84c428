# =============================================================================
# flat_timing.tcl : flat timing across the partition edges
# =============================================================================

# SGC_FLAT_STEP picks the session. 'parasitics' writes one placed level's
# netlist and estimated SPEF in openroad, 'timing' times the linked hierarchy
# in sta. scripts/flat_timing.sh sets the rest.
set step $::env(SGC_FLAT_STEP)

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(SGC_FLAT_CORNER)
if {$corner ni {SS FF}} {
  puts "FLAT ERROR corner $corner is neither SS nor FF"
  exit 2
}

proc need {path what} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    puts "FLAT ERROR cannot read $what: $path"
    exit 2
  }
}

# inputs of the step, checked before the long Liberty reads
switch $step {
  parasitics {
    need $::env(SGC_FLAT_ODB) "database of $::env(SGC_FLAT_LEVEL)"
  }
  timing {
    foreach level {LANE CTRL TOP} {
      need $::env(SGC_FLAT_NETLIST_$level) "netlist of [string tolower $level]"
      need $::env(SGC_FLAT_SPEF_$level) "SPEF of [string tolower $level]"
    }
  }
  default {
    puts "FLAT ERROR step $step is neither parasitics nor timing"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------
set libraries {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    lappend libraries $nldm/asap7sc7p5t_$name
  }
}
# The memories have one typical view, read at both corners.
foreach memory {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $nldm/$memory.lib
}

suppress_msg 1212
foreach library $libraries {
  need $library "Liberty"
  read_liberty $library
}

# =============================================================================
# Parasitics of one placed level (openroad)
# =============================================================================
if {$step eq "parasitics"} {
  set level $::env(SGC_FLAT_LEVEL)
  read_db $::env(SGC_FLAT_ODB)

  source $::env(SGC_ROOT)/flow/scripts/set_rc.tcl
  estimate_parasitics -placement -spef_file $::env(SGC_FLAT_SPEF_OUT)

  # Taps, fill and decaps have no signal pins and no Liberty, so they are left
  # out of the netlist, as the flow does for 6_final.v.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(SGC_FLAT_NETLIST_OUT)

  need $::env(SGC_FLAT_SPEF_OUT) "written SPEF of $level"
  need $::env(SGC_FLAT_NETLIST_OUT) "written netlist of $level"
  puts "FLAT PARASITICS $level done"
  exit 0
}

# =============================================================================
# Flat timing of one mode at one corner (sta)
# =============================================================================
set mode       $::env(SGC_FLAT_MODE)
set out_dir    $::env(SGC_FLAT_OUT)
set lanes      {u_lane0 u_lane1 u_lane2 u_lane3}
set partitions [concat u_ctrl $lanes]
set started    [clock seconds]
file mkdir $out_dir

# Anything here makes the session's verdict ERROR. Timing is still reported.
set problems {}

# The text that a command prints. An error in the command stops the session.
proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result options]
  set text [sta::redirect_string_end]
  if {$code} { return -options $options $result }
  return $text
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# sta links a cell that nothing defines as an empty leaf even without black
# boxes, so every leaf is looked up in the Liberty below.
set link_make_black_boxes 0
foreach level {LANE CTRL TOP} {
  read_verilog $::env(SGC_FLAT_NETLIST_$level)
}
link_design sgc_top

# every partition linked as its netlist, not as an abstract
set unlinked {}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    lappend unlinked "$partition is not linked to its netlist"
  }
}
foreach abstract {sgc_lane sgc_ctrl} {
  if {[llength [get_lib_cells -quiet */$abstract]]} {
    lappend unlinked "a Liberty abstract of $abstract is loaded"
  }
}

# every leaf cell has a Liberty cell
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set masters {}
foreach cell $leaf_cells {
  dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unlinked "$count instances of $master have no Liberty cell"
  }
}
if {[llength $unlinked]} {
  foreach item $unlinked { puts "FLAT ERROR unlinked: $item" }
  exit 2
}
puts "FLAT linked [llength $leaf_cells] leaf cells of [dict size $masters] masters"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The four lanes share one layout, so each reads the same SPEF. A warning
# while reading means a SPEF line that did not land on the netlist.
set spef_reads [list [list {} $::env(SGC_FLAT_SPEF_TOP)] [list u_ctrl $::env(SGC_FLAT_SPEF_CTRL)]]
foreach lane $lanes {
  lappend spef_reads [list $lane $::env(SGC_FLAT_SPEF_LANE)]
}
foreach read $spef_reads {
  lassign $read path file
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  set text [captured read_spef {*}$options $file]
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    set first [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]
    lappend problems "$warnings warnings reading [file tail $file][expr {$path eq "" ? "" : " at $path"}], first: $first"
  }
}

# Drivers without a load (unused macro outputs, unread ports) have no wire
# and are not counted. Every other unannotated net is a problem.
set listing [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $listing -> drivers]} {
  puts "FLAT ERROR the annotation report gives no count"
  exit 2
}
set unannotated {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT ERROR unparsed line of the annotation report: $line"
    exit 2
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [get_property $pin direction] eq "input"} { incr loads }
  }
  $pins finish
  if {$loads} { dict set unannotated [get_full_name $net] $name }
}
puts "FLAT unannotated drivers: $drivers, loaded nets among them: [dict size $unannotated]"
dict for {net name} $unannotated {
  puts "FLAT   unannotated net $net (at $name)"
}
if {[dict size $unannotated]} {
  lappend problems "[dict size $unannotated] loaded nets without parasitics, first [lindex [dict keys $unannotated] 0]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flow's relaxation of scan_en must not reach sign-off timing.
unset -nocomplain ::env(SGC_SCAN_EN_FREE)

# Port budgets follow the mean arrival of the built tree. A database without
# a tree keeps its clocks ideal.
set propagated [expr {$::env(SGC_FLAT_STAGE) ne "place"}]
if {$propagated} { set ::clock_tree_built 1 }
set sdc_dir $::env(SGC_ROOT)/constraints
if {[info exists ::env(SGC_FLAT_SDC_DIR)]} { set sdc_dir $::env(SGC_FLAT_SDC_DIR) }
need $sdc_dir/sgc_top_$mode.sdc "constraints"
read_sdc $sdc_dir/sgc_top_$mode.sdc
# shift mode's exception at the scan flops' D inputs, as sign-off reads it
if {$mode eq "shift"} {
  need $::env(SGC_ROOT)/signoff/sgc_top_shift_scan.sdc "constraints"
  read_sdc $::env(SGC_ROOT)/signoff/sgc_top_shift_scan.sdc
}
if {$propagated} { set_propagated_clock [all_clocks] }

# The memories have only a typical view, so they carry twice the derate, as in
# the partitions' own constraints.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------
# A section is the paths through one partition edge. Every partition port is
# registered inside, so paths between partitions run from the registers of
# one to those of the other. Two -through lists of edge pins would miss a net
# that joins the partitions without a cell between them. The lanes have no
# link to each other, so lane-to-lane sections are printed only when a path
# exists.
set registers [all_registers -cells]
foreach partition $partitions {
  set inputs($partition) {}
  set outputs($partition) {}
  foreach pin [get_pins $partition/*] {
    if {[get_full_name $pin] eq "$partition/clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs($partition) $pin
    } else {
      lappend outputs($partition) $pin
    }
  }
  set inside($partition) {}
}
foreach register $registers {
  set partition [lindex [split [get_full_name $register] /] 0]
  if {[info exists inside($partition)]} { lappend inside($partition) $register }
}

set sections {}
foreach partition $partitions {
  lappend sections [list "$partition in" 1 -through $inputs($partition)]
  lappend sections [list "$partition out" 1 -through $outputs($partition)]
  lappend sections [list "$partition within" 1 -from $inside($partition) -to $inside($partition)]
}
foreach from $partitions {
  foreach to $partitions {
    if {$from eq $to} continue
    set required [expr {"u_ctrl" in [list $from $to]}]
    lappend sections [list "$from to $to" $required -from $inside($from) -to $inside($to)]
  }
}

# {worst slack, total negative slack, violating endpoints} of one section
proc slacks {delay filter} {
  set ends [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set violators 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  return [list $worst $total $violators]
}

# -----------------------------------------------------------------------------
# Clock arrival across the levels
# -----------------------------------------------------------------------------
# The sign-off command sees one level's registers at a time. Here every
# register of the engine is grouped by its partition or top unit, with the
# arrival midway between early and late, as the port budgets count it.
if {$propagated} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set arrival_file [open $out_dir/clock_arrival.txt w]
  puts $arrival_file "clock arrival at the registers, mode $mode, corner $corner, ps"
  puts $arrival_file [format "%-10s %-16s %7s %8s %8s %8s" clock group registers minimum mean maximum]
  puts $arrival_file [string repeat - 62]
  set arrival_groups 0
  dict for {clock pins} [::clock_arrival::latencies] {
    set grouped {}
    dict for {pin corners} $pins {
      set group [lindex [split [get_full_name $pin] /] 0]
      if {[llength [split [get_full_name $pin] /]] < 3} { set group top }
      dict lappend grouped $group [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    foreach group [lsort [dict keys $grouped]] {
      set times [dict get $grouped $group]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set mean_arrival($clock,$group) $mean
      puts $arrival_file [format "%-10s %-16s %7d %8.1f %8.1f %8.1f" $clock $group [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      incr arrival_groups
    }
  }
  close $arrival_file
  if {$arrival_groups == 0} {
    lappend problems "no register clock arrival found"
  }
  puts "FLAT clock arrival in $out_dir/clock_arrival.txt ($arrival_groups groups)"
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
set report_file $out_dir/paths.rpt
set summary_file $out_dir/summary.txt
set report [open $report_file w]
set rows {}
set missed 0
set empty {}
foreach section $sections {
  set filter [lassign $section title required]
  lassign [slacks max $filter] setup_worst setup_total setup_count
  lassign [slacks min $filter] hold_worst hold_total hold_count
  if {$setup_worst eq "" || $hold_worst eq ""} {
    if {$required} {
      lappend problems "no path through $title"
      lappend rows [list $title MISSING]
    } else {
      lappend empty $title
    }
    continue
  }
  puts $report [string repeat = 78]
  puts $report "section $title"
  puts $report [string repeat = 78]
  puts $report [captured report_checks {*}$filter -path_delay max \
                  -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $report [captured report_checks {*}$filter -path_delay min \
                  -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  if {$setup_worst < 0 || $hold_worst < 0} { incr missed }
  lappend rows [list $title ok $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
close $report

# whole design, the top's own paths too
lassign [slacks max {}] setup_worst setup_total setup_count
lassign [slacks min {}] hold_worst hold_total hold_count
if {$setup_worst eq "" || $hold_worst eq ""} {
  lappend problems "no path in the whole design"
  lappend rows [list "whole design" MISSING]
} else {
  if {$setup_worst < 0 || $hold_worst < 0} { incr missed }
  lappend rows [list "whole design" ok $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}

# -----------------------------------------------------------------------------
# Fabric-side inputs of the lanes against their budget
# -----------------------------------------------------------------------------
# The lane's functional constraints give the top 450 ps of the cycle, counted
# from the lane's mean clock arrival, to bring read responses and
# acknowledgements to the lane's pins. Here the latest arrival at the first
# cells inside each lane is measured against that; the wire inside the lane
# is counted to the top, so the figure errs late.
set fabric_budget 450.0
set budget_rows {}
set budget_absent {}
if {$propagated && $mode eq "func"} {
  foreach lane $lanes {
    if {![info exists mean_arrival(clk_core,$lane)]} {
      lappend problems "no clock arrival of $lane for the fabric-side budget"
      continue
    }
    set worst ""
    set worst_pin ""
    set count 0
    set ports 0
    foreach port [get_pins -quiet [list $lane/rsp0_* $lane/rsp1_* $lane/ack0_* $lane/ack1_*]] {
      if {[get_property $port direction] ne "input"} continue
      incr ports
      set iterator [$port connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_leaf] || ![$pin is_load] || [string first $lane/ [get_full_name $pin]] != 0} continue
        foreach vertex [$pin vertices] {
          if {$vertex eq "NULL"} continue
          set path [sta::vertex_worst_arrival_path $vertex max]
          if {$path eq "NULL"} continue
          set arrival [sta::time_sta_ui [$path arrival]]
          incr count
          if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
          }
        }
      }
      $iterator finish
    }
    # the small netlists of the script's own tests have no such pins
    if {$ports == 0} {
      lappend budget_absent $lane
      continue
    }
    if {$count == 0} {
      lappend problems "no arrival at the fabric-side inputs of $lane"
      continue
    }
    set used [expr {$worst - $mean_arrival(clk_core,$lane)}]
    lappend budget_rows [list $lane $count $worst_pin $worst $mean_arrival(clk_core,$lane) $used]
    if {$used > $fabric_budget} { incr missed }
  }
}

# A section that the written report lacks counts as one without paths.
set handle [open $report_file]
set written [read $handle]
close $handle
foreach row $rows {
  lassign $row title status
  if {$status eq "ok" && $title ne "whole design" && [string first "section $title\n" $written] < 0} {
    lappend problems "section $title is not in $report_file"
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary [open $summary_file w]
set clocks [expr {$propagated ? "propagated" : "ideal (no clock tree)"}]
puts $summary "flat timing of sgc_top, mode $mode, corner $corner, $::env(SGC_FLAT_STAGE) databases"
puts $summary "parasitics $::env(SGC_FLAT_PARASITICS), clocks $clocks, slack in ps"
puts $summary ""
puts $summary [format "%-22s %10s %12s %6s %10s %12s %6s" edge "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
puts $summary [string repeat - 84]
foreach row $rows {
  lassign $row title status setup_worst setup_total setup_count hold_worst hold_total hold_count
  if {$status ne "ok"} {
    puts $summary [format "%-22s %10s" $title "no path (required)"]
    continue
  }
  puts $summary [format "%-22s %10.1f %12.1f %6d %10.1f %12.1f %6d" \
                   $title $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
puts $summary ""
if {[llength $budget_rows]} {
  puts $summary "fabric-side inputs of the lanes (rsp0_*, rsp1_*, ack0_*, ack1_*), budget [format %.0f $fabric_budget] ps"
  puts $summary [format "%-8s %6s %10s %10s %8s  %s" lane pins arrival "mean clk" used "latest at"]
  foreach row $budget_rows {
    lassign $row lane count pin arrival mean used
    puts $summary [format "%-8s %6d %10.1f %10.1f %8.1f  %s" $lane $count $arrival $mean $used $pin]
  }
  puts $summary ""
}
if {[llength $budget_absent]} {
  puts $summary "fabric-side budget not measured, no rsp0_*, rsp1_*, ack0_* or ack1_* input: [join $budget_absent {, }]"
  puts $summary ""
}
if {[llength $empty]} {
  puts $summary "without paths, as expected: [join $empty {, }]"
}
foreach problem $problems {
  puts $summary "problem: $problem"
}
set verdict [expr {[llength $problems] ? "ERROR" : $missed ? "MISSED" : "MET"}]
puts $summary "verdict $verdict"
close $summary

set handle [open $summary_file]
puts [read $handle]
close $handle
puts "FLAT TIME [expr {[clock seconds] - $started}] s"
foreach problem $problems {
  puts "FLAT ERROR $problem"
}
exit [expr {[llength $problems] ? 2 : $missed ? 1 : 0}]
