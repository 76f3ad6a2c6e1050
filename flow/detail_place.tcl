# ----------------------------------------------------------------------------
# detail_place.tcl : spare cells, legal placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc write_report {file script} {
  uplevel 1 [list with_output_to_variable ::report_text $script]
  set handle [open $file w]
  puts -nonewline $handle $::report_text
  close $handle
  puts -nonewline $::report_text
}

# ---------------------------------------------------------------- spare cells
if {[llength $SPARE_CELLS]} {
  source [file join $flow_dir spares.tcl]
}

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- placed timing
estimate_parasitics -placement
write_report $build_dir/reports/3_place_timing.rpt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -digits 3
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
if {[llength $SPARE_CELLS]} {
  write_report $build_dir/reports/3_place_select.rpt {
    report_checks -path_delay max -group_path_count 3 -digits 3 \
      -to [get_pins -of_objects [get_cells ${SPARE_NEAR}*] -filter "direction == input"]
  }
}
write_report $build_dir/reports/3_place_area.rpt {
  report_design_area
}

write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
save_stage 3_place

# ---------------------------------------------------------------- congestion
# Global routes are drawn for the report only and never saved.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_place_congestion.rpt
