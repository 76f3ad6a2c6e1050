# ----------------------------------------------------------------------------
# floorplan_wide_halo.tcl : bad input, keep-out wider than the one drawn
# ----------------------------------------------------------------------------

# expect: keep-outs
set MACRO_HALO_UM        2.0
