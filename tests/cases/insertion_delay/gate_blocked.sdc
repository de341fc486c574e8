# expect: clock pins have no clock arrival
# the functional constraints with the clock stopped at the output FIFO's gate, so that its registers are never clocked
source constraints/hoverla_shp_func.sdc
set_disable_timing -from CLK -to GCLK [get_cells u_stream_out.u_output_gate.u_cell]
