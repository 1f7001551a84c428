# =============================================================================
# place_repair.tcl : setup repair on placed cells, before legalization
# =============================================================================

# The floorplan's repair sees no wires. With placement estimates the paths
# that gained wire and fanout delay are repaired here, and detailed placement
# then legalizes the resized and added cells.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
