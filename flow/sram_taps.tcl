# ----------------------------------------------------------------------------
# sram_taps.tcl : SRAM clock taps and branches at the clock tree
# ----------------------------------------------------------------------------

source [file join $flow_dir sram_clock.tcl]

# ---------------------------------------------------------------- candidates
set candidates {}
foreach tap $taps {
  lassign $tap tap_net time location
  set driver ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set times [corner_arrivals [$driver getName]/Y]
  if {$times ne ""} {
    lappend candidates [list $tap_net $times $location]
  }
}
puts "tap candidates at [join $tap_corners { and }]: [llength $candidates]"

# The clock port's own net can feed a branch too.
set port_term [$block findBTerm clk]
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set port_candidate [list [$port_term getNet] [corner_arrivals [get_ports clk]] \
  [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

# ---------------------------------------------------------------- buffers
# Each SRAM gets a buffer of its own beside its clock pin, because the pin
# sits at the far corner of the macro and carries 25 fF.
set sram_registers {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  lappend sram_registers [own_registers $sram]
  set pin [$iterm getBBox]
  set macro [$sram getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {min(([$pin yMin] + [$pin yMax]) / 2, $core_top - 2 * [$buffer_master getHeight])}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set buffer_x [expr {[$macro xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend buffers sram_clock_buffer_$index
  dict set buffer_places $index [list $buffer_x $pin_y]
  incr index
}

# ---------------------------------------------------------------- taps
proc hang_sram {index} {
  global block dbu candidates port_candidate tap_corners sram_pins sram_registers buffer_places
  foreach name [info globals SRAM_*] {
    global $name
  }
  set iterm [lindex $sram_pins $index]
  set sram [$iterm getInst]
  set input [[$block findInst sram_clock_buffer_$index] findITerm A]
  lassign [dict get $buffer_places $index] buffer_x pin_y
  set targets [lmap mean [pins_mean [lindex $sram_registers $index]] {expr {$mean - $SRAM_CLOCK_LEAD}}]

  # Each try picks the candidate whose guess misses least at the worse
  # corner, and corrects the guess by what the last try missed.
  set offsets [lrepeat [llength $tap_corners] $SRAM_BUFFER_PS]
  set tried {}
  set best ""
  set best_miss Inf
  for {set try 0} {$try < $SRAM_TAP_TRIES} {incr try} {
    set pick ""
    set pick_cost Inf
    foreach candidate $candidates {
      lassign $candidate tap_net times location
      if {$tap_net in $tried} {
        continue
      }
      lassign $location tx ty
      set distance [expr {(abs($tx - $buffer_x) + abs($ty - $pin_y)) / double($dbu)}]
      if {$distance > $SRAM_TAP_REACH_UM} {
        continue
      }
      set guesses {}
      foreach time $times offset $offsets {
        lappend guesses [expr {$time + $offset + $SRAM_TAP_PS_PER_UM * $distance}]
      }
      set cost [miss_of $guesses $targets]
      if {$cost < $pick_cost} {
        set pick_cost $cost
        set pick [list $tap_net $times $distance]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick tap_net times distance
    lappend tried $tap_net
    $input connect $tap_net
    set arrivals [pin_arrivals $iterm]
    $input disconnect
    if {$arrivals eq ""} {
      continue
    }
    set offsets {}
    foreach arrival $arrivals time $times {
      lappend offsets [expr {$arrival - $time - $SRAM_TAP_PS_PER_UM * $distance}]
    }
    set miss [miss_of $arrivals $targets]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best [list $tap_net $arrivals]
    }
  }
  # With no tree net within reach, the SRAM takes a branch.
  if {$best ne ""} {
    lassign $best tap_net arrivals
    $input connect $tap_net
  }

  # Where no tap near the SRAM holds the lead at both corners, the SRAM
  # gets a branch of its own from a tree net farther off that comes early
  # at both: repeaters along the way, then delay cells of slow and fast
  # thresholds mixed in the count that matches the registers' ratio of
  # slow to fast arrival.
  if {$best_miss > $SRAM_TAP_TOLERANCE} {
    set sources {}
    foreach candidate [concat $candidates [list $port_candidate]] {
      lassign $candidate source_net times location
      lassign $location tx ty
      set distance [expr {(abs($tx - $buffer_x) + abs($ty - $pin_y)) / double($dbu)}]
      if {$times ne "" && $distance <= $SRAM_BRANCH_REACH_UM} {
        lappend sources [list $source_net $times $location $distance]
      }
    }

    # A source must come early enough for the line to the SRAM. The line's
    # delay per um is guessed first and then taken from each measured line.
    set rates $SRAM_BRANCH_PS_PER_UM
    set tried_sources {}
    set branch_best ""
    set branch_miss $best_miss
    for {set pass 0} {$pass < $SRAM_BRANCH_SOURCES} {incr pass} {
      set pick ""
      set pick_late -Inf
      foreach entry $sources {
        lassign $entry source times location distance
        if {$source in $tried_sources} {
          continue
        }
        set late -Inf
        foreach time $times rate $rates target $targets {
          set late [expr {max($late, $time + $SRAM_BUFFER_PS + $rate * $distance - $target)}]
        }
        if {$late <= -$SRAM_TAP_TOLERANCE && $late > $pick_late} {
          set pick_late $late
          set pick $entry
        }
      }
      if {$pick eq ""} {
        break
      }
      lassign $pick source times location distance
      lappend tried_sources $source
      set repeaters [expr {int($distance / $SRAM_BRANCH_SPACING_UM)}]
      set line [list $input $source $repeaters]
      set ends [list $location [list $buffer_x $pin_y] $index]
      set chain [build_chain {*}$line {} {*}$ends]
      set base [pin_arrivals $iterm]
      remove_chain $input $source $chain
      if {$base eq ""} {
        continue
      }
      if {$distance >= $SRAM_TAP_REACH_UM} {
        set rates [lmap time $times start $base {expr {($start - $time - $SRAM_BUFFER_PS) / $distance}}]
      }
      if {[lindex [lsort -real [lmap time $base target $targets {expr {$target - $time}}]] 0] < 0} {
        continue
      }
      set steps {}
      foreach {master most} $SRAM_DELAY_CELLS {
        set chain [build_chain {*}$line [list $master] {*}$ends]
        set trial [pin_arrivals $iterm]
        remove_chain $input $source $chain
        lappend steps [lmap time $trial start $base {expr {$time - $start}}]
      }

      lassign [fit_branch $iterm $line $ends $steps $targets $base] miss masters
      if {$miss < $branch_miss} {
        set branch_miss $miss
        set branch_best [list $line $masters $ends $steps]
      }
    }
    $input disconnect
    if {$branch_best ne ""} {
      lassign $branch_best line masters ends steps
      set chain [build_chain {*}$line $masters {*}$ends]
      set arrivals [pin_arrivals $iterm]
      set tap_net [lindex $line 1]
    } elseif {$best ne ""} {
      $input connect $tap_net
    } else {
      error "no tap or branch reaches [$sram getName]/$SRAM_CLOCK_PIN"
    }
  }

  return [$tap_net getName]
}

proc unhang_sram {index} {
  set input [[$::block findInst sram_clock_buffer_$index] findITerm A]
  set source [$input getNet]
  set chain [sram_chain $index]
  if {[llength $chain]} {
    set source [[[$::block findInst [lindex $chain 0]] findITerm A] getNet]
  }
  remove_chain $input $source $chain
  $input disconnect
}

# Each tap or branch loads the tree above the registers and makes them
# later, so every SRAM is hung again once all others hang on the tree.
set sram_taps {}
for {set pass 0} {$pass < $SRAM_TAP_PASSES} {incr pass} {
  set sram_taps {}
  for {set index 0} {$index < [llength $sram_pins]} {incr index} {
    if {$pass > 0} {
      unhang_sram $index
    }
    lappend sram_taps [hang_sram $index]
  }
}
for {set index 0} {$index < [llength $sram_pins]} {incr index} {
  lappend buffers {*}[sram_chain $index]
}

# ---------------------------------------------------------------- report
# Each tap loads the tree above it, so the leads are measured once all
# SRAMs hang on it.
set header [format "%-40s %-22s %6s %4s" sram net regs dly]
foreach scene $tap_corners {
  append header [format " %9s %9s %7s" "reg_$scene" "sram_$scene" "lead_$scene"]
}
puts $report $header
set index 0
foreach iterm $sram_pins own_pins $sram_registers tap_name $sram_taps {
  set line [format "%-40s %-22s %6d %4d" [[$iterm getInst] getName] $tap_name [llength $own_pins] [llength [sram_chain $index]]]
  foreach mean [pins_mean $own_pins] arrival [pin_arrivals $iterm] {
    append line [format " %9.1f %9.1f %7.1f" $mean $arrival [expr {$mean - $arrival}]]
  }
  puts $report $line
  puts $line
  incr index
}
