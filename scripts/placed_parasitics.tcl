# ----------------------------------------------------------------------------
# placed_parasitics.tcl : wire estimates of a placed level as SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
