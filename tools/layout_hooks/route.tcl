# ----------------------------------------------------------------------------
# route.tcl : repair options of laypnr on global routes
# ----------------------------------------------------------------------------

# laypnr buffers resets, nets into blocks and wires over hardened blocks
# against crosstalk (1,994 buffers at the top), and the sign-off has no
# crosstalk analysis and no limit that asks for them.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that already meet the margin, for coupling and
# variation that the derates of the constraints already cover. Only ends
# that miss the margin are repaired.
lappend ::hold_options -hold_missed_only
