# ----------------------------------------------------------------------------
# clock_figures.tcl : clock arrival, skew and branches at one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
read_spef $::env(SPEF)

# Arrivals are the mean of the early and late rising edge, which is the
# arrival without derates.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc stats {values} {
  if {![llength $values]} {
    error "no value to count"
  }
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

proc ps {value} {
  format %.1f $value
}

set report [open $::env(REPORT) w]
puts $report "clock figures of $DESIGN_NAME at $corner alone, rising arrival without derates, ps"

# ---------------------------------------------------------------- registers
set arrivals [dict create]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $SRAM_MASTERS} {
      continue
    }
    dict set arrivals $clock [get_full_name $pin] [arrival $pin $clock]
  }
}
if {![dict size $arrivals]} {
  error "no register clock pin found"
}

puts $report ""
puts $report [format "%-8s %8s %9s %9s %9s %9s %9s" clock registers mean min max skew port_skew]
# Clock ports and ports held by case analysis lead to no port path.
set port_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {![llength [get_clocks -quiet $name]] && ![dict exists $CASE_HOLDS $name]} {
    lappend port_inputs $port
  }
}
set port_outputs [get_ports -filter "direction == output"]
dict for {clock pins} $arrivals {
  lassign [stats [dict values $pins]] count mean low high

  # Port registers: those that an input reaches or that drive an output,
  # on the clock's own ports.
  set port_cells [concat \
    [get_fanout -from $port_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $port_outputs -startpoints_only -flat -only_cells]]
  set spread 0.0
  set port_count 0
  set port_pins [dict create]
  foreach cell $port_cells {
    set name [get_full_name $cell]/CLK
    if {[dict exists $pins $name]} {
      dict set port_pins $name [dict get $pins $name]
    }
  }
  dict for {name time} $port_pins {
    set spread [expr {max($spread, abs($time - $mean))}]
    incr port_count
  }
  puts $report [format "%-8s %8d %9s %9s %9s %9s %9s" $clock $count [ps $mean] [ps $low] [ps $high] \
    [ps [expr {$high - $low}]] [ps $spread]]
  puts $report [format "%-8s port registers %d" $clock $port_count]
}

# ---------------------------------------------------------------- gated branches
# Every clock gate's registers, against the mean of the free registers.
puts $report ""
puts $report [format "%-56s %-6s %5s %9s %9s %9s %9s" gate clock count gclk mean min max]
set gated [dict create]
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set output [get_pins $name/GCLK]
  set clock [get_name [lindex [get_property $output clocks] 0]]
  set times {}
  foreach cell [get_fanout -from $output -endpoints_only -flat -only_cells] {
    set pin [get_full_name $cell]/CLK
    if {[dict exists $arrivals $clock $pin]} {
      lappend times [dict get $arrivals $clock $pin]
      dict set gated $pin 1
    }
  }
  if {![llength $times]} {
    puts $report [format "%-56s %-6s %5d" $name $clock 0]
    continue
  }
  lassign [stats $times] count mean low high
  puts $report [format "%-56s %-6s %5d %9s %9s %9s %9s" $name $clock $count [ps [arrival $output $clock]] \
    [ps $mean] [ps $low] [ps $high]]
}
dict for {clock pins} $arrivals {
  set times {}
  dict for {pin time} $pins {
    if {![dict exists $gated $pin]} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    lassign [stats $times] count mean low high
    puts $report [format "%-56s %-6s %5d %9s %9s %9s %9s" "free registers" $clock $count "" [ps $mean] [ps $low] [ps $high]]
  }
}

# ---------------------------------------------------------------- banks
# Each SRAM's clock pin against the registers that launch its inputs and
# capture its read data.
puts $report ""
puts $report [format "%-44s %6s %9s %9s %9s" sram regs mean sram lead]
foreach master $SRAM_MASTERS {
  foreach sram [get_cells -hier -filter "ref_name == $master"] {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/$SRAM_CLOCK_PIN]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != $SRAM_CLOCK_PIN"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set own [dict create]
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
        [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
      set pin [get_full_name $cell]/CLK
      if {[dict exists $arrivals $clock $pin]} {
        dict set own $pin [dict get $arrivals $clock $pin]
      }
    }
    lassign [stats [dict values $own]] count mean
    set time [arrival $clock_pin $clock]
    puts $report [format "%-44s %6d %9s %9s %9s" $name $count [ps $mean] [ps $time] [ps [expr {$mean - $time}]]]
  }
}
close $report
