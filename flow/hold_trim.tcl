# ----------------------------------------------------------------------------
# hold_trim.tcl : surplus hold buffers taken off paths that miss setup
# ----------------------------------------------------------------------------

# Hold buffers are added on global routes, in one session with every corner,
# where the port budgets' reference register is not the one that sign-off
# picks one corner at a time. On the routed top some key input paths then
# carry 80 to 140 ps more hold delay than FF needs and miss setup at SS.
# Each corner is measured alone on the routed database, as sign-off does,
# and the edit takes off only what keeps hold met at both corners.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

proc extract {} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
}

# The delay of each hold buffer on one reported path, and the path's slack.
proc read_path {text} {
  set buffers {}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/Y\s+\((\S+)\)} $line -> delay pin master]} {
      if {[regexp {^hold\d+$} $pin] && [string match BUF* $master]} {
        lappend buffers $pin $delay
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  list $slack $buffers
}

set step $::env(TRIM_STEP)
set measure_file $build_dir/reports/5_5_trim_$corner.txt

# ---------------------------------------------------------------- measure
if {$step eq "measure"} {
  extract
  set endpoints {}
  if {[info exists ::env(TRIM_ENDPOINTS)]} {
    set handle [open $::env(TRIM_ENDPOINTS)]
    foreach line [split [read $handle] \n] {
      if {[llength $line] >= 2 && [lindex $line 0] eq "setup"} {
        lappend endpoints [lindex $line 1]
      }
    }
    close $handle
  } else {
    with_output_to_variable text {report_checks -path_delay max -slack_max $TRIM_SETUP_TARGET \
      -group_path_count 10000 -endpoint_path_count 1 -format end}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin]} {
        lappend endpoints $pin
      }
    }
  }
  set handle [open $measure_file w]
  foreach endpoint $endpoints {
    foreach {kind delay_kind} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay_kind -to [get_pins $endpoint] -digits 4}
      lassign [read_path $text] slack buffers
      if {$slack eq ""} {
        error "no $kind path read to $endpoint"
      }
      puts $handle [list $kind $endpoint $slack $buffers]
    }
  }
  close $handle
  puts "hold trim: [llength $endpoints] endpoints measured at $corner"
  exit
}

# ---------------------------------------------------------------- choose
proc read_measure {path} {
  set found [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line kind endpoint slack buffers
    dict set found $kind $endpoint [list $slack $buffers]
  }
  close $handle
  return $found
}

set slow [read_measure $build_dir/reports/5_5_trim_SS.txt]
set fast [read_measure $build_dir/reports/5_5_trim_FF.txt]
set report [open $build_dir/reports/5_5_trim.rpt w]
puts $report [format "%-36s %8s %8s %8s %5s %8s" endpoint setup_SS hold_SS hold_FF taken gain_SS]
set taken {}
dict for {endpoint entry} [dict get $slow setup] {
  lassign $entry setup_slack path_buffers
  set need [expr {$TRIM_SETUP_TARGET - $setup_slack}]
  lassign [dict get $slow hold $endpoint] hold_slow slow_buffers
  lassign [dict get $fast hold $endpoint] hold_fast fast_buffers
  set room_slow [expr {$hold_slow - $TRIM_HOLD_MARGIN}]
  set room_fast [expr {$hold_fast - $TRIM_HOLD_MARGIN}]

  # The slowest buffers at SS go first, while both corners keep their margin.
  set gain 0.0
  set count 0
  foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $path_buffers] {
    if {$gain >= $need || $name in $taken} {
      continue
    }
    if {![dict exists $slow_buffers $name] || ![dict exists $fast_buffers $name]} {
      continue
    }
    set cost_slow [dict get $slow_buffers $name]
    set cost_fast [dict get $fast_buffers $name]
    if {$cost_slow > $room_slow || $cost_fast > $room_fast} {
      continue
    }
    set room_slow [expr {$room_slow - $cost_slow}]
    set room_fast [expr {$room_fast - $cost_fast}]
    set gain [expr {$gain + $delay}]
    lappend taken $name
    incr count
  }
  puts $report [format "%-36s %8.1f %8.1f %8.1f %5d %8.1f" $endpoint $setup_slack $hold_slow $hold_fast $count $gain]
}
close $report
puts "hold trim: [llength $taken] buffers to take off"

# ---------------------------------------------------------------- edit
remove_fillers
global_route -start_incremental
set touched {}
foreach name $taken {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[llength [$output getBTerms]]} {
    error "$name drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend touched [$input getName]
}
# A net that a later edit merged into its driver's is gone, and that net
# is on the list too.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
detailed_route -output_drc $build_dir/reports/5_5_trim_drc.rpt -droute_end_iter $ROUTE_END_ITERATION
set handle [open $build_dir/reports/5_5_trim_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $markers"
if {$markers > 0} {
  error "the route after the hold trim left $markers violations"
}

# ---------------------------------------------------------------- fill and save
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose
write_def $build_dir/5_trim.def
save_stage 5_trim
