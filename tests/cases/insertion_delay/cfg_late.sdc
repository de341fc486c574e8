# expect: registers that take data from pix_clk clock
# the functional constraints with 0.3 ns of ideal latency on cfg_clk alone, so that the cfg_clk registers that take
# status from pix_clk clock after their senders by more than the plan's 0.1 ns
source constraints/hoverla_shp_func.sdc
set_clock_latency 0.3 [get_clocks cfg_clk]
