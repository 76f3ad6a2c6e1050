# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- scan enable
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# ---------------------------------------------------------------- swap
# The scan flop has two more pins, so swapMaster refuses it: each flop is
# rebuilt under its own name. SDFH has QN only, like DFFHQN, so the
# functional wiring stays and every chain stage inverts.
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_net
  incr swapped
}

# ---------------------------------------------------------------- leftovers
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] && ![is_synchronizer [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

connect_supplies
write_def $build_dir/2_floorplan.def
save_stage 2_floorplan
