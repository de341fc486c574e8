# Skew that the block allows between its pix_clk and cfg_clk pins, from the worst slacks of the paths that cross
# between the two clocks, func mode, one corner, a final netlist and sign-off's parasitics of that corner.
# The block's constraints create both clocks at their pins with aligned rising edges, so a cfg_clk edge that reaches
# its pin s ns late adds s to the setup slack of pix_clk -> cfg_clk paths and to the hold slack of cfg_clk -> pix_clk
# paths, and takes s from the other two; an early edge does the reverse. The allowed skew in each direction is the
# smaller of the two slacks that it takes from.
# env: NETLIST, SPEF, CORNER (slow or fast), EDIT (optional file sourced after the constraints, for the bad inputs)
set corner $::env(CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL crossing_skew: CORNER must be slow or fast"
  exit 1
}
lassign [dict get $libraries $corner] cells sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram
read_verilog $::env(NETLIST)
link_design hoverla_shp

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) constraints
source constraints/hoverla_shp_func.sdc
read_spef $::env(SPEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

proc worst {from to check} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL crossing_skew: no $check path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%s %-5s %s -> %s  slack %7.3f ns  %s -> %s" $::corner [expr {$check eq "max" ? "setup" : "hold"}] \
    $from $to $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

set pix_cfg_setup [worst pix_clk cfg_clk max]
set pix_cfg_hold [worst pix_clk cfg_clk min]
set cfg_pix_setup [worst cfg_clk pix_clk max]
set cfg_pix_hold [worst cfg_clk pix_clk min]
set late [expr {min($pix_cfg_hold, $cfg_pix_setup)}]
set early [expr {min($pix_cfg_setup, $cfg_pix_hold)}]
puts [format "FIGURE %s cfg_clk_late_ns %.3f" $corner $late]
puts [format "FIGURE %s cfg_clk_early_ns %.3f" $corner $early]
if {$late < 0 || $early < 0} {
  puts "FAIL crossing_skew: a crossing misses timing with the pins aligned"
  exit 1
}
puts "PASS crossing_skew $corner"
