# uft_group: one bank-group partition, placed four times under uft_top
# Port budgets of the partition boundary are the implementation's own split and are kept in signoff/uft_group.toml.

kind = "block"
kit = "asap7"
cells = 44000                      # twice the trial estimate of 22,000 cells

[limits]
ir_drop_pct = 0.5                  # this level's share of 2.5% per rail; uft_top has 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- goals

# outline frozen with the RTL: 160.92 x 194.40 um, the partition at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 31283
