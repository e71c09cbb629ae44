# ============================================================================
# pre_grt.tcl : global routing layer adjustments
# ============================================================================

# With no adjustment, global routing filled Metal2 where the cells are
# dense, and the detailed router's misses were mostly Metal2 there
# (top-route-1). Metal2 keeps a third of its tracks for pin access. The
# passage below the keep-out takes about 560 horizontal nets on Metal3 and
# Metal5, 357 tracks each over its 150 um, so those two keep 80% and 90%.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.15
