# ----------------------------------------------------------------------------
# own_checks.mk : simulator command lines of the own checks
# ----------------------------------------------------------------------------

# Netlists and RTL both run in four states from X. The cell models carry no
# delays, so specify blocks are left out, and files without a timescale take
# the cell models' one.
#
# $(call own_simulate,TOP,LOG,FILES)
own_simulate = $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(1) $(3) > $(2) 2>&1
