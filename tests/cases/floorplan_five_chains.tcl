# ----------------------------------------------------------------------------
# floorplan_five_chains.tcl : bad input, five chains planned
# ----------------------------------------------------------------------------

# expect: scan
set SCAN_CHAINS          {clk 5}
