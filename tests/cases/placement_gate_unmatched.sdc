# ----------------------------------------------------------------------------
# placement_gate_unmatched.sdc : group constraints plus a port that is absent
# ----------------------------------------------------------------------------

source constraints/uft_group_func.sdc

# no such port on uft_group
set_input_delay 100 -clock clk [get_ports req_priority]
