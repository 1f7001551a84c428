# =============================================================================
# route_layers.tcl : routing reserve of the lane's global route, per layer
# =============================================================================
# PRE_GLOBAL_ROUTE_TCL of the lane. The detailed router did not converge when
# the global router left M2 and M3 at 53% use and M5 and M6 at about 30%:
# M2 and M3 also carry the cells' pin access. A larger reserve on M2 and M3
# moves wires to M4 to M6. With half of M2 reserved the clock-tree database
# routed without overflow at 51.8% use, but the repair after global routing
# then rerouted each new repeater through congested gcells and had repaired
# a tenth of the nets after 30 minutes. At 0.35 on M2 the same database
# routed without overflow at 46.9% use, M2 at 54.7%.
foreach {layer adjustment} $::env(SGC_ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
