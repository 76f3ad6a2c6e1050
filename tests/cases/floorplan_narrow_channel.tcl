# ----------------------------------------------------------------------------
# floorplan_narrow_channel.tcl : bad input, pair channels planned narrower
# ----------------------------------------------------------------------------

# expect: macros
set CHANNEL_UM           30.0
