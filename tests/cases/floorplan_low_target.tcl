# ----------------------------------------------------------------------------
# floorplan_low_target.tcl : bad input, utilization target below the layout
# ----------------------------------------------------------------------------

# expect: utilization
set CORE_UTILIZATION     0.40
