# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and timing
# ----------------------------------------------------------------------------

set ::repair_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

# ---------------------------------------------------------------- hand-off files
# These are written ahead of extraction, which drops the router's patches.
write_def $build_dir/6_final.def
write_verilog -remove_cells $FILL_CELLS $build_dir/6_final.v
write_sdc -map_hpins $build_dir/6_final.sdc
save_stage 6_final

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so the SPEF of every corner holds
# the same values. Each corner still gets its own file for the hand-off.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
foreach spef_corner $SPEF_CORNERS {
  write_spef $build_dir/6_final_$spef_corner.spef
}
foreach scene $corners {
  read_spef -corner $scene $build_dir/6_final_$scene.spef
}

# ---------------------------------------------------------------- reports
stage_reports 6_final $corners
write_report $build_dir/reports/6_final_wires.rpt {
  report_wire_length -summary
}
