# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# cells added by repair join the supplies
global_connect
