# uft_top: the shared top with four uft_group partitions and the result table

kind = "block"
kit = "asap7"
cells = 34000                      # twice the trial estimate of 17,000 cells at this level

[timing]
max_delay_ns = 0.9                 # crossings between clk and hclk, and the asynchronous core reset

[limits]
ir_drop_pct = 2.0                  # this level's share of 2.5% per rail; uft_group has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# ---------------------------------------------------------------- clocks

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# fabric clock, functional
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# both clock ports in scan shift
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports, functional

# lookup key
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

# lookup result
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.41]

# learn interface; the learn arbiter sits farther away
[[timing.port]]
name = ["lrn_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AHB-Lite and interrupt on hclk
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

# scan ports in functional mode, if the SDC times them
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
optional = true

# ---------------------------------------------------------------- ports, scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ---------------------------------------------------------------- drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- goals

# line rate: 893M lookups/s, from the workload run's 'FIGURE lookup_mlps' line
[[goal]]
figure = "bench_lookup_mlps"
min = 893

# outline frozen with the RTL: four partitions at 50% utilization, 10.15 um channels,
# the south strip and the west column; 699.19 x 266.49 um
[[goal]]
figure = "die_area_um2"
max = 186330
