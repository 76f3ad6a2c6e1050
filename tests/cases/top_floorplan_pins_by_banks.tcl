# ----------------------------------------------------------------------------
# top_floorplan_pins_by_banks.tcl : bad input, banks kept 10 um clear
# ----------------------------------------------------------------------------

# A keep-out of 10 um around each bank reaches the top of the west pins.
# expect: pins
set MACRO_HALO_UM        10.0
