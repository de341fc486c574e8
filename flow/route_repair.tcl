set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
# The global router's estimate misses the coupling of long Metal2 and Metal3 nets, so a few window select nets came
# out of detailed routing with over 0.2 pF and 3 ns of slew. They are repaired here against the extracted values.
# This runs in the detailed router's own session, because a router that reads these wires back from a database stops
# on the short diagonal jogs at the SRAM pins (DRT-1010).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_repair.spef

# cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The sign-off extraction reads about 12% more capacitance at the slow corner, so slew and capacitance are repaired
# with a 15% margin, as in the earlier stages. Setup is repaired to 0.1 ns. A larger setup margin and the buffering of
# every wire over 600 um made the routed design worse (route 3): the resizer judges each net that it has just changed
# without any wire (EST-0027), and the rerouted nets came back longer than it assumed. The SRAM inputs have drivers
# of their own from placement on, and the window select nets are local since the select register was split by buffer.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint -verbose
# the route stage drops the flow's slack margins, so the hold margin of the earlier stages is given here
repair_timing -setup_margin 0.1 -hold_margin 0.05 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

# wires of every net on a new, moved or resized cell are removed, so that both routers take them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "[dict size $touched] nets rerouted after repair"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
# antenna rounds
# one round can leave a net over the limit when its diode lands on a new jumper, so the repair runs until the check
# is clean or four rounds have gone by
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
}
utl::info FLW 991 "antenna repair ended after $round rounds"
