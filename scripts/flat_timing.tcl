# ----------------------------------------------------------------------------
# flat_timing.tcl : uft_top timed flat with its four groups
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set mode   $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set groups {u_group0 u_group1 u_group2 u_group3}
set failures {}

proc fail {message} {
  puts "FLAT FAIL $::mode $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input '$path'"
  }
}

# ---------------------------------------------------------------- inputs

set top_netlist   $::env(TOP_NETLIST)
set group_netlist $::env(GROUP_NETLIST)
set sdc_file      $::env(SDC_FILE)
foreach path [list $top_netlist $group_netlist $sdc_file] {
  need_file $path
}

set top_spef   $::env(TOP_SPEF)
set group_spef $::env(GROUP_SPEF)
need_file $top_spef
need_file $group_spef

# ---------------------------------------------------------------- libraries

foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no $family $vt library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAM views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
  need_file $platform_dir/lib/NLDM/$macro.lib
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- design

# The group's own netlist defines uft_group, so each copy is linked as
# real cells. Its abstract Liberty is never read here.
read_verilog $group_netlist
read_verilog $top_netlist
link_design uft_top

# Every master must be a module of the two netlists or a timed library cell.
# Taps, fillers and decaps have no timing view and are left out.
set modules {}
set masters {}
foreach netlist [list $group_netlist $top_netlist] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+\\?([\w$]+)} $text] {
    lappend modules $name
  }
  foreach {-> name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(} $text] {
    dict set masters $name 1
  }
}
set untimed {}
foreach name [dict keys $masters] {
  if {$name in $modules || $name in {module input output inout wire assign}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "no timing model for [join [lsort $untimed] {, }]"
}
foreach group $groups {
  if {![llength [get_cells -quiet $group/*]]} {
    fail "$group is linked without its netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical * -filter "is_hierarchical == false"]]
puts "FLAT design: $leaf_count leaf cells"

# ---------------------------------------------------------------- parasitics

read_spef $top_spef
foreach group $groups {
  read_spef -path $group $group_spef
}

# Drivers without a load and tie cells carry no timing, and an estimate
# from placement leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "unparsed parasitics annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
  } else {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}
puts "FLAT parasitics: $top_spef, and $group_spef in each group"

# ---------------------------------------------------------------- constraints

# With a clock tree, port delays count from the mean arrival at the
# registers and clocks are propagated. A placed netlist has no tree yet, so
# its clocks stay ideal.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "FLAT note: no clock tree, clocks are ideal"
}

# The table SRAMs inside the groups keep the doubled derate that the group's
# own constraints give them, because they too have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- reports

file mkdir $report_dir
set base $report_dir/${mode}_${corner}
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -sort_by_slack -group_path_count 20 -fields {fanout cap slew} -digits 3 \
    > $base.$check.rpt
  with_output_to_variable worst { report_worst_slack -$delay -digits 4 }
  with_output_to_variable total { report_tns -$delay -digits 4 }
  if {![regexp {worst slack[^-0-9]*(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $worst] -> wns]} {
    fail "unparsed $check report '[string trim $worst]'"
  }
  if {![regexp {tns[^-0-9]*(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $total] -> tns]} {
    fail "unparsed $check report '[string trim $total]'"
  }

  set handle [open $base.$check.rpt]
  set paths [read $handle]
  close $handle
  if {![regexp -line {^Endpoint: (\S+)} $paths -> endpoint]} {
    fail "no $check path in $base.$check.rpt"
  }

  set result [expr {$wns < 0 ? "FAIL" : "PASS"}]
  puts [format "FLAT %-4s %-6s %-3s %-6s wns %9.1f ps  tns %11.1f ps  at %s" \
    $result $mode $corner $check $wns $tns $endpoint]
  if {$wns < 0} {
    lappend failures $check
  }
}

if {[llength $failures]} {
  exit 1
}
