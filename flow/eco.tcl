# ----------------------------------------------------------------------------
# eco.tcl : static-first hit select ECO on the routed group
# ----------------------------------------------------------------------------

set ::repair_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir reports.tcl]

# ---------------------------------------------------------------- edit commands

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::eco_nets $name
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  odb::dbInst_create $::block $cell $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO connection $inst_name/$pin to $net_name: no such instance or net"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO connection: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets $net_name
}

# ---------------------------------------------------------------- start
remove_fillers
global_route -start_incremental

# Every cell of the routed group keeps its place. Only the new cells are
# legalized, so the placement stays frozen and the count of moved cells is 0.
set kept_status {}
foreach inst [$block getInsts] {
  dict set kept_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# ---------------------------------------------------------------- edits
set eco_nets {}
source $::env(ECO_EDITS)
set eco_nets [lsort -unique $eco_nets]
puts "ECO: [llength $eco_cells] cells added, [llength $eco_nets] nets touched"

# Each new cell starts at the centre of the placed cells it connects to. A
# cell that connects only to new cells waits for them to be placed first.
set waiting $eco_cells
set placed_new {}
while {[llength $waiting]} {
  set still {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq $name} {
          continue
        }
        if {[lsearch -exact $eco_cells $neighbour_name] >= 0 && [lsearch -exact $placed_new $neighbour_name] < 0} {
          continue
        }
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend still $name
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend placed_new $name
  }
  if {[llength $still] == [llength $waiting]} {
    error "ECO cells connect to no placed cell: $still"
  }
  set waiting $still
}
connect_supplies
detailed_placement

# ---------------------------------------------------------------- repair of the new paths
# Repair may size the new cells, buffer the nets that the edits touched, and
# size the select's own gates behind them. Every other cell and net of the
# base is held, so the change stays inside the select's cone.
estimate_parasitics -placement
set free_cells [concat $eco_cells $eco_cone]
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $free_cells [$inst getName]] < 0} {
    lappend held_cells [$inst getName]
  }
}
set free_nets $eco_nets
foreach name $eco_cone {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend free_nets [$net getName]
    }
  }
}
set free_nets [lsort -unique $free_nets]
set_dont_touch [get_cells $held_cells]
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $free_nets [$net getName]] < 0 && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
foreach name $eco_cone {
  set inst [$block findInst $name]
  set kept_master($name) [[$inst getMaster] getName]
  $inst setPlacementStatus PLACED
}
set before [llength [$block getInsts]]
# Placement-time estimates read the new paths about 40 ps faster than the
# routed wires do, so the repair here keeps a wider setup margin.
set eco_setup_margin 60
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $HOLD_MARGIN
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set repair_cells [expr {[llength [$block getInsts]] - $before}]
puts "ECO repair: $repair_cells cells added"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kept_status $name] && [lsearch -exact $eco_cells $name] < 0} {
    lappend eco_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend eco_nets [$net getName]
      }
    }
  }
}
set resized {}
set removed {}
foreach name $eco_cone {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[[$inst getMaster] getName] ne $kept_master($name)} {
    lappend resized $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend eco_nets [$net getName]
    }
  }
}
puts "ECO repair: [llength $resized] cells of the select resized, [llength $removed] removed"
set eco_nets [lsort -unique $eco_nets]
detailed_placement
check_placement -verbose
stage_reports 5_1_eco_placed $corners

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept_status $name]} {
    $inst setPlacementStatus [dict get $kept_status $name]
  }
}

# ---------------------------------------------------------------- route
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
stage_reports 5_2_eco $corners

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt -droute_end_iter $ROUTE_END_ITERATION
set handle [open $build_dir/reports/5_3_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $markers"
if {$markers > 0} {
  error "the ECO route left $markers violations"
}

# ---------------------------------------------------------------- repair on the extracted routes
# On the routed wires the select's worst path kept only 1.2 ps of setup at
# SS in sign-off, against 7.6 ps on the placement estimates and -57 ps on
# the global routes (R23). One more round of repair reads the extracted
# routes at every corner, with the same cells free and the rest held, and
# routes again only the nets whose pins changed.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $::build_dir/5_4_eco.spef
  foreach scene $::corners {
    read_spef -corner $scene $::build_dir/5_4_eco.spef
  }
}
eco_extract
stage_reports 5_4_eco_routed $corners
set eco_routed_setup_margin 30
global_route -start_incremental
set routed_status [dict create]
foreach inst [$block getInsts] {
  dict set routed_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set free_cells {}
foreach name [concat $eco_cells $eco_cone] {
  if {[$block findInst $name] ne "NULL"} {
    lappend free_cells $name
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $free_cells [$inst getName]] < 0} {
    lappend held_cells [$inst getName]
  }
}
set free_nets $eco_nets
foreach name $free_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend free_nets [$net getName]
    }
  }
}
set free_nets [lsort -unique $free_nets]
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $free_nets [$net getName]] < 0 && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
repair_timing -setup -setup_margin $eco_routed_setup_margin
repair_timing -hold -hold_margin $HOLD_MARGIN
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set routed_nets {}
set routed_added 0
set routed_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_status $name]} {
    incr routed_added
    if {[lsearch -exact $eco_cells $name] < 0} {
      lappend eco_cells $name
    }
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $routed_status $name] 1]} {
    incr routed_resized
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend routed_nets [$net getName]
    }
  }
}
puts "ECO repair on the extracted routes: $routed_added cells added, $routed_resized resized"
connect_supplies
detailed_placement
check_placement -verbose
dict for {name entry} $routed_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 0]
  }
}
foreach name [lsort -unique $routed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_4_route_drc.rpt -droute_end_iter $ROUTE_END_ITERATION
set handle [open $build_dir/reports/5_4_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $markers"
if {$markers > 0} {
  error "the ECO's second route left $markers violations"
}
eco_extract
stage_reports 5_5_eco_repaired $corners

# ---------------------------------------------------------------- fill and save
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose

write_def $build_dir/5_route.def
save_stage 5_route
