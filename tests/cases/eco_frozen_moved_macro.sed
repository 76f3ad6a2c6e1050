# ----------------------------------------------------------------------------
# eco_frozen_moved_macro.sed : bad input, first RAM moved east by one site
# ----------------------------------------------------------------------------
# expect: macro g_pair\[0\].u_pair.u_bank_even.u_macro: moved

/^ *- g_pair\\\[0\\\]\.u_pair\.u_bank_even\.u_macro fakeram_/s/+ FIXED ( 0 /+ FIXED ( 54 /
