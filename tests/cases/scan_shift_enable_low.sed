# ----------------------------------------------------------------------------
# scan_shift_enable_low.sed : bad input, one scan flop without shift enable
# ----------------------------------------------------------------------------
# input: OWN_NETLIST_uft_group
# make: scan-shift-group
# expect: SCAN FAIL chain

# Only the first scan flop is edited, and the rest of the file passes through.
/^ *SDFH/,/;$/{
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
