# Global route keeps part of Metal2 and Metal3 free, which moves long wires
# up to Metal4 and Metal5 and leaves the detailed router room at the pins.
# Set here rather than in FASTROUTE_TCL so that placement does not read them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
