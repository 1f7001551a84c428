# =============================================================================
# sgc_ctrl.tcl : control power grid
# =============================================================================

# The grid stops at the monitor keep-out: its M1 to M6 obstructions are made
# with the macros, before this runs, and pdngen cuts every strap around them.
source [file join [file dirname [info script]] partition.tcl]
