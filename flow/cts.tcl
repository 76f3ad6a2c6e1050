# ----------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock taps and repair
# ----------------------------------------------------------------------------

set ::repair_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, far
# from the registers' arrival, so their clock pins leave the clock net here
# and are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $SRAM_MASTERS} {
    continue
  }
  set iterm [$inst findITerm $SRAM_CLOCK_PIN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$SRAM_CLOCK_PIN has no clock"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "SRAM clock pins off the tree: [llength $sram_pins]"

# ---------------------------------------------------------------- tree
# The clock gates may grow for the tree. At the netlist's own size they
# drove their branches so slowly that they stood 215 ps ahead of the
# registers, and the enable paths from the ports had to make that up.
unset_dont_use [get_lib_cells */ICGx*]
set cts_options {}
run_hook cts
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -apply_ndr $CTS_NDR \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER {*}$cts_options
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM taps
# Each SRAM clock pin is hung on the free tree, where its fast-corner
# arrival comes SRAM_CLOCK_LEAD ahead of the mean register leaf.
proc rise_arrival {pin scene} {
  with_output_to_variable ::arrival_text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $::arrival_text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc leaf_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set time [rise_arrival $pin $scene]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$sum / $count}
}

set fast [lindex $corners end]
set mean_fast [leaf_mean $fast]
set target [expr {$mean_fast - $SRAM_CLOCK_LEAD}]
puts [format "register leaf mean at %s: %.1f ps, SRAM tap target %.1f ps" $fast $mean_fast $target]

# Candidates are the buffered nets of the free tree, reached from the clock
# port through buffers alone, never a net behind a clock gate.
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set tree_net [$output getNet]
    if {$tree_net eq "NULL"} {
      continue
    }
    lappend queue $tree_net
    set time [rise_arrival [$inst getName]/Y $fast]
    if {$time ne ""} {
      lappend taps [list $tree_net $time [centre $inst]]
    }
  }
}
puts "tap candidates: [llength $taps]"

# Each SRAM gets a buffer of its own beside its clock pin, because the pin
# sits at the far corner of the macro and carries 25 fF. The buffer input
# is tried on the nearest candidates and joins the one that brings the pin
# closest to the target.
proc sram_arrival {iterm} {
  estimate_parasitics -placement
  rise_arrival [sta::db_to_sta_pin $iterm] $::fast
}

set db [ord::get_db]
set buffer_master [$db findMaster $SRAM_CLOCK_BUFFER]
set gap [expr {round(($MACRO_HALO_UM + 0.5) * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set report [open $build_dir/reports/4_cts_sram_taps.rpt w]
set buffers {}
set index 0
if {[info exists SRAM_TAP_LEAVES] && $SRAM_TAP_LEAVES eq "own"} {
  source [file join $flow_dir sram_taps.tcl]
} else {
  puts $report [format "%-44s %-24s %9s %9s" sram net arrival lead]
  foreach iterm $sram_pins {
    set sram [$iterm getInst]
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

    # The first try takes the nearest candidate by guess. Each later try
    # corrects the guess by what the last one missed, and the closest wins.
    set input [$buffer findITerm A]
    set offset $SRAM_BUFFER_PS
    set tried {}
    set best ""
    set best_miss Inf
    for {set try 0} {$try < $SRAM_TAP_TRIES} {incr try} {
      set pick ""
      set pick_cost Inf
      foreach tap $taps {
        lassign $tap tap_net time location
        if {$tap_net in $tried} {
          continue
        }
        lassign $location tx ty
        set distance [expr {(abs($tx - $buffer_x) + abs($ty - $pin_y)) / double($dbu)}]
        set cost [expr {abs($time + $offset + $SRAM_TAP_PS_PER_UM * $distance - $target)}]
        if {$cost < $pick_cost} {
          set pick_cost $cost
          set pick [list $tap_net $time $distance]
        }
      }
      if {$pick eq ""} {
        break
      }
      lassign $pick tap_net time distance
      lappend tried $tap_net
      $input connect $tap_net
      set arrival [sram_arrival $iterm]
      $input disconnect
      if {$arrival eq ""} {
        continue
      }
      set offset [expr {$arrival - $time - $SRAM_TAP_PS_PER_UM * $distance}]
      if {abs($arrival - $target) < $best_miss} {
        set best_miss [expr {abs($arrival - $target)}]
        set best [list $tap_net $arrival]
      }
    }
    lassign $best tap_net arrival
    $input connect $tap_net
    puts $report [format "%-44s %-24s %9.1f %9.1f" [$sram getName] [$tap_net getName] $arrival [expr {$mean_fast - $arrival}]]
    incr index
  }
}
close $report
connect_supplies
detailed_placement
set_dont_touch [get_cells $buffers]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $SETUP_MARGIN
set before [instance_names]
# A level that repairs hold only on global routes leaves it here, because
# setup repair there took out or sped up what this stage added.
if {![info exists HOLD_AT_CTS] || $HOLD_AT_CTS} {
  repair_hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
count_sram_hold_cells $before $build_dir/reports/4_cts_sram_hold.rpt

# ---------------------------------------------------------------- reports
stage_reports 4_cts $corners

connect_supplies
write_def $build_dir/4_cts.def
save_stage 4_cts
