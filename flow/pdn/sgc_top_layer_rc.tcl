# =============================================================================
# sgc_top_layer_rc.tcl : M8 and M9 resistance for the flow's IR analysis
# =============================================================================

# The platform gives M8 and M9 no resistance, and analyze_power_grid stops
# (PSM-0021) on a grid with straps there. The values are the kit's extraction
# rules at minimum width, in the same units as the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.2E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.2E-01
