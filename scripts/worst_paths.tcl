# worst setup endpoints at the slow corner and worst hold endpoints at the fast corner, func mode, from a final
# netlist and sign-off's parasitics of that corner
# env: NETLIST, SPEF, CORNER (slow or fast), COUNT (endpoints), ENDPOINTS (optional file of pins to report as well)
set corner $::env(CORNER)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL worst_paths: CORNER must be slow or fast"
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

set check [expr {$corner eq "slow" ? "max" : "min"}]
puts "== worst $count [expr {$check eq "max" ? "setup" : "hold"}] endpoints, $corner corner"
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 -format end -digits 3

if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  puts "== listed endpoints"
  set handle [open $::env(ENDPOINTS)]
  while {[gets $handle name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "$name missing"
      continue
    }
    set path [find_timing_paths -path_delay $check -to $pin]
    if {$path eq ""} {
      puts "$name unconstrained"
      continue
    }
    puts [format "%s %.3f" $name [get_property $path slack]]
  }
  close $handle
}
