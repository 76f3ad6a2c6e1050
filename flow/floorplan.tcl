# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, tracks and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $build_dir/floorplan_plan.tcl

# ---------------------------------------------------------------- outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
# No routing blockage is added: the SRAMs obstruct M1 to M4 only, so the
# spine and the channels join over them on M5 and M6.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists slot_pattern($master)]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $slot_pattern($master) $name -> index side]} {
    error "macro $name does not match $slot_pattern($master)"
  }
  set key "$master,$index,$side"
  if {![info exists slot($key)] || [info exists taken($key)]} {
    error "macro $name has no free slot $key"
  }
  set taken($key) $name
  lassign $slot($key) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # the halo is the keep-out that tapcell cuts the rows around
  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  incr placed
}
if {$placed != [array size slot]} {
  error "placed $placed macros for [array size slot] slots"
}

# ---------------------------------------------------------------- taps
tapcell -distance $TAP_DISTANCE_UM \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $TAP_ROW_MIN_UM

save_stage 2_1_floorplan
