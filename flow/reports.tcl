# ----------------------------------------------------------------------------
# reports.tcl : timing, area and hold-cell reports of a stage
# ----------------------------------------------------------------------------

proc write_report {file script} {
  uplevel 1 [list with_output_to_variable ::report_text $script]
  set handle [open $file w]
  puts -nonewline $handle $::report_text
  close $handle
  puts -nonewline $::report_text
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc instance_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# ---------------------------------------------------------------- hold cells on SRAM inputs
# Counts the cells added since the snapshot that stand in a chain of
# buffers and delay cells ending on an SRAM data, address or enable pin.
proc count_sram_hold_cells {before file} {
  set found [dict create]
  set pins 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::SRAM_MASTERS} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::SRAM_CLOCK_PIN} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [dict exists $before [$driver getName]]
            || ![regexp {^(BUF|HB|DLY)} [[$driver getMaster] getName]]} {
          break
        }
        dict set found [$driver getName] [[$driver getMaster] getName]
        set net ""
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT" && ![$input isSpecial]} {
            set net [$input getNet]
          }
        }
        if {$net eq "" || $net eq "NULL"} {
          break
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "SRAM input pins        %6d" $pins]
  puts $handle [format "hold cells on them     %6d" [dict size $found]]
  set masters [dict create]
  dict for {name master} $found {
    dict incr masters $master
  }
  dict for {master count} $masters {
    puts $handle [format "  %-28s %6d" $master $count]
  }
  close $handle
  puts "hold cells on SRAM inputs: [dict size $found] on $pins pins"
}

# ---------------------------------------------------------------- stage reports
proc stage_reports {stage scenes} {
  set dir $::build_dir/reports
  write_report $dir/${stage}_timing.rpt {
    foreach scene $scenes {
      puts "==================== $scene"
      report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
      report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3
    }
  }
  write_report $dir/${stage}_summary.rpt {
    foreach scene $scenes {
      puts [format "%-4s setup WNS %9.3f  TNS %11.3f  hold WNS %9.3f  TNS %11.3f" $scene \
        [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
        [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
    }
    report_clock_skew -digits 3
    report_clock_latency -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
}
