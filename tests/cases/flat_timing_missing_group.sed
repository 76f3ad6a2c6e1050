# ----------------------------------------------------------------------------
# flat_timing_missing_group.sed : bad input, group netlist under another name
# ----------------------------------------------------------------------------
# input: OWN_NETLIST_uft_group
# make: flat-timing FLAT_MODES=func FLAT_CORNERS=SS
# expect: no timing model for uft_group

s/^module uft_group\b/module uft_group_renamed/
