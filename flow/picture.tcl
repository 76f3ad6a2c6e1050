# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF for review
# ----------------------------------------------------------------------------

source $::env(SETTINGS)

# ---------------------------------------------------------------- libraries
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat $MACRO_LEFS [expr {[info exists BLOCK_LEFS] ? $BLOCK_LEFS : {}}]] {
  read_lef $lef
}

# ---------------------------------------------------------------- picture
read_def $::env(DEF_FILE)
set options {}
foreach control $::env(HIDDEN) {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_WIDTH)]} {
  set PICTURE_WIDTH $::env(PICTURE_WIDTH)
}
save_image -width $PICTURE_WIDTH {*}$options $::env(IMAGE_FILE)
