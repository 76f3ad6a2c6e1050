# ----------------------------------------------------------------------------
# hold_fix.tcl : last hold repair on the routed and extracted level
# ----------------------------------------------------------------------------

# Hold is repaired on global routes, where the paths read up to 15 ps
# better than once the wires are laid and extracted, so a few ends of the
# routed top came out under the 5 ps that the targets ask, and one under 0.
# This stage extracts the routed database, reads the parasitics into every
# corner, and repairs hold to HOLD_FIX_MARGIN with setup guarded by
# HOLD_FIX_SETUP_MARGIN. Only new cells and the cells that the repair sizes
# are placed again; every other cell is locked. The nets whose pins changed
# lose their wires and are routed again.

set ::repair_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

proc extracted {} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  set path $::build_dir/5_6_hold.spef
  write_spef $path
  foreach scene $::corners {
    read_spef -corner $scene $path
  }
}

# Worst hold slack of each corner over every path group, for the log and
# the report.
proc hold_table {title} {
  set line [format "%-10s" $title]
  foreach scene $::corners {
    with_output_to_variable text {report_checks -path_delay min -scenes $scene -digits 3 -format end -group_path_count 1}
    set slack ""
    foreach row [split $text \n] {
      if {[regexp {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $row -> value]} {
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack eq ""} {
      error "no hold path read at $scene"
    }
    append line [format " %s %8.1f" $scene $slack]
  }
  return $line
}

extracted
set report [open $build_dir/reports/5_6_hold.rpt w]
puts $report "hold fix: worst hold slack per corner, ps, each corner with the extracted routes"
puts $report [hold_table before]

# ---------------------------------------------------------------- repair
remove_fillers
global_route -start_incremental

set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

set delay_cells {}
foreach name $HOLD_CELLS {
  lappend delay_cells {*}[get_lib_cells */$name]
}
unset_dont_use $delay_cells
if {$HOLD_FIX_METHOD eq "repair"} {
  repair_timing -hold -hold_margin $HOLD_FIX_MARGIN -setup_margin $HOLD_FIX_SETUP_MARGIN
} else {
  # One delay cell before each end pin that is still short, in rounds. The
  # group's repair_timing put 1,093 cells over the whole block for 4 short
  # ends (R26), so the group takes this way.
  set cell [lindex $delay_cells 0]
  for {set round 1} {$round <= $HOLD_FIX_ROUNDS} {incr round} {
    set short {}
    foreach scene $corners {
      with_output_to_variable text {report_checks -path_delay min -scenes $scene -format end \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $HOLD_FIX_MARGIN}
      foreach row [split $text \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $row -> name]} {
          lappend short $name
        }
      }
    }
    set short [lsort -unique $short]
    puts "hold fix: round $round, [llength $short] ends under $HOLD_FIX_MARGIN ps"
    if {$short eq {}} {
      break
    }
    foreach name $short {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "hold fix: $name is a port, left"
        continue
      }
      if {[get_property $pin slack_max] < $HOLD_FIX_SETUP_MARGIN + $HOLD_FIX_CELL_SETUP} {
        puts "hold fix: $name left, setup [get_property $pin slack_max]"
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_fix -net_name hold_fix_net
    }
  }
}
set_dont_use $delay_cells

# New cells and resized cells, and the nets on their pins.
set added {}
set resized {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kept $name]} {
    lappend added $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $kept $name] 1]} {
    lappend resized $name
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}
puts "hold fix: [llength $added] cells added, [llength $resized] resized"
puts $report "cells added [llength $added], resized [llength $resized]"
connect_supplies
detailed_placement
check_placement -verbose
dict for {name entry} $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 0]
  }
}

# ---------------------------------------------------------------- route
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
detailed_route -output_drc $build_dir/reports/5_6_hold_drc.rpt -droute_end_iter $ROUTE_END_ITERATION
set handle [open $build_dir/reports/5_6_hold_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $markers"
if {$markers > 0} {
  error "the route after the hold fix left $markers violations"
}

# ---------------------------------------------------------------- check
extracted
set after [hold_table after]
puts $report $after
close $report
puts "hold fix: $after"

# ---------------------------------------------------------------- fill and save
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
write_def $build_dir/5_hold.def
save_stage 5_hold
