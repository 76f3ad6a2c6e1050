# ----------------------------------------------------------------------------
# sram_refit.tcl : SRAM clock branches fitted again on global routes
# ----------------------------------------------------------------------------

# The tree's long wires grow by a sixth from placement to global routes,
# while a branch of delay cells barely moves, so the branches that the
# clock tree stage fitted come early. Each branch's delay cells are given
# new masters here, which keeps its nets and their routes.
source [file join $flow_dir sram_clock.tcl]
set ::tap_parasitics -global_routing

set delay_masters {}
foreach {master most} $SRAM_DELAY_CELLS {
  lappend delay_masters $master
}

# Every way of splitting the count of cells among the delay masters.
proc splits {count kinds} {
  if {$kinds == 1} {
    return [list [list $count]]
  }
  set result {}
  for {set first 0} {$first <= $count} {incr first} {
    foreach rest [splits [expr {$count - $first}] [expr {$kinds - 1}]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}

proc set_masters {cells masters} {
  set db [ord::get_db]
  foreach cell $cells master $masters {
    set inst [$::block findInst $cell]
    if {[[$inst getMaster] getName] ne $master} {
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
    }
  }
}

proc refit_cells {iterm cells targets before} {
  global block delay_masters SRAM_BRANCH_ROUNDS
  set start [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]

  # With every cell of one master the arrival is that master's; a mix
  # lands at the mean of these, weighted by the counts.
  set pure {}
  foreach master $delay_masters {
    set_masters $cells [lrepeat [llength $cells] $master]
    lappend pure [pin_arrivals $iterm]
  }
  set best $start
  set best_miss [miss_of $before $targets]
  set guesses {}
  foreach counts [splits [llength $cells] [llength $delay_masters]] {
    set guess {}
    foreach target $targets corner [lsearch -all $targets *] {
      set sum 0.0
      foreach count $counts arrivals $pure {
        set sum [expr {$sum + $count * [lindex $arrivals $corner]}]
      }
      lappend guess [expr {$sum / [llength $cells]}]
    }
    lappend guesses [list [miss_of $guess $targets] $counts]
  }
  foreach entry [lrange [lsort -real -index 0 $guesses] 0 [expr {$SRAM_BRANCH_ROUNDS - 1}]] {
    set masters {}
    foreach count [lindex $entry 1] master $delay_masters {
      lappend masters {*}[lrepeat $count $master]
    }
    set_masters $cells $masters
    set miss [miss_of [pin_arrivals $iterm] $targets]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $masters
    }
  }
  set_masters $cells $best
}

set report [open $build_dir/reports/5_1_sram_refit.rpt w]
set header [format "%-40s %5s" sram cells]
foreach scene $tap_corners {
  append header [format " %9s %9s %9s" "reg_$scene" "before" "after"]
}
puts $report $header

set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $SRAM_MASTERS} {
    lappend clock_pins [$inst findITerm $SRAM_CLOCK_PIN]
  }
}
foreach iterm $clock_pins {
  set buffer [[$iterm getNet] getFirstDriverInst]
  if {$buffer eq "NULL" || ![regexp {^sram_clock_buffer_(\d+)$} [$buffer getName] -> index]} {
    error "[[$iterm getInst] getName]/$SRAM_CLOCK_PIN is not driven by its own buffer"
  }
  set cells {}
  foreach name [sram_chain $index] {
    if {[[[$block findInst $name] getMaster] getName] in $delay_masters} {
      lappend cells $name
    }
  }
  set targets [lmap mean [pins_mean [own_registers [$iterm getInst]]] {expr {$mean - $SRAM_CLOCK_LEAD}}]
  set before [pin_arrivals $iterm]
  set after $before
  if {[llength $cells]} {
    refit_cells $iterm $cells $targets $before
    set after [pin_arrivals $iterm]
  }

  set line [format "%-40s %5d" [[$iterm getInst] getName] [llength $cells]]
  foreach target $targets old $before new $after {
    append line [format " %9.1f %9.1f %9.1f" [expr {$target + $SRAM_CLOCK_LEAD}] $old $new]
  }
  puts $report $line
  puts $line
}
close $report
