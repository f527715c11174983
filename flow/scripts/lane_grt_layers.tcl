# layer adjustments for global routing only
# M2 carries the cells' pin access, which the global router does not see,
# so it is held to under half its tracks and M3 to 60%. Longer wires go up
# to M4 to M6, which the stock 0.25 left almost empty. The placer never
# reads these values.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
