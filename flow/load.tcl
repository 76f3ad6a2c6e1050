# ----------------------------------------------------------------------------
# load.tcl : libraries, design and constraints for one layout stage
# ----------------------------------------------------------------------------

set stage_start [clock milliseconds]
source $::env(SETTINGS)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [info script]]
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners   [list $corner]
if {[info exists ::repair_corners] && $::repair_corners} {
  set corners $REPAIR_CORNERS
  set corner  [lindex $corners 0]
}
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
set vt_names {R RVT L LVT SL SLVT}
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat $MACRO_LEFS [expr {[info exists BLOCK_LEFS] ? $BLOCK_LEFS : {}}]] {
  read_lef $lef
}

# One session may hold several corners for repair. The SRAMs have a typical
# view only, which serves every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach flavour $VT_FLAVOURS {
    set vt [dict get $vt_names $flavour]
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${family}_${vt}_${lib_corner}_nldm_2*.lib*]]
      read_liberty {*}$scope [lindex $found 0]
    }
  }
  foreach lib $MACRO_LIBS {
    read_liberty {*}$scope $lib
  }
  if {[info exists BLOCK_LIBS]} {
    foreach lib $BLOCK_LIBS {
      read_liberty {*}$scope [string map [list @CORNER@ $lib_corner] $lib]
    }
  }
}

# ---------------------------------------------------------------- design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $DESIGN_NAME
}

if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
}
source $PLATFORM_DIR/setRC.tcl
if {[info exists CTS_WIRE_LAYER]} {
  set_wire_rc -clock -layer $CTS_WIRE_LAYER
}
if {[info exists EXTRA_LAYER_RC]} {
  foreach {layer resistance} $EXTRA_LAYER_RC {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Repair adds no flop without a scan twin, no clock gate and no scan flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* ICG* SDF*}

file mkdir $build_dir/reports
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_synchronizer {name} {
  foreach pattern $::SYNC_PATTERNS {
    if {[string first $pattern $name] >= 0} {
      return 1
    }
  }
  return 0
}

# Steps of one place-and-route tool beyond the common command set are kept
# with its make include, and are sourced at named points when LAYOUT_HOOKS
# names their folder.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  set path [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# Ports held by case analysis are left out of repair_design, so the scan
# enable tree kept edges of 350 ps. The holds are lifted for the repair.
proc repair_limits {} {
  foreach {port value} $::CASE_HOLDS {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::SLEW_MARGIN -cap_margin $::CAP_MARGIN
  foreach {port value} $::CASE_HOLDS {
    set_case_analysis $value [get_ports $port]
  }
}

# Hold repair may take the delay cells that HOLD_CELLS names, which no
# other repair uses.
proc repair_hold {} {
  set delay_cells {}
  if {[info exists ::HOLD_CELLS]} {
    foreach name $::HOLD_CELLS {
      lappend delay_cells {*}[get_lib_cells */$name]
    }
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $::HOLD_MARGIN
  if {[llength $delay_cells]} {
    set_dont_use $delay_cells
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
