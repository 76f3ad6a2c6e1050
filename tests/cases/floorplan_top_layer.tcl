# ----------------------------------------------------------------------------
# floorplan_top_layer.tcl : bad input, signals planned up to M7
# ----------------------------------------------------------------------------

# expect: layers
set MAX_ROUTING_LAYER    M7
