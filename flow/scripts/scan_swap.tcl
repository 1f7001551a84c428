# =============================================================================
# scan_swap.tcl : scan flops for every register, gates on scan_en
# =============================================================================

# Every flop is replaced by the SDFH (or SDFL) cell of its drive and Vt,
# keeping its name, place and connections. SE goes to scan_en. SI is tied to
# the flop's own QN until the chains are stitched by location after global
# placement: the stitcher finds the scan flops by master, takes each SI off
# its QN and joins it to the previous flop of its chain.
# Clock gates get scan_en on SE, so that shift clocks every register.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 902 "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach term {CLK D QN} {
    [$scan_inst findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_net
  [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_net} {
    $enable disconnect
    $enable connect $scan_net
    incr gates
  }
}

# tie cells left with no load by the gates
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr ties
      break
    }
  }
}

utl::info FLW 903 "scan: $swapped flops swapped, $gates clock gates on scan_en, $ties tie cells removed"
