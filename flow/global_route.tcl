# ----------------------------------------------------------------------------
# global_route.tcl : global route of a trial floorplan, for judging it
# ----------------------------------------------------------------------------

set ::repair_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

# ---------------------------------------------------------------- global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
stage_reports 5_1_global $corners

# ---------------------------------------------------------------- repair on global routes
# The same repair as the route stage, so that a trial is judged where the
# detailed router would start.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold
source [file join $flow_dir port_buffers.tcl]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
stage_reports 5_2_repaired $corners

write_def $build_dir/5_1_global.def
save_stage 5_1_global
