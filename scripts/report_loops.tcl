# worst paths through the two one-pixel loops and the SRAM read, slow corner
# env: NETLIST, SPEF (slow corner, from the sign-off extraction)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design hoverla_shp

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) constraints
source constraints/hoverla_shp_func.sdc
read_spef $::env(SPEF)

puts "== class loop"
report_checks -from [get_cells -hierarchical *pixel_class*] -to [get_cells -hierarchical *pixel_class*] -format full_clock_expanded -digits 3

puts "== smoother loop"
report_checks -from [get_cells -hierarchical *u_smooth.gain*] -to [get_cells -hierarchical *u_smooth.gain*] -format full_clock_expanded -digits 3

puts "== sram read"
report_checks -from [get_cells -hierarchical *u_macro*] -format full_clock_expanded -digits 3
