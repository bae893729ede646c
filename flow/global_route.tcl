# Capacity held back on each layer for the router: most on the crowded lower
# layers, where the cells' pins are reached.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
