# ----------------------------------------------------------------------------
# scan_shift_open_link.sed : bad input, one scan input tied low
# ----------------------------------------------------------------------------
# input: OWN_NETLIST_uft_group
# make: scan-shift-group
# expect: reaches 0 scan inputs

# Only the first scan flop is edited, and the rest of the file passes through.
/^ *SDFH/,/;$/{
  s/\.SI([^)]*)/.SI(1'b0)/
  t rest
}
b
:rest
n
b rest
