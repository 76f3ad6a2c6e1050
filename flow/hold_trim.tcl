# ----------------------------------------------------------------------------
# hold_trim.tcl : surplus hold and clock branch delay off the routed top
# ----------------------------------------------------------------------------

# Hold buffers are added on global routes, in one session with every corner,
# where the port budgets' reference register is not the one that sign-off
# picks one corner at a time. On the routed top some key input paths then
# carry 80 to 140 ps more hold delay than FF needs and miss setup at SS.
# Each corner is measured alone on the routed database, as sign-off does,
# and the edit takes off only what keeps hold met at both corners.
#
# The SRAM clock branches are fitted before routing, where the estimates
# read the tree's long wires about 90 ps slower at SS than the extraction
# of the routed wires, and the branches' delay cells about as they are. So
# the branches come late, and their surplus delay cells come off here too.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Each SRAM with a clock branch: the mean arrival of its own registers, its
# clock pin's arrival, and the delay of each of the branch's delay cells.
proc measure_branches {handle} {
  if {![info exists ::SRAM_TAP_LEAVES] || $::SRAM_TAP_LEAVES ne "own"} {
    return
  }
  uplevel #0 [list source [file join $::flow_dir sram_clock.tcl]]
  set delay_masters [lmap {master most} $::SRAM_DELAY_CELLS {set master}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::SRAM_MASTERS} {
      continue
    }
    set iterm [$inst findITerm $::SRAM_CLOCK_PIN]
    set buffer [[$iterm getNet] getFirstDriverInst]
    if {$buffer eq "NULL" || ![regexp {^sram_clock_buffer_(\d+)$} [$buffer getName] -> index]} {
      error "[$inst getName]/$::SRAM_CLOCK_PIN is not driven by its own buffer"
    }
    set pins [own_registers $inst]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [arrival $pin]}]
    }
    set cells {}
    foreach name [sram_chain $index] {
      set cell [$::block findInst $name]
      if {[[$cell getMaster] getName] in $delay_masters} {
        set delay [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
        lappend cells $name $delay
      }
    }
    puts $handle [list branch [$inst getName] [expr {$sum / [llength $pins]}] \
      [arrival [sta::db_to_sta_pin $iterm]] $cells]
  }
}

# Timing reads the extracted parasitics only from a SPEF file.
proc extract {} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  set path $::build_dir/5_5_trim_$::corner.spef
  write_spef $path
  read_spef $path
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
  measure_branches $handle
  close $handle
  puts "hold trim: [llength $endpoints] endpoints measured at $corner"
  exit
}

# ---------------------------------------------------------------- choose
proc read_measure {path} {
  set found [dict create setup {} hold {} branch {}]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "branch"} {
      lassign $line kind sram mean clock cells
      dict set found branch $sram [list $mean $clock $cells]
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
puts "hold trim: [llength $taken] buffers to take off"

# Each branch loses the set of delay cells that brings its lead nearest
# SRAM_CLOCK_LEAD at the worse of SS and FF, if that is nearer than now.
puts $report ""
puts $report [format "%-40s %8s %8s %8s %8s %5s" sram lead_SS lead_FF after_SS after_FF taken]
# Delay cells of one master delay alike, so the choice is a count of each.
proc count_choices {sizes} {
  if {![llength $sizes]} {
    return [list {}]
  }
  set result {}
  foreach rest [count_choices [lrange $sizes 1 end]] {
    for {set count 0} {$count <= [lindex $sizes 0]} {incr count} {
      lappend result [concat $count $rest]
    }
  }
  return $result
}
dict for {sram entry} [dict get $slow branch] {
  lassign $entry mean_slow clock_slow cells_slow
  lassign [dict get $fast branch $sram] mean_fast clock_fast cells_fast
  set lead_slow [expr {$mean_slow - $clock_slow}]
  set lead_fast [expr {$mean_fast - $clock_fast}]
  set kinds [dict create]
  foreach name [dict keys $cells_slow] {
    dict lappend kinds [[[$block findInst $name] getMaster] getName] $name
  }
  set sizes [lmap {master names} $kinds {llength $names}]
  set best {}
  set best_miss [expr {max(abs($lead_slow - $SRAM_CLOCK_LEAD), abs($lead_fast - $SRAM_CLOCK_LEAD))}]
  set best_leads [list $lead_slow $lead_fast]
  foreach counts [count_choices $sizes] {
    set subset {}
    foreach count $counts {master names} $kinds {
      lappend subset {*}[lrange $names 0 [expr {$count - 1}]]
    }
    set after_slow $lead_slow
    set after_fast $lead_fast
    foreach name $subset {
      set after_slow [expr {$after_slow + [dict get $cells_slow $name]}]
      set after_fast [expr {$after_fast + [dict get $cells_fast $name]}]
    }
    set miss [expr {max(abs($after_slow - $SRAM_CLOCK_LEAD), abs($after_fast - $SRAM_CLOCK_LEAD))}]
    if {$miss < $best_miss - 0.5} {
      set best_miss $miss
      set best $subset
      set best_leads [list $after_slow $after_fast]
    }
  }
  lappend taken {*}$best
  puts $report [format "%-40s %8.1f %8.1f %8.1f %8.1f %5d" $sram $lead_slow $lead_fast {*}$best_leads [llength $best]]
}
close $report
puts "hold trim: [llength $taken] buffers and delay cells to take off"

# ---------------------------------------------------------------- edit
remove_fillers
global_route -start_incremental
set touched {}
foreach name $taken {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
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
