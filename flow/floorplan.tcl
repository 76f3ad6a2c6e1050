# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, tracks and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $build_dir/floorplan_plan.tcl

# ---------------------------------------------------------------- outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
# No routing blockage is added: the SRAMs obstruct M1 to M4 only, so the
# spine and the channels join over them on M5 and M6.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists slot_pattern($master)]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $slot_pattern($master) $name -> index side]} {
    error "macro $name does not match $slot_pattern($master)"
  }
  set key "$master,$index,$side"
  if {![info exists slot($key)] || [info exists taken($key)]} {
    error "macro $name has no free slot $key"
  }
  set taken($key) $name
  lassign $slot($key) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # the halo is the keep-out that tapcell cuts the rows around
  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  incr placed
}
if {$placed != [array size slot]} {
  error "placed $placed macros for [array size slot] slots"
}

# ---------------------------------------------------------------- block edges
# The grid's via stacks on a partition's edge rails reach up to 23 nm past
# its outline, which its abstract does not show. They are obstructions here,
# so that the router keeps its spacing to them.
if {[info exists BLOCK_EDGES]} {
  foreach {master file} $BLOCK_EDGES {
    source $file
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is [$inst getOrient], and its edges are drawn for R0"
      }
      lassign [$inst getLocation] origin_x origin_y
      foreach box $block_edges {
        lassign $box layer x0 y0 x1 y1
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
          [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
        incr count
      }
    }
    puts "obstructions at the edges of $master: $count"
  }
}

# ---------------------------------------------------------------- broadcast registers
# Registers that every group reads stand in a region under the middle of
# the group row, so that the farthest group is no farther than half the
# row. Left to the placer, they follow the logic that writes them.
if {[info exists BROADCAST_REGISTERS]} {
  set row_west Inf
  set row_east -Inf
  set row_south Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $GROUP_MASTER} {
      set box [$inst getBBox]
      set row_west [expr {min($row_west, [$box xMin])}]
      set row_east [expr {max($row_east, [$box xMax])}]
      set row_south [expr {min($row_south, [$box yMin])}]
    }
  }
  lassign $BROADCAST_REGION_UM region_width region_height
  set centre [expr {($row_west + $row_east) / 2}]
  set half [expr {round($region_width * $dbu / 2)}]
  set region [odb::dbRegion_create $block broadcast_registers]
  odb::dbBox_create $region [expr {$centre - $half}] [expr {$row_south - round($region_height * $dbu)}] \
    [expr {$centre + $half}] $row_south
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region broadcast_registers]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $BROADCAST_REGISTERS {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {!$members} {
    error "no register matches $BROADCAST_REGISTERS"
  }
  puts "broadcast registers in the middle region: $members"
}

# ---------------------------------------------------------------- taps
tapcell -distance $TAP_DISTANCE_UM \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $TAP_ROW_MIN_UM

save_stage 2_1_floorplan
