# ----------------------------------------------------------------------------
# hold_trim.tcl : surplus hold and clock branch delay off a routed level
# ----------------------------------------------------------------------------

# Hold buffers are added on global routes, in one session with every corner,
# where the port budgets' reference register is not the one that sign-off
# picks one corner at a time, and where many paths read 10 to 30 ps slower
# than extracted. Each corner is measured alone on the routed database, as
# sign-off does, and the edit takes off only what keeps hold met at every
# measured corner. On the top only paths that miss setup lose cells; a
# level with TRIM_HOLD_ALL loses them at every endpoint behind a hold cell.
# A second round takes what the first round's moves of clock pins left.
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
# The registers that an input port drives or that drive an output port, with
# the mean arrival of each clock's port registers. Sign-off bounds their
# spread, and the tree's leaves by the column come late. Each register
# beyond PORT_SKEW_TARGET gets as candidates the clock nets of registers
# within PORT_SKEW_REACH_UM that are driven by a buffer, with their arrival.
proc clock_of {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return ""
}

# The clock gate, or the clock port, above a clock net: a register may only
# move to a net behind the same gate, or it would take another enable.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc measure_ports {handle candidates_file} {
  if {![info exists ::PORT_SKEW_TARGET]} {
    return
  }
  set registers [dict create]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input" && [get_full_name $port] ni $::PORT_SKEW_SKIP} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } elseif {$direction eq "output"} {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    } else {
      continue
    }
    foreach cell $cells {
      set inst [$::block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set registers [$inst getName] $iterm
      }
    }
  }
  set times [dict create]
  dict for {name iterm} $registers {
    set found [clock_of [sta::db_to_sta_pin $iterm]]
    if {$found ne ""} {
      lassign $found clock time
      dict lappend times $clock $name $time
    }
  }
  dict for {clock entries} $times {
    set sum 0.0
    foreach {name time} $entries {
      set sum [expr {$sum + $time}]
    }
    set mean [expr {$sum / ([llength $entries] / 2)}]
    foreach {name time} $entries {
      puts $handle [list port $clock $name $time $mean]
    }
  }

  # Candidate nets, read from the slow corner's file at the fast corner.
  set chosen {}
  if {$candidates_file ne ""} {
    set file [open $candidates_file]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq "candidate"} {
        lassign [lindex $line 3] net sink
        dict set chosen [lindex $line 2] $net $sink
      }
    }
    close $file
  } else {
    set reach [expr {round($::PORT_SKEW_REACH_UM * $::dbu)}]
    dict for {clock entries} $times {
      set sum 0.0
      foreach {name time} $entries {
        set sum [expr {$sum + $time}]
      }
      set mean [expr {$sum / ([llength $entries] / 2)}]
      foreach {name time} $entries {
        if {abs($time - $mean) <= $::PORT_SKEW_TARGET} {
          continue
        }
        set own [[[dict get $registers $name] getNet] getName]
        lassign [[$::block findInst $name] getLocation] x y
        foreach inst [$::block getInsts] {
          lassign [$inst getLocation] ox oy
          if {abs($ox - $x) + abs($oy - $y) > $reach || [[$inst getMaster] getType] ne "CORE"} {
            continue
          }
          set other [$inst findITerm CLK]
          if {$other eq "NULL" || [$other getNet] eq "NULL"} {
            continue
          }
          # The leaf's own feed, one buffer up, is the candidate: it comes
          # a buffer's delay earlier and its driver stands near the leaf.
          set driver [[$other getNet] getFirstDriverInst]
          if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
          }
          set feed [[$driver findITerm A] getNet]
          if {$feed eq "NULL" || [$feed getName] eq $own} {
            continue
          }
          if {[clock_source $feed] ne [clock_source [$::block findNet $own]]} {
            continue
          }
          if {![dict exists $chosen $name [$feed getName]]} {
            dict set chosen $name [$feed getName] [$driver getName]
          }
        }
      }
    }
  }
  dict for {name nets} $chosen {
    dict for {net sink} $nets {
      set found [clock_of [sta::db_to_sta_pin [[$::block findInst $sink] findITerm A]]]
      lassign [[$::block findInst $name] getLocation] x y
      lassign [[$::block findInst $sink] getLocation] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($::dbu)}]
      if {$found ne ""} {
        puts $handle [list candidate [lindex $found 0] $name [list $net $sink] [lindex $found 1] $distance]
      }
    }
  }
}

proc extract {} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  set path $::build_dir/5_5_trim${::round}_$::corner.spef
  write_spef $path
  read_spef $path
}

# The delay of each hold buffer on one reported path, and the path's slack.
proc read_path {text} {
  set buffers {}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/Y\s+\((\S+)\)} $line -> delay pin master]} {
      if {[regexp {^hold\d+$} $pin] && [regexp {^(BUF|HB)} $master]} {
        lappend buffers $pin $delay
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  list $slack $buffers
}

set step $::env(TRIM_STEP)
set round $::env(TRIM_ROUND)
set measure_file $build_dir/reports/5_5_trim${round}_$corner.txt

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
  } elseif {[info exists TRIM_HOLD_ALL] && $TRIM_HOLD_ALL} {
    # Every endpoint behind a hold cell
    set found [dict create]
    foreach cell [get_cells hold*] {
      if {![regexp {^hold\d+$} [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] >= 0} {
          dict set found $name 1
        }
      }
    }
    set endpoints [lsort [dict keys $found]]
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
    # Output ports are endpoints too.
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} {
      set target [get_ports $endpoint]
    }
    foreach {kind delay_kind} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay_kind -to $target -digits 4}
      lassign [read_path $text] slack buffers
      if {$slack eq ""} {
        error "no $kind path read to $endpoint"
      }
      puts $handle [list $kind $endpoint $slack $buffers]
    }
  }
  measure_branches $handle
  measure_ports $handle [expr {[info exists ::env(TRIM_ENDPOINTS)] ? $::env(TRIM_ENDPOINTS) : ""}]
  close $handle
  puts "hold trim: [llength $endpoints] endpoints measured at $corner"
  exit
}

# ---------------------------------------------------------------- choose
proc read_measure {path} {
  set found [dict create setup {} hold {} branch {} port {} candidate {}]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "port"} {
      lassign $line kind clock name time mean
      dict set found port $name [list $clock $time $mean]
      continue
    }
    if {[lindex $line 0] eq "candidate"} {
      lassign $line kind clock name place time distance
      dict set found candidate $name [lindex $place 0] [list $time $distance]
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

# Every measured corner keeps its hold margin. Port moves and branches are
# judged at the first and the last, the slow and the fast corner.
set trim_corners [expr {[info exists ::env(TRIM_CORNERS)] ? $::env(TRIM_CORNERS) : {SS FF}}]
set measures [dict create]
foreach trim_corner $trim_corners {
  dict set measures $trim_corner [read_measure $build_dir/reports/5_5_trim${round}_$trim_corner.txt]
}
set slow [dict get $measures [lindex $trim_corners 0]]
set fast [dict get $measures [lindex $trim_corners end]]
set report [open $build_dir/reports/5_5_trim$round.rpt w]
# Each port register beyond PORT_SKEW_TARGET moves to the candidate net
# whose arrival stands nearest its clock's mean at the worse corner, if that
# is nearer than its own.
puts $report ""
puts $report [format "%-40s %8s %8s %8s %8s  %s" register off_SS off_FF after_SS after_FF net]
set moves {}
set shifts [dict create]
dict for {name entry} [dict get $slow port] {
  lassign $entry clock time_slow mean_slow
  lassign [dict get $fast port $name] clock_fast time_fast mean_fast
  set off_slow [expr {$time_slow - $mean_slow}]
  set off_fast [expr {$time_fast - $mean_fast}]
  set worst [expr {max(abs($off_slow), abs($off_fast))}]
  if {$worst <= $PORT_SKEW_TARGET} {
    continue
  }
  set pick ""
  set pick_offs [list $off_slow $off_fast]
  if {[dict exists $slow candidate $name]} {
    # The nearest net within half the target wins, else the nearest to the
    # mean, because the new wire's own delay is not in the guess.
    set pick_distance Inf
    dict for {net entry} [dict get $slow candidate $name] {
      lassign $entry time distance
      if {![dict exists $fast candidate $name $net] || [llength [lsearch -all -exact $moves $net]] >= $PORT_SKEW_NET_MOST} {
        continue
      }
      set new_slow [expr {$time - $mean_slow}]
      set new_fast [expr {[lindex [dict get $fast candidate $name $net] 0] - $mean_fast}]
      set miss [expr {max(abs($new_slow), abs($new_fast))}]
      set good [expr {$miss <= $PORT_SKEW_TARGET / 2.0}]
      set pick_good [expr {$pick ne "" && max(abs([lindex $pick_offs 0]), abs([lindex $pick_offs 1])) <= $PORT_SKEW_TARGET / 2.0}]
      if {($good && (!$pick_good || $distance < $pick_distance)) || (!$good && !$pick_good && $miss < $worst - 1.0)} {
        if {!$good} {
          set worst $miss
        }
        set pick $net
        set pick_offs [list $new_slow $new_fast]
        set pick_distance $distance
      }
    }
  }
  if {$pick ne ""} {
    lappend moves $name $pick
    dict set shifts $name [list [expr {[lindex $pick_offs 0] - $off_slow}] [expr {[lindex $pick_offs 1] - $off_fast}]]
  }
  puts $report [format "%-40s %8.1f %8.1f %8.1f %8.1f  %s" $name $off_slow $off_fast {*}$pick_offs $pick]
}

puts $report [format "%-36s %8s %8s %8s %5s %8s" endpoint setup_SS hold_SS hold_FF taken gain_SS]
set taken {}
dict for {endpoint entry} [dict get $slow setup] {
  lassign $entry setup_slack path_buffers
  set holds [dict create]
  set costs [dict create]
  foreach trim_corner $trim_corners {
    lassign [dict get $measures $trim_corner hold $endpoint] hold buffers
    dict set holds $trim_corner $hold
    dict set costs $trim_corner $buffers
  }

  # A capture register that moves to an earlier clock net loses setup and
  # gains hold by as much.
  set register [regsub {/[^/]+$} $endpoint {}]
  if {[dict exists $shifts $register]} {
    lassign [dict get $shifts $register] shift_slow shift_fast
    set setup_slack [expr {$setup_slack + $shift_slow}]
    dict set holds [lindex $trim_corners 0] [expr {[dict get $holds [lindex $trim_corners 0]] - $shift_slow}]
    dict set holds [lindex $trim_corners end] [expr {[dict get $holds [lindex $trim_corners end]] - $shift_fast}]
  }
  if {[info exists TRIM_HOLD_ALL] && $TRIM_HOLD_ALL} {
    set need Inf
  } else {
    set need [expr {$TRIM_SETUP_TARGET - $setup_slack}]
  }
  set rooms [dict map {trim_corner hold} $holds {expr {$hold - $TRIM_HOLD_MARGIN}}]

  # The slowest buffers at SS go first, while every corner keeps its margin.
  set gain 0.0
  set count 0
  foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $path_buffers] {
    if {$gain >= $need || $name in $taken} {
      continue
    }
    # A cell that drives a port stays, as that net keeps the port's name.
    if {[llength [[[[$block findInst $name] findITerm Y] getNet] getBTerms]]} {
      continue
    }
    set fits 1
    foreach trim_corner $trim_corners {
      if {![dict exists $costs $trim_corner $name] ||
          [dict get $costs $trim_corner $name] > [dict get $rooms $trim_corner]} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    foreach trim_corner $trim_corners {
      dict set rooms $trim_corner [expr {[dict get $rooms $trim_corner] - [dict get $costs $trim_corner $name]}]
    }
    set gain [expr {$gain + $delay}]
    lappend taken $name
    incr count
  }
  puts $report [format "%-36s %8.1f %8.1f %8.1f %5d %8.1f" $endpoint $setup_slack \
    [dict get $holds [lindex $trim_corners 0]] [dict get $holds [lindex $trim_corners end]] $count $gain]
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
puts "hold trim: [llength $taken] buffers and delay cells to take off"

close $report
puts "hold trim: [expr {[llength $moves] / 2}] port registers to move to another clock net"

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
foreach {name net_name} $moves {
  set iterm [[$block findInst $name] findITerm CLK]
  lappend touched [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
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
detailed_route -output_drc $build_dir/reports/5_5_trim${round}_drc.rpt -droute_end_iter $ROUTE_END_ITERATION
set handle [open $build_dir/reports/5_5_trim${round}_drc.rpt]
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
write_def $build_dir/$::env(TRIM_OUTPUT).def
save_stage $::env(TRIM_OUTPUT)
