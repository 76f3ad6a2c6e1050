# ----------------------------------------------------------------------------
# sram_clock.tcl : SRAM clock taps held at both corners
# ----------------------------------------------------------------------------

# Each SRAM's clock pin comes SRAM_CLOCK_LEAD ahead of the registers that
# launch its inputs and capture its read data, at the slow and at the fast
# corner. A tap judged at one corner drifts at the other where its path is
# mostly wire, so every try is measured at both.
set tap_corners [list [lindex $corners 0] [lindex $corners end]]

proc rise_arrival {pin scene} {
  with_output_to_variable ::arrival_text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $::arrival_text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc corner_arrivals {pin} {
  set times {}
  foreach scene $::tap_corners {
    set time [rise_arrival $pin $scene]
    if {$time eq ""} {
      return ""
    }
    lappend times $time
  }
  return $times
}

# Taps are fitted on placement parasitics and fitted again on global routes.
set ::tap_parasitics -placement

proc pin_arrivals {iterm} {
  estimate_parasitics $::tap_parasitics
  corner_arrivals [sta::db_to_sta_pin $iterm]
}

proc miss_of {arrivals targets} {
  set miss 0.0
  foreach time $arrivals target $targets {
    set miss [expr {max($miss, abs($time - $target))}]
  }
  return $miss
}

# ---------------------------------------------------------------- delay branch
# Repeaters carry the clock from the source along the line to the SRAM's
# buffer, and the delay cells stand beside that buffer. With
# SRAM_BRANCH_ISOLATE the first repeater stands at the source, so that the
# tree net carries one buffer input and no long wire: at the top, branches
# whose first wire ran 60 um from a tree net made that net's registers 40 ps
# late (R24).
proc build_chain {input source repeaters masters from to index} {
  set db [ord::get_db]
  set names {}
  set feed $source
  lassign $from x0 y0
  lassign $to x1 y1
  set isolate [expr {[info exists ::SRAM_BRANCH_ISOLATE] && $::SRAM_BRANCH_ISOLATE}]
  if {$isolate} {
    set repeaters [expr {max(1, $repeaters)}]
  }
  $input disconnect
  foreach master_name [concat [lrepeat $repeaters $::SRAM_BRANCH_REPEATER] $masters] {
    set master [$db findMaster $master_name]
    set name sram_clock_delay_${index}_[llength $names]
    set cell [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    if {[llength $names] < $repeaters} {
      if {$isolate} {
        set share [expr {[llength $names] / double($repeaters)}]
      } else {
        set share [expr {([llength $names] + 1.0) / ($repeaters + 1.0)}]
      }
      $cell setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    } else {
      $cell setLocation $x1 [expr {$y1 - ([llength $names] - $repeaters + 1) * [$master getHeight]}]
    }
    $cell setPlacementStatus PLACED
    lappend names $name
    set feed $net
  }
  $input connect $feed
  return $names
}

proc sram_chain {index} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match sram_clock_delay_${index}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc remove_chain {input source names} {
  $input disconnect
  foreach name $names {
    set cell [$::block findInst $name]
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  $input connect $source
}

# The count of each delay cell that brings both corners nearest their need,
# fewer cells first among equals.
proc delay_mix {steps needs} {
  set limits {}
  foreach {master most} $::SRAM_DELAY_CELLS {
    lappend limits $most
  }
  set best_counts [lrepeat [llength $steps] 0]
  set best_cost [list Inf 0]
  set counts [lrepeat [llength $steps] 0]
  while {1} {
    set miss 0.0
    foreach need $needs corner [lsearch -all $needs *] {
      set sum 0.0
      foreach count $counts step $steps {
        set sum [expr {$sum + $count * [lindex $step $corner]}]
      }
      set miss [expr {max($miss, abs($need - $sum))}]
    }
    set total [tcl::mathop::+ {*}$counts]
    if {$total <= $::SRAM_DELAY_STAGES && ($miss < [lindex $best_cost 0] - 0.5 ||
        (abs($miss - [lindex $best_cost 0]) <= 0.5 && $total < [lindex $best_cost 1]))} {
      set best_cost [list $miss $total]
      set best_counts $counts
    }
    set position 0
    while {$position < [llength $counts]} {
      if {[lindex $counts $position] < [lindex $limits $position]} {
        lset counts $position [expr {[lindex $counts $position] + 1}]
        break
      }
      lset counts $position 0
      incr position
    }
    if {$position == [llength $counts]} {
      break
    }
  }
  set masters {}
  foreach count $best_counts {master most} $::SRAM_DELAY_CELLS {
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# The delay cells load each other, so the sum of single steps is inexact
# and the mix is chosen again from each built chain's measured arrival.
proc fit_branch {iterm line ends steps targets offsets} {
  lassign $line input source
  set best_miss Inf
  set best_masters {}
  for {set round 0} {$round < $::SRAM_BRANCH_ROUNDS} {incr round} {
    set masters [delay_mix $steps [lmap target $targets offset $offsets {expr {$target - $offset}}]]
    set chain [build_chain {*}$line $masters {*}$ends]
    set branch [pin_arrivals $iterm]
    remove_chain $input $source $chain
    if {$branch eq ""} {
      break
    }
    if {[miss_of $branch $targets] < $best_miss} {
      set best_miss [miss_of $branch $targets]
      set best_masters $masters
    }
    set offsets {}
    foreach time $branch corner [lsearch -all $branch *] {
      set sum 0.0
      foreach master $masters {
        set type [expr {[lsearch -exact $::SRAM_DELAY_CELLS $master] / 2}]
        set sum [expr {$sum + [lindex $steps $type $corner]}]
      }
      lappend offsets [expr {$time - $sum}]
    }
  }
  list $best_miss $best_masters
}

# ---------------------------------------------------------------- own registers
set register_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro]} {
    dict set register_pins [get_full_name $cell] $pin
  }
}

proc own_registers {sram} {
  set name [$sram getName]
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [sta::db_to_sta_pin $iterm]
    }
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                    [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  set pins {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $::register_pins $cell_name] && [dict get $::register_pins $cell_name] ni $pins} {
      lappend pins [dict get $::register_pins $cell_name]
    }
  }
  if {![llength $pins]} {
    error "$name has no register of its own on clk"
  }
  return $pins
}

proc pins_mean {pins} {
  estimate_parasitics $::tap_parasitics
  set means {}
  foreach scene $::tap_corners {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    lappend means [expr {$sum / [llength $pins]}]
  }
  return $means
}

