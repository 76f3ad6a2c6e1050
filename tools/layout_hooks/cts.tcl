# ----------------------------------------------------------------------------
# cts.tcl : clock tree options of laypnr
# ----------------------------------------------------------------------------

# laypnr spends skew on setup unless it is bounded. Unbounded, the group's
# tree came out 28 ps apart and the slow-corner port paths lost 45 ps.
lappend ::cts_options -max_skew 25
