source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# the constraints as read, with the port budgets already resolved against this tree, so that the copy needs no
# helper script
if {$::env(CORNERS) eq "slow"} {
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/hoverla_shp.sdc
}

# the model's arcs start at the ports, so the source latency and the assumed drivers stay out of them
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/hoverla_shp_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/hoverla_shp.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/hoverla_shp.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(HANDOFF_DIR)/hoverla_shp.spef
}
