# ---------------------------------------------------------------------------
# global_route.tcl    Layer capacity for global routing
# ---------------------------------------------------------------------------

# Metal2 is left emptier than the rest, because crowded pin access on it
# slows detailed routing most. Set here and not at the floorplan, so that
# placement does not inflate the cells by these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
