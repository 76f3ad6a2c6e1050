# ----------------------------------------------------------------------------
# check_targets_square_die.sed : bad input, the die taller than it is wide
# ----------------------------------------------------------------------------
# input: OWN_DEF_uft_top
# make: check-targets
# expect: FAIL aspect/uft_top

/^DIEAREA /s/( \([0-9]*\) [0-9]* ) ;/( \1 999999 ) ;/
