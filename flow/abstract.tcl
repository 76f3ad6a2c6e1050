# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF and timing view of one corner
# ----------------------------------------------------------------------------

# Drivers stay out of the views, because write_timing_model would count the
# clock port's driving cell into every arc.
set ::no_port_drivers 1
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$DESIGN_NAME.lef
}
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $build_dir/${DESIGN_NAME}_$corner.lib
