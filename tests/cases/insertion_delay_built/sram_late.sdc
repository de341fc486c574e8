# expect: ns before its read registers at the slow corner, not
# the functional constraints with the late delay of the cell that drives each SRAM clock pin derated four times, so
# that the SRAMs clock about as late as their read registers instead of the plan's 0.3 ns before them; for a
# database with a built tree
source constraints/hoverla_shp_func.sdc
foreach pin [get_pins -hierarchical */A_CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_timing_derate -cell_delay -late 4.0 [get_cells -of_objects $driver]
}
