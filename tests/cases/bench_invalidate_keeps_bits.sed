# ----------------------------------------------------------------------------
# bench_invalidate_keeps_bits.sed : bad input, invalidation keeps data bits
# ----------------------------------------------------------------------------
# input: rtl/uft_maint.sv
# expect: expected 3000000000000000000000000000000, seen

# No make target runs this case. The testbench is built on a copy of rtl/ with
# this edit, and the learn, aging and age_copies runs must each fail on a
# TABLE_READ or TABLE_READ_RAW of an invalidated word.

s/^      changed_word = '0;$/      changed_word[F_VALID] = 1'b0;/
