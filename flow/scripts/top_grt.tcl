# routing layers
# Over the banks M1 to M4 are blocked, so M6 is the only horizontal layer
# that crosses them, and over the lanes only M7 is free. Neither layer has
# pins there, so both are given nearly all their tracks instead of the
# platform's 25% reserve, which left the north bank row over capacity.
# M2 carries the cells' pin access, which the global router does not see:
# at 25% the top's first detailed pass left 133,668 violations, 63 for
# every mm of wire and most on M2 (51,441 end-of-line keep-out faults,
# detailed route 9), where the lane, with M2 held to 45% of its tracks and
# M3 to 60%, left 46. The top's M2 and M3 are held back as the lane's
# are, a little less, since the banks already close M2 to M4 over part
# of the core.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1
