# expect: a crossing misses timing
# cfg_clk reaches its pin 3 ns after pix_clk, far beyond what the crossings allow
set_clock_latency -source 3.0 [get_clocks cfg_clk]
