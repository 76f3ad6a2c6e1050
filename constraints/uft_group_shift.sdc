# ----------------------------------------------------------------------------
# uft_group_shift.sdc : uft_group constraints, scan shift mode
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test controls held as the tester drives them in shift
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- electrical

source [file join [file dirname [info script]] uft_ocv.sdc]

# The table SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- ports

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set group_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set_input_delay  {*}$core -max 3000 $group_inputs
set_input_delay  {*}$core -min 0    $group_inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
