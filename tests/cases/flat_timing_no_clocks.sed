# ----------------------------------------------------------------------------
# flat_timing_no_clocks.sed : bad input, constraints without clocks
# ----------------------------------------------------------------------------
# input: FLAT_SDC_func
# make: flat-timing FLAT_MODES=func FLAT_CORNERS=SS
# expect: FLAT FAIL func SS: unparsed

/^create_clock /d
