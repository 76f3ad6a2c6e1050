# ----------------------------------------------------------------------------
# flat_timing_no_clocks.sed : bad input, constraints without clocks
# ----------------------------------------------------------------------------
# input: FLAT_SDC_func
# make: flat-timing FLAT_MODES=func FLAT_CORNERS=SS
# expect: timing: 0 passed, 1 failed

/^create_clock /d
