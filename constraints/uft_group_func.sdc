# ----------------------------------------------------------------------------
# uft_group_func.sdc : uft_group constraints, functional mode
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode

# scan shift off in functional use
set_case_analysis 0 [get_ports scan_en]
# test controls held at their functional value
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- electrical

source [file join [file dirname [info script]] uft_ocv.sdc]

# The table SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- ports

# The top's transport buses get 60% of the period on either side, so an
# input arrives at 545 ps and an output must leave the group by 364 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# lookup request, maintenance, configuration, reset and scan inputs
set group_inputs [get_ports {rst_n req_* mnt_learn_valid mnt_learn_key[*] mnt_learn_dest[*] mnt_learn_rows[*]
                             mnt_cmd_valid mnt_cmd_op[*] mnt_cmd_bank[*] mnt_cmd_row[*] mnt_cmd_double
                             mnt_cmd_data[*] cfg_age_interval[*] scan_in[*]}]
set_input_delay {*}$core -max 545 $group_inputs
set_input_delay {*}$core -min 0   $group_inputs

# lookup response, maintenance and scan outputs
set group_outputs [get_ports {rsp_* mnt_learn_ready mnt_cmd_ready mnt_done mnt_rdata[*] mnt_status[*]
                              mnt_events[*] mnt_init_done scan_out[*]}]
set_output_delay {*}$core -max 545 $group_outputs
set_output_delay {*}$core -min 0   $group_outputs
