# the margin leaves room for the detailed router, whose wires run longer than the global guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# netlist and wire parasitics of the global routes, for the idle power and insertion delay scripts
# (make stage-checks STAGE=5_1_grt); the estimate writes one SPEF for each corner
estimate_parasitics -global_routing -spef_file $::env(REPORTS_DIR)/5_1_grt.spef
write_verilog $::env(REPORTS_DIR)/5_1_grt.v
