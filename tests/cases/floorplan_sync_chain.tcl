# ----------------------------------------------------------------------------
# floorplan_sync_chain.tcl : bad input, chained flops named as synchronizers
# ----------------------------------------------------------------------------

# expect: scan
set SYNC_PATTERNS        {u_sync_ u_reset_sync u_maint.age_interval}
