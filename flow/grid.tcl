# ----------------------------------------------------------------------------
# grid.tcl : power grid, supply pins and macro straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
foreach layer $GRID_RAILS {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width pitch offset} $GRID_STRAPS {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach {lower upper options} $GRID_CONNECTS {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$options eq "-" ? {} : $options}]
}

# ---------------------------------------------------------------- macro grids
set macro_grids {}
foreach {master lower upper options} $GRID_MACROS {
  if {$master ni $macro_grids} {
    lappend macro_grids $master
    define_pdn_grid -name grid_$master -voltage_domains CORE -macro -cells $master \
      -halo [list $MACRO_HALO_UM $MACRO_HALO_UM]
  }
  add_pdn_connect -grid grid_$master -layers [list $lower $upper] {*}[expr {$options eq "-" ? {} : $options}]
}

# Straps of a macro grid, where a macro's supply pins run parallel to every
# strap of the core grid above them.
if {[info exists GRID_MACRO_STRAPS]} {
  foreach {master layer width pitch offset} $GRID_MACRO_STRAPS {
    add_pdn_stripe -grid grid_$master -layer $layer -width $width -pitch $pitch -offset $offset
  }
}

pdngen -failed_via_report $build_dir/reports/grid_failed_vias.rpt
save_stage 2_3_grid
