# ----------------------------------------------------------------------------
# flat_timing_fast_clock.sed : bad input, core clock at 1.6 GHz
# ----------------------------------------------------------------------------
# input: FLAT_SDC_func
# make: flat-timing FLAT_MODES=func FLAT_CORNERS=SS
# expect: FLAT FAIL func   SS  setup

s/-name clk  -period 909 /-name clk  -period 625 /
