# ----------------------------------------------------------------------------
# hold_paths.tcl : paths through the hold cells at one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
read_spef $::env(SPEF)

# ---------------------------------------------------------------- endpoints
# Every endpoint behind a hold cell, found forward through the chain.
set hold_cells {}
foreach cell [get_cells hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend hold_cells [get_full_name $cell]
  }
}
if {![llength $hold_cells]} {
  error "no hold cell in the layout"
}
set endpoints [dict create]
foreach name $hold_cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    dict set endpoints [get_full_name $pin] 1
  }
}
puts "hold cells [llength $hold_cells], endpoints behind them [dict size $endpoints]"

# ---------------------------------------------------------------- one path
# The worst hold path to an endpoint, read from the expanded report: both
# clock paths, their last common pin, the hold cells on the data path and
# the report's closing terms.
proc read_path {endpoint} {
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} {
    set target [get_ports $endpoint]
  }
  with_output_to_variable text [list report_checks -path_delay min -to $target \
    -format full_clock_expanded -digits 5]
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  set section launch
  set launch {}
  set capture {}
  set hold_delay 0.0
  set hold_count 0
  set data_start ""
  set arrival ""
  set capture_time ""
  array set terms {uncertainty 0 crpr 0 library 0 slack ""}
  foreach line [split $text \n] {
    if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+data arrival time} $line]} {
      continue
    }
    if {$section ne "capture" && [regexp {^\s+([-0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      set section capture
      continue
    }
    if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock uncertainty} $line -> delta]} {
      set terms(uncertainty) $delta
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> delta]} {
      set terms(crpr) $delta
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+library (hold|removal) time} $line -> delta]} {
      set terms(library) $delta
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> value]} {
      set terms(slack) $value
    }
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)(\s+\((\S+)\))?\s*$} $line -> delay time pin - master]} {
      continue
    }
    if {$section eq "launch"} {
      if {$data_start eq "" && [string first "$start/" $pin] == 0 && $master ne ""} {
        set data_start $time
        lappend launch [list $pin $time]
        set section data
      } elseif {$pin eq $start} {
        set data_start $time
        set section data
      } else {
        lappend launch [list $pin $time]
      }
    } elseif {$section eq "data"} {
      if {[regexp {^(hold[0-9]+)/} $pin -> cell]} {
        if {[string match */Y $pin] || [string match */Z $pin]} {
          incr hold_count
          set hold_delay [expr {$hold_delay + $delay}]
        }
      }
    } else {
      lappend capture [list $pin $time]
      set capture_time $time
    }
  }
  if {$terms(slack) eq "" || $arrival eq ""} {
    error "no hold path read to $endpoint"
  }

  # The last pin shared by both clock paths
  set common ""
  set common_launch 0.0
  set common_capture 0.0
  foreach point $launch other $capture {
    if {$point eq "" || $other eq "" || [lindex $point 0] ne [lindex $other 0]} {
      break
    }
    lassign $point common common_launch
    set common_capture [lindex $other 1]
  }
  set launch_time [expr {[llength $launch] ? [lindex $launch end 1] : 0.0}]
  if {$capture_time eq ""} {
    set capture_time 0.0
  }
  list $start $launch_time $capture_time $common $common_launch $common_capture \
    $hold_count $hold_delay [expr {$arrival - $launch_time - $hold_delay}] \
    $terms(uncertainty) $terms(crpr) $terms(library) $terms(slack)
}

# ---------------------------------------------------------------- classes
proc path_class {endpoint start} {
  if {![llength [get_pins -quiet $endpoint]]} {
    return "output ports"
  }
  set end_cell [get_cells -of_objects [get_pins $endpoint]]
  if {[get_property $end_cell is_macro]} {
    return [expr {[get_property $end_cell ref_name] in $::SRAM_MASTERS ? "bank inputs" : "partition inputs"}]
  }
  if {[llength [get_ports -quiet $start]]} {
    return "input ports"
  }
  set start_cell [lindex [split $start /] 0]
  if {[llength [get_cells -quiet $start_cell]] &&
      [get_property [get_cells $start_cell] is_macro]} {
    return [expr {[get_property [get_cells $start_cell] ref_name] in $::SRAM_MASTERS ? "bank outputs" : "partition outputs"}]
  }
  if {[string match */SI $endpoint]} {
    return "scan links"
  }
  return "register inputs"
}

set table [open $::env(REPORT) w]
puts $table [join {class endpoint startpoint launch capture common common_launch common_capture \
  hold_cells hold_ps data_ps uncertainty crpr library slack} \t]
foreach endpoint [lsort [dict keys $endpoints]] {
  if {[catch {read_path $endpoint} fields]} {
    error "$endpoint: $fields"
  }
  set start [lindex $fields 0]
  set class [path_class $endpoint $start]
  set numbers {}
  foreach value [lrange $fields 1 end] index {1 2 3 4 5 6 7 8 9 10 11 12} {
    if {$index ni {3 6}} {
      set value [format %.1f $value]
    }
    lappend numbers $value
  }
  lassign $numbers launch capture common common_launch common_capture hold_count hold_ps data_ps \
    uncertainty crpr library slack
  puts $table [join [list $class $endpoint $start $launch $capture $common $common_launch $common_capture \
    $hold_count $hold_ps $data_ps $uncertainty $crpr $library $slack] \t]
}
close $table
puts "hold paths written: [dict size $endpoints]"
