# =============================================================================
# place_layers.tcl : routing reserve that the lane's global placer sees
# =============================================================================
# PRE_GLOBAL_PLACE_TCL of the lane. The routability-driven placer spreads
# cells where its global-route estimate overflows. With the floorplan's
# reserve of 0.15 it saw no congestion in the west half of the lane, and a
# global route at 0.25 then overflowed there on 412 gcells (placement probe,
# before the clock tree). With a reserve of 0.30 seen here and a placement
# density of 0.54, the same probe had no overflow.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(SGC_PLACE_LAYER_ADJUSTMENT)
