# ----------------------------------------------------------------------------
# uft_top_func.sdc : uft_top constraints, functional mode
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name clk  -period 909  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode

# scan shift off in functional use
set_case_analysis 0 [get_ports scan_en]
# reset synchronizer in use, test bypass off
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

# lookup key
set key_ports [get_ports {key_valid key_type[*] key_data[*] key_tag[*]}]
set_input_delay {*}$core -max 360 $key_ports
set_input_delay {*}$core -min 0   $key_ports

# lookup result
set result_ports [get_ports {res_valid res_hit res_error res_tag[*] res_data[*]}]
set_output_delay {*}$core -max 410 $result_ports
set_output_delay {*}$core -min 0   $result_ports

# learn
set learn_inputs [get_ports {lrn_valid lrn_data[*]}]
set_input_delay  {*}$core -max 455 $learn_inputs
set_input_delay  {*}$core -min 0   $learn_inputs
set_output_delay {*}$core -max 455 [get_ports lrn_ready]
set_output_delay {*}$core -min 0   [get_ports lrn_ready]

# AHB-Lite and interrupt
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay  {*}$fabric -max 1300 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1300 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# scan chains, chain 19 on hclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core   -max 300 $core_scan_in
set_input_delay  {*}$core   -min 0   $core_scan_in
set_output_delay {*}$core   -max 300 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_input_delay  {*}$fabric -max 300 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[19]}]

# ---------------------------------------------------------------- maintenance dispatch

# The dispatch loads its learn and command words one cycle before it raises a
# group's valid and holds them while that valid is up, so a group takes them
# at the second edge after they change. The dispatch unit bench asserts this
# in every cycle. The valids and readies stay single-cycle paths.
set dispatch_words [get_cells {u_dispatch.mnt_learn_key* u_dispatch.mnt_learn_dest* u_dispatch.mnt_learn_rows*
                               u_dispatch.mnt_cmd_op* u_dispatch.mnt_cmd_bank* u_dispatch.mnt_cmd_row*
                               u_dispatch.mnt_cmd_double* u_dispatch.mnt_cmd_data*}]
set group_words    [get_pins {u_group*/mnt_learn_key* u_group*/mnt_learn_dest* u_group*/mnt_learn_rows*
                              u_group*/mnt_cmd_op* u_group*/mnt_cmd_bank* u_group*/mnt_cmd_row*
                              u_group*/mnt_cmd_double* u_group*/mnt_cmd_data*}]
set_multicycle_path 2 -setup -from $dispatch_words -through $group_words
set_multicycle_path 1 -hold  -from $dispatch_words -through $group_words

# ---------------------------------------------------------------- crossings

source [file join [file dirname [info script]] uft_top_crossings.sdc]

# rst_n is asserted asynchronously and reaches only the reset synchronizer,
# so it is bounded like a crossing and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
