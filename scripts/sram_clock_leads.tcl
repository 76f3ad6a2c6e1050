# ----------------------------------------------------------------------------
# sram_clock_leads.tcl : SRAM clock arrival against the SRAM's own registers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
read_spef $::env(SPEF)

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# ---------------------------------------------------------------- registers
set register_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro]} {
    dict set register_pins [get_full_name $cell] $pin
  }
}

proc registers_of {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::register_pins $name]} {
      lappend pins [dict get $::register_pins $name]
    }
  }
  lsort -unique $pins
}

# ---------------------------------------------------------------- report
set report [open $::env(REPORT) w]
puts $report [format "%-38s %5s %9s %5s %9s %9s %9s" sram launch mean capture mean sram lead]
set srams {}
foreach master $SRAM_MASTERS {
  lappend srams {*}[get_cells -hier -filter "ref_name == $master"]
}
if {![llength $srams]} {
  error "no SRAM of $SRAM_MASTERS in the design"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != $SRAM_CLOCK_PIN"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set launch [registers_of [get_fanin -to $inputs -startpoints_only -flat -only_cells]]
  set capture [registers_of [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  if {![llength $launch] || ![llength $capture]} {
    error "$name has no register of its own on one side"
  }
  set clock [arrival [get_pins $name/$SRAM_CLOCK_PIN]]
  set mean [mean_of [lsort -unique [concat $launch $capture]]]
  puts $report [format "%-38s %5d %9.1f %5d %9.1f %9.1f %9.1f" $name [llength $launch] [mean_of $launch] \
    [llength $capture] [mean_of $capture] $clock [expr {$mean - $clock}]]
}
puts $report "lead: mean arrival of launch and capture registers less the SRAM clock pin's, at $corner, ps"
close $report
