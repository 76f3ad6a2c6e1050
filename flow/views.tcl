# ----------------------------------------------------------------------------
# views.tcl : partition LEF and timing view of one corner
# ----------------------------------------------------------------------------

# Drivers stay out of the views, because the timing model would count the
# clock port's driving cell into every arc. One corner is loaded in each
# session, or the fast view takes the slow clock-to-output.
set ::no_port_drivers 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

read_spef $build_dir/6_final_$corner.spef

# The edge rails of the grid reach 9 nm past the outline and the blocked
# layers followed them 23 nm past it, which shut every M3 pin of the
# groups off from the top's router. The blockages stop at the outline.
proc clamp_obstructions {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
  set lines {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> lead x0 y0 x1 y1 tail]} {
      set line [format "%s%g %g %g %g%s" $lead [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
    }
    lappend lines $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

if {$corner eq [lindex $REPAIR_CORNERS 0]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$DESIGN_NAME.lef
  clamp_obstructions $build_dir/$DESIGN_NAME.lef
}
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $build_dir/${DESIGN_NAME}_$corner.lib
