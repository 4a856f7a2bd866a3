# ----------------------------------------------------------------------
# grt_pre.tcl : global-route capacity by layer
# ----------------------------------------------------------------------

# The platform takes 25% off every layer. M2 and M3 carry the pin access
# and the shortest wires, where run q2's detailed routing failed, so more
# of their capacity is held back and longer wires go up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
