# expect: clock pins over 2.70 ns at the slow corner
# the functional constraints with 3 ns of source latency on pix_clk, more than its whole insertion budget
source constraints/hoverla_shp_func.sdc
set_clock_latency -source 3.0 [get_clocks pix_clk]
