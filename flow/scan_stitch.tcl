# ----------------------------------------------------------------------------
# scan_stitch.tcl : chains by location, design repair, scan enable tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads loses its tie or buffer driver, and so on back.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands of rows, walked east and west in turn, so neighbours stay neighbours.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {insts point} {
  lassign $point px py
  set best ""
  set best_distance Inf
  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- chains
# Each chain starts and ends at the flop nearest its own ports, because the
# functional mode also times scan_out; the body between them follows the rows.
set band [expr {round($SCAN_BAND_UM * $dbu)}]
set port $SCAN_FIRST_PORT
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-8s %7s  %-40s %s" chain port clock flops first last]
set chain 0
foreach {clock count} $SCAN_CHAINS {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_synchronizer [$inst getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -unique $flops]

  set ends {}
  for {set index 0} {$index < $count} {incr index} {
    set head [nearest $flops [pin_centre "scan_in\[[expr {$port + $index}]\]"]]
    set flops [lsearch -all -inline -not -exact $flops $head]
    set tail [nearest $flops [pin_centre "scan_out\[[expr {$port + $index}]\]"]]
    set flops [lsearch -all -inline -not -exact $flops $tail]
    lappend ends $head $tail
  }

  set flops [serpentine $flops $band]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $ends [expr {2 * $index}] [expr {2 * $index + 1}]] head tail
    set body [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set members [concat [list $head] $body [list $tail]]
    set net [port_net "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    set out_port [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dangling $old_net
    }
    $out_port connect $net
    puts $report [format "%-6d %-6d %-8s %7d  %-40s %s" $chain $port $clock \
      [llength $members] [$head getName] [$tail getName]]
    incr port
    incr chain
  }
}
close $report

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- scan enable tree
# scan_en is held by case analysis in the functional mode, where repair may
# leave it alone, so every net of its tree is split here into clusters of
# sinks, a buffer each, until no net drives more than the set fanout.
proc split_net {net level} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $::SCAN_ENABLE_FANOUT} {
    return 0
  }
  set insts [serpentine [lmap iterm $sinks { $iterm getInst }] $::band]
  for {set first 0} {$first < [llength $insts]} {incr first $::SCAN_ENABLE_FANOUT} {
    set cluster [lrange $insts $first [expr {$first + $::SCAN_ENABLE_FANOUT - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $cluster {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm getIoType] eq "INPUT"} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $cluster]
    set location [list [expr {$sum_x / $size / double($::dbu)}] [expr {$sum_y / $size / double($::dbu)}]]
    insert_buffer -buffer_cell $::SCAN_ENABLE_BUFFER -load_pins $pins -location $location \
      -buffer_name scan_en_l${level}_ -net_name scan_en_l${level}_
  }
  return 1
}

set queue [list [port_net scan_en]]
set added 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  while {[split_net $net $added]} {
    incr added
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "scan enable tree: $added nets split"

connect_supplies
save_stage 3_2_stitch
