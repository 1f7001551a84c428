# =============================================================================
# route_extract.tcl : parasitics of the routed layout for the repair
# =============================================================================

# Extraction runs in a session of its own because extract_parasitics drops
# the router's patches from the wires in memory, and a detailed route in the
# same session then finds pins without access (924,186 markers on the lane
# in run top-r3).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(SGC_REPAIR_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/5_4_extract_[join $::env(CORNERS) +].spef
