# ----------------------------------------------------------------------------
# check_targets_wide_channel.sed : bad input, first group moved to the west edge
# ----------------------------------------------------------------------------
# input: OWN_DEF_uft_top
# make: check-targets
# expect: FAIL channels/uft_top

/^ *- u_group0 uft_group /s/( [0-9]* /( 0 /
