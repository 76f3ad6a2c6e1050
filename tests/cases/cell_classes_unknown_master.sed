# ----------------------------------------------------------------------------
# cell_classes_unknown_master.sed : bad input, one cell of no library
# ----------------------------------------------------------------------------
# input: OWN_DEF_uft_group
# make: cell-classes CELL_CLASS_LEVELS=uft_group
# expect: no rule fits and the master is no combinational library cell

# The first cell that synthesis numbered takes a master that no LEF or
# Liberty file holds.
0,/^\( *- _[0-9]*_ \)[A-Za-z0-9]*_ASAP7_75t_[RLS]* /s//\1NAND2x9_ASAP7_75t_R /
