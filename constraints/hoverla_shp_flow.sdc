# scan_en and test_mode stay free, so that repair also sees shift paths
set ::test_ports_free 1
source $::env(CONSTRAINTS_DIR)/hoverla_shp_func.sdc

# both ports change only between tester cycles of the 40 ns shift clock, so their paths get five cycles of the capturing
# clock here and the flow builds no fast tree for them
set_multicycle_path 5 -setup -end -from [get_ports {scan_en test_mode}]
set_multicycle_path 4 -hold -end -from [get_ports {scan_en test_mode}]
