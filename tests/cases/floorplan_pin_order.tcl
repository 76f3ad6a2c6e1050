# ----------------------------------------------------------------------------
# floorplan_pin_order.tcl : bad input, response pins planned first
# ----------------------------------------------------------------------------

# expect: pins
set PIN_PLAN             {south rsp_ req_ mnt_ cfg_ clk rst_n scan_en test_mode scan_in scan_out}
