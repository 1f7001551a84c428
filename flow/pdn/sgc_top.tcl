# =============================================================================
# sgc_top.tcl : top power grid, M7 to M9 over the partitions
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap sizes
# -----------------------------------------------------------------------------
# Sized for the lane row at 4.5 W/mm2: four 4 mW staging macros and about
# 14 mW of logic and clock in each 84.7 x 105 um lane, plus a third. Each
# rail's 16 um bumps stand 50 um apart, so one bump feeds 2,500 um2, 11.3 mW
# or 16 mA at 0.7 V. Static analysis draws each partition's current from its
# M6 supply pins, so the path from the bumps down to those pins sets the drop
# at a lane. With M7 every 10 um and M8 and M9 straps of 1.6 um, run top-r3
# read 20 mV (2.9%) at the lanes against the top's share of 2.5%. M7 every
# 5 um, M8 at its widest (2.0 um) and M9 at 3.2 um read 12.7 mV in a copy
# of that database, at the cost of 14% more of M7's tracks.
set m7_pitch 5.0
set m8_pitch 10.0
set m9_pitch 10.0

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# M1, M2, M5 and M6 serve the top's own cells in the strips and channels;
# pdngen cuts them at the partitions, whose abstracts block M1 to M6. M6 is
# kept sparse because the south strip's buses cross it, and M5 dense because
# the west strip's port registers draw about as much as a lane. M7, M8 and
# M9 run over everything. The cut pitches keep the V6 and V8 arrays at
# the spacing that the DRC deck asks for, which pdngen's defaults do not.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# One more M6 pair under the row of partitions, where the 10.8 um pitch left
# the south strip's top rows, with the switch's response registers, on M5
# alone for 7 um (17 mV in run top-r3, 10.4 mV with the pair).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 49.113 \
  -number_of_straps 1

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr { $m7_pitch / 2 - 0.544 }] \
  -pitch $m7_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing [expr { $m8_pitch / 2 - 2.000 }] \
  -pitch $m8_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 3.200 -spacing [expr { $m9_pitch / 2 - 3.200 }] \
  -pitch $m9_pitch -offset 2.0 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, crossed by the M7 straps.
# The top's own M5 and M6 straps stop 1 um short of a partition. Cut at its
# edge, a VSS strap on M6 ended 0.128 um from control's M6 pins on the west
# edge, and detailed routing of the top kept 15 shorts and spacing misses
# there (run top-r3). The rows end 2 um from a partition, so no cell loses
# its rails.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ni $partitions } {
    lappend partitions $master
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
