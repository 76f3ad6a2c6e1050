# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one Twiner-UFT level
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# ---------------------------------------------------------------- libraries

# The list comes from tools.mk, RVT first because the first library sets the
# time unit (ps), then the group's view at the top, then the SRAMs in ns.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# DFFHQx4 has no scan twin and the falling-edge and latch cells have no place
# here, so every register maps to DFFHQN and can be swapped to SDFH later.
# DFFASRHQNx1 stays usable for the reset synchronizer, which is off the chains.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_* DFFLQ*_ASAP7_* DHL*_ASAP7_* DLL*_ASAP7_*
    SDF*_ASAP7_*
}

# ---------------------------------------------------------------- settings

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity so that the RTL check and the
# equivalence checker pair them, and constant or equal registers are kept.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The hash and check-bit loops are written bit by bit and come out as XOR
# chains of 45 gates unless they are rebuilt as trees.
set_design_rules -rebuild {parities chains}

# SLVT is priced well above its twins, so it is taken only where a path
# needs it. The share is measured below against the 28% limit.
set_layout_estimate -figures {leak_price 0.6}

# ---------------------------------------------------------------- design

foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
# The SEC-DED units are built each by itself, with the ports of the text, so
# that a tree that differs only in another unit (the static-first ECO patches
# the hit select) rebuilds them gate for gate and an equivalence proof meets
# two correction networks of the same form. They hold no registers, so the
# flat netlist keeps every register name.
if {$top eq "uft_group"} {
    set_keep_hierarchy -ports uft_ecc_decode uft_ecc_encode
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The hit select is where the static-entry ECO adds its logic, so the paths
# into its output registers are built with 100 ps in hand.
if {$top eq "uft_group"} {
    set_path_margin 100 -to [get_cells u_hit_select.rsp_*]
}

# ---------------------------------------------------------------- build

synthesize -stages $out_dir/synth_stages

# ---------------------------------------------------------------- results

write_netlist -flat -paths $out_dir/synth.v
report_results                  > $out_dir/synth_results.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt
report_worst_slack -max         > $out_dir/synth_slack.txt
if {$top eq "uft_group"} {
    report_checks -to [get_cells u_hit_select.rsp_*] > $out_dir/synth_select_path.txt
}

# threshold mix
set counts {RVT 0 LVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default        { dict incr counts other }
    }
}
set library_cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set mix [open $out_dir/synth_vt.txt w]
dict for {vt count} $counts {
    puts $mix [format "%-6s %8d" $vt $count]
}
puts $mix [format "%-6s %7.1f%%" SLVT [expr {100.0 * [dict get $counts SLVT] / max(1, $library_cells)}]]
close $mix
