# =============================================================================
# route_layers.tcl : routing reserve of the lane's global route, per layer
# =============================================================================
# PRE_GLOBAL_ROUTE_TCL of the lane. The detailed router did not converge when
# the global router left M2 and M3 at 53% use and M5 and M6 at about 30%:
# M2 and M3 also carry the cells' pin access. A larger reserve on M2 and M3
# moves wires to M4 to M6; the placement probe at these values had no
# overflow, with M2's demand down from 168,000 to 122,000 tracks.
foreach {layer adjustment} $::env(SGC_ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
