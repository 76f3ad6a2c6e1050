# ----------------------------------------------------------------------------
# uft_top_crossings.sdc : bounds between the core and fabric clocks
# ----------------------------------------------------------------------------

# The command handshake passes between clk and hclk through two-stage
# synchronizers and held command words that stay still until the synchronized
# toggle reads them. Every such path is bounded to one core period, which keeps
# the held words ahead of the toggle that qualifies them.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The two clocks have no phase relation, so a hold check between them means
# nothing. The bound above still holds every such path.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
