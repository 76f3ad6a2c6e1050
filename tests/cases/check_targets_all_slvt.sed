# ----------------------------------------------------------------------------
# check_targets_all_slvt.sed : bad input, every group cell on SLVT
# ----------------------------------------------------------------------------
# input: OWN_NETLIST_uft_group
# make: check-targets
# expect: FAIL slvt/uft_group

s/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g
