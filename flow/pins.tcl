# ----------------------------------------------------------------------------
# pins.tcl : boundary pins in data-flow order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- pins
source $build_dir/pins_plan.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage 2_2_pins
