# ----------------------------------------------------------------------------
# uft_top_turned_wide_west.tcl : trial, turned banks and a wider west column
# ----------------------------------------------------------------------------

# The top's settings, with the floorplan of the trial in place of its own.
# R14 ran it on release 1.0's top settings; on release 1.1's it also takes
# their clock branches, pin centres and broadcast region.
source flow/settings/uft_top.tcl

# The trials ran before the groups' edge metal became obstructions (R13).
unset BLOCK_EDGES

set WEST_COLUMN_UM       37.0
set SOUTH_STRIP_UM       44.0
set RESULT_PLACE         row
set RESULT_ROW_ORIENT    R270
set RESULT_GAP_UM        3.0
set RESULT_LIFT_UM       1.0
set GRID_MACROS          {uft_group M6 M7 {-cut_pitch {0.08 0.08}}  fakeram_256x64 M4 M6 -  fakeram_256x64 M6 M7 {-cut_pitch {0.34 0.08}}}
set GRID_MACRO_STRAPS    {fakeram_256x64 M6 0.288 5.4 1.0}
