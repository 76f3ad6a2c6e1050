# ----------------------------------------------------------------------------
# reset_xcheck_result_valid.sed : bad input, res_valid without reset
# ----------------------------------------------------------------------------
# input: rtl/uft_result.sv
# make: reset-xcheck
# expect: RESET X power-up: res_valid

/^      res_valid <= 1'b0;$/d
