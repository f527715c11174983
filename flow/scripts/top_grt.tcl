# routing layers
# Over the banks M1 to M4 are blocked, so M6 is the only horizontal layer
# that crosses them, and over the lanes only M7 is free. Neither layer has
# pins there, so both are given nearly all their tracks instead of the
# platform's 25% reserve, which left the north bank row over capacity.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1
