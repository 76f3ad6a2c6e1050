# ----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route and fill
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
set congestion [expr {$ROUTE_OVERFLOW ? "-allow_congestion" : ""}]
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
stage_reports 5_1_global $corners

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold
source [file join $flow_dir port_buffers.tcl]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion.rpt {*}$congestion
estimate_parasitics -global_routing
stage_reports 5_2_repaired $corners

# ---------------------------------------------------------------- antennas
# The kit's technology LEF has no antenna rules and the kit has no diode,
# so a finding stops the run rather than going unrepaired.
set antenna_nets [check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]
puts "antenna violations after global route: $antenna_nets"
if {$antenna_nets > 0} {
  error "antenna violations and no diode cell to repair them"
}

# ---------------------------------------------------------------- detailed route
# The iteration limit ends a route that does not converge. A route that
# ends with markers gets one more call, which goes on from its wires,
# because extraction refuses a layout with a short.
proc route_markers {report} {
  detailed_route -output_drc $report -droute_end_iter $::ROUTE_END_ITERATION
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "router violations: $markers"
  return $markers
}

if {[route_markers $build_dir/reports/5_3_route_drc.rpt] > 0} {
  route_markers $build_dir/reports/5_4_route_drc.rpt
}

# ---------------------------------------------------------------- fill
# Fill comes after routing and has no metal but the rails, so no decap
# cell is used: their M1 could meet wires that the router laid.
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------- save
write_def $build_dir/5_route.def
save_stage 5_route
