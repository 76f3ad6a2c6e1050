# ----------------------------------------------------------------------------
# uft_ocv.sdc : port drivers, loads and on-chip variation
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- drivers and loads

# Hardened views are written with ::no_port_drivers set, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
