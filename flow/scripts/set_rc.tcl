# =============================================================================
# set_rc.tcl : wire parasitics for estimates, clock wires on M5
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above (19 ohm/um), so clock nets take M5's values.
set_wire_rc -clock -layer M5
