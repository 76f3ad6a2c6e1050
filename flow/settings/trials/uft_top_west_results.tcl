# ----------------------------------------------------------------------------
# uft_top_west_results.tcl : trial, result table in the west column
# ----------------------------------------------------------------------------

# The top's settings, with the floorplan of the trial in place of its own.
# R14 ran it on release 1.0's top settings; on release 1.1's it also takes
# their clock branches, pin centres and broadcast region.
source flow/settings/uft_top.tcl

# The trials ran before the groups' edge metal became obstructions (R13).
unset BLOCK_EDGES

set WEST_COLUMN_UM       50.0
set SOUTH_STRIP_UM       50.0
set RESULT_PLACE         west
set RESULT_COLUMN_ORIENT R0
set RESULT_CHANNEL_UM    8.0
set RESULT_GAP_UM        2.0
set RESULT_LIFT_UM       2.0
