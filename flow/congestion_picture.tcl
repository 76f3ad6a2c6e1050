# ----------------------------------------------------------------------------
# congestion_picture.tcl : routing congestion heat map of a placed DEF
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

# ---------------------------------------------------------------- global route
# The picture's own global route, with the layers and adjustments of the
# route stage. Its overflow can differ a little from the flow's.
read_def $::env(DEF_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

# ---------------------------------------------------------------- picture
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
gui::set_heatmap Routing rebuild
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE_FILE)
