# ----------------------------------------------------------------------------
# handoff_timing.tcl : hand-off timing report of one mode and corner
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set report    $::env(REPORT)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set mode_file $::env(MODE_FILE)
set crossings [expr {[info exists ::env(CROSSINGS)] ? $::env(CROSSINGS) : ""}]
source $::env(SETTINGS)
if {[info exists ::env(BLOCK_LIBS)]} {
  set BLOCK_LIBS $::env(BLOCK_LIBS)
}

proc fail {message} {
  puts "handoff timing $::mode $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input '$path'"
  }
}

need_file $mode_file
source $mode_file
foreach path [concat [list $netlist $spef] $sdc_files $crossings] {
  need_file $path
}

# ---------------------------------------------------------------- libraries

# One corner a session, because a second corner's views mix into the first.
set libraries {}
set vt_names {R RVT L LVT SL SLVT}
foreach flavour $VT_FLAVOURS {
  set vt [dict get $vt_names $flavour]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no $family $vt library at $corner"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries {*}$MACRO_LIBS
if {[info exists BLOCK_LIBS]} {
  foreach lib $BLOCK_LIBS {
    lappend libraries [string map [list @CORNER@ $corner] $lib]
  }
}
foreach lib $libraries {
  need_file $lib
  read_liberty $lib
}

# ---------------------------------------------------------------- design

read_verilog $netlist
link_design $DESIGN_NAME

# The SDC measures port delays from the mean clock arrival, which needs the
# wires. The SPEF is read again after the SDC, because a port load set after
# the first read is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------- report file

set handle [open $report w]

proc emit {text} {
  puts $::handle $text
}

proc title {text} {
  emit ""
  emit [string repeat = 78]
  emit $text
  emit [string repeat = 78]
  emit ""
}

proc capture {script} {
  uplevel 1 [list with_output_to_variable ::captured $script]
  emit [string trimright $::captured]
}

proc ps {value} {
  if {abs($value) > 1e29} {
    return "      none"
  }
  format "%10.1f" $value
}

proc worst_path {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}

proc path_ends {path} {
  format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

emit "$DESIGN_NAME timing, mode $mode, corner $corner"
emit ""
emit [format "%-12s %s" netlist $netlist]
emit [format "%-12s %s" parasitics $spef]
foreach sdc $sdc_files {
  emit [format "%-12s %s" constraints $sdc]
}
foreach lib $libraries {
  emit [format "%-12s %s" liberty $lib]
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed parasitics annotation report"
}
emit ""
emit "Drivers without parasitics, as report_parasitic_annotation counts them: $unannotated"

# ---------------------------------------------------------------- summary

title "1 Summary"

emit [format "%-8s %10s" clock period_ps]
foreach clock [all_clocks] {
  emit [format "%-8s %10.1f" [get_name $clock] [get_property $clock period]]
}
emit ""

emit [format "%-8s %10s %12s" check wns_ps tns_ps]
emit [format "%-8s %s %12.1f" setup [ps [worst_slack -max]] [total_negative_slack -max]]
emit [format "%-8s %s %12.1f" hold [ps [worst_slack -min]] [total_negative_slack -min]]
emit ""

emit [format "%-20s %10s" violation count]
emit [format "%-20s %10d" setup [sta::endpoint_violation_count max]]
emit [format "%-20s %10d" hold [sta::endpoint_violation_count min]]
emit [format "%-20s %10d" "max slew" [sta::max_slew_violation_count]]
emit [format "%-20s %10d" "max capacitance" [sta::max_capacitance_violation_count]]
emit [format "%-20s %10d" "max fanout" [sta::max_fanout_violation_count]]
emit ""
capture { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# ---------------------------------------------------------------- ports

title "2 Ports against their budgets"

emit "Budgets are the outside delay in ns, least and most. The delay column is"
emit "the external delay of the worst setup path in ps, as the SDC sets it."
emit ""

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

emit [format "%-24s %-6s %-12s %8s %10s %10s  %s" ports side budget_ns delay_ps setup_ps hold_ps "worst setup path"]
set port_paths {}
foreach entry $port_budgets {
  set names [dict get $entry names]
  foreach {side direction from} {input input from output output to} {
    set budget [dict get $entry $side]
    if {![llength $budget]} {
      continue
    }
    set ports {}
    foreach port [get_ports -quiet $names] {
      if {[get_property $port direction] eq $direction && [get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    set label [join $names " "]
    set range [format "%.3f-%.3f" {*}$budget]
    set optional [expr {[dict get $entry optional] ? ", an optional budget" : ""}]
    if {![llength $ports]} {
      emit [format "%-24s %-6s %-12s %s" $label $side $range "no port matches$optional"]
      continue
    }
    set setup [worst_path $from $ports max]
    set hold  [worst_path $from $ports min]
    if {$setup eq "" && $hold eq ""} {
      emit [format "%-24s %-6s %-12s %s" $label $side $range "no timed path$optional"]
      continue
    }
    set delay "-"
    set setup_slack 1e30
    set hold_slack 1e30
    set ends "-"
    if {$setup ne ""} {
      set setup_slack [get_property $setup slack]
      set ends [path_ends $setup]
      with_output_to_variable text { report_checks -$from $ports -path_delay max -digits 3 -fields {slew cap fanout} }
      if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(input|output) external delay} $text -> value]} {
        set delay [format "%.1f" [expr {abs($value)}]]
      }
      lappend port_paths "$label, $side, setup" $text
    }
    if {$hold ne ""} {
      set hold_slack [get_property $hold slack]
      with_output_to_variable text { report_checks -$from $ports -path_delay min -digits 3 -fields {slew cap fanout} }
      lappend port_paths "$label, $side, hold" $text
    }
    emit [format "%-24s %-6s %-12s %8s %s %s  %s" $label $side $range $delay [ps $setup_slack] [ps $hold_slack] $ends]
  }
}

foreach {label text} $port_paths {
  emit ""
  emit "---- $label"
  emit [string trimright $text]
}

# ---------------------------------------------------------------- crossings

title "3 Crossings between clocks"

if {$crossings eq ""} {
  emit "This level has one clock, so its constraints set no crossing bound."
} else {
  emit "Bounds are the set_max_delay lines of $crossings."
  emit ""
  emit [format "%-32s %8s %10s  %s" crossing bound_ps slack_ps "worst path"]
  set bound_handle [open $crossings]
  set crossing_paths {}
  foreach line [split [read $bound_handle] \n] {
    if {![regexp {^\s*set_max_delay\s+(\S+)\s} $line -> bound]} {
      continue
    }
    if {![regexp {\-from\s+(\[[^\]]*\])} $line -> from_text] || ![regexp {\-to\s+(\[[^\]]*\])} $line -> to_text]} {
      fail "unparsed bound '$line'"
    }
    set from [subst $from_text]
    set to   [subst $to_text]
    set label "[get_name $from] to [get_name $to]"
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      emit [format "%-32s %8.1f %10s  %s" $label $bound "-" "no timed path"]
      continue
    }
    emit [format "%-32s %8.1f %s  %s" $label $bound [ps [get_property $path slack]] [path_ends $path]]
    with_output_to_variable text { report_checks -from $from -to $to -path_delay max -digits 3 -fields {slew cap fanout} }
    lappend crossing_paths $label $text
  }
  close $bound_handle
  if {![llength $crossing_paths]} {
    fail "no set_max_delay line in $crossings"
  }
  foreach {label text} $crossing_paths {
    emit ""
    emit "---- $label"
    emit [string trimright $text]
  }
}

# ---------------------------------------------------------------- clock groups

title "4 Worst paths of each clock group"

emit "---- setup"
capture { report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} }
emit ""
emit "---- hold"
capture { report_checks -path_delay min -group_path_count 5 -digits 3 -fields {slew cap fanout} }

close $handle
puts [format "handoff timing %s %s %s: setup %.1f ps, hold %.1f ps, written to %s" \
  $DESIGN_NAME $mode $corner [worst_slack -max] [worst_slack -min] $report]
