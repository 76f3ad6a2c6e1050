# ----------------------------------------------------------------------------
# floorplan_swapped_banks.tcl : bad input, bank orientations swapped
# ----------------------------------------------------------------------------

# expect: macros
set MACRO_EVEN_ORIENT    R0
set MACRO_ODD_ORIENT     MY
