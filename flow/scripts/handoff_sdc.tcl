# =============================================================================
# handoff_sdc.tcl : one mode's constraints, written out flat
# =============================================================================

# The mode's SDC files (SGC_HANDOFF_SDC: the files that the level's sign-off
# configuration lists for the mode, in its order) are read on the final
# database with the clock tree built and scan_en held as sign-off holds it,
# and written back as one file without the port-budget procedures, so that
# an integrator needs none of the project's scripts.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SGC_HANDOFF_ODB)

unset -nocomplain ::env(SGC_SCAN_EN_FREE)
set ::clock_tree_built 1
if {[llength $::env(SGC_HANDOFF_SDC)] == 0} {
  error "SGC_HANDOFF_SDC names no SDC file"
}
foreach sdc_file $::env(SGC_HANDOFF_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SGC_HANDOFF_OUT)
