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
# or 16 mA at 0.7 V. M8 and M9 straps of 1.6 um every 10 um per rail, at
# 0.4 ohm a square, spread it as a sheet of 2.5 ohm a square; from a pad of
# 9 um equivalent radius to a cell of 28 um that is 4.4 mV. M7 straps of
# 0.544 um every 10 um per rail carry each column at most 5 um to an M8
# strap, 0.6 mV more. The top's grid thus uses about 5 mV (0.75%) of its
# 2.5% share, which leaves room for the uneven macro power and the edge bumps.
set m7_pitch 10.0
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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr { $m7_pitch / 2 - 0.544 }] \
  -pitch $m7_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing [expr { $m8_pitch / 2 - 1.600 }] \
  -pitch $m8_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing [expr { $m9_pitch / 2 - 1.600 }] \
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
