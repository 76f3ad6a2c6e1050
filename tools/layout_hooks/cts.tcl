# ----------------------------------------------------------------------------
# cts.tcl : clock tree options of laypnr
# ----------------------------------------------------------------------------

# laypnr spends skew on setup unless it is bounded. Unbounded, the group's
# tree came out 28 ps apart and the slow-corner port paths lost 45 ps. A
# level that sets CTS_MAX_SKEW bounds it there, and CTS_NO_TIMING builds the
# tree without looking at the data paths.
lappend ::cts_options -max_skew [expr {[info exists ::CTS_MAX_SKEW] ? $::CTS_MAX_SKEW : 25}]
if {[info exists ::CTS_NO_TIMING] && $::CTS_NO_TIMING} {
  lappend ::cts_options -no_timing
}
