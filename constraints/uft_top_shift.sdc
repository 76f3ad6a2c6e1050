# ----------------------------------------------------------------------------
# uft_top_shift.sdc : uft_top constraints, scan shift mode
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The reset bypass of test_mode serves capture only, with rst_n held by the
# tester. Shift is timed with the synchronizer in the path, so rst_n reaches
# only its two flops, as in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- electrical

source [file join [file dirname [info script]] uft_ocv.sdc]

# The result-table SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- ports

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core-clock ports, chains 0 to 18 among them
set core_inputs  [get_ports {key_valid key_type[*] key_data[*] key_tag[*] lrn_valid lrn_data[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {res_valid res_hit res_error res_tag[*] res_data[*] lrn_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# fabric-clock ports, chain 19 among them
set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                               ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[19]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[19]}]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ---------------------------------------------------------------- crossings

source [file join [file dirname [info script]] uft_top_crossings.sdc]

# rst_n is asserted asynchronously and reaches only the reset synchronizer,
# so it is bounded like a crossing, as in the functional mode, and has no
# hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
