# ==============================================================================
# grt_pre.tcl : layer capacity for global routing
# ==============================================================================

# M2 carries the pin access of every cell, and the first detailed route at
# the stock 0.25 left most of its violations there (end-of-line keep-out and
# shorts). Global routing is given less of M2 and a little less of M3, so
# that longer wires go up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# The repair after global routing fixes slew and load with 10% to spare,
# because sign-off extracts its own parasitics from the routed layout.
# Set here so that the placement's repair is unchanged.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
