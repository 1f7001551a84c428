# =============================================================================
# partition.tcl : partition power grid, M1 to M6, pins on M6
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. The top reaches them from M7,
# so they run the full core width at a pitch well below the top's M7 pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# Every SRAM supply pin is an M4 bar across the whole macro. Dense M5 straps
# cross each bar several times, so the macro's current reaches M6 over short
# M5 lengths whichever way the macro is turned.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $sram_masters } {
    lappend sram_masters [$master getName]
  }
}
if { $sram_masters ne "" } {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
