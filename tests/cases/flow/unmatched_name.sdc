# expect: STA-0366
# a load on a port that does not exist
source $::env(CONSTRAINTS_DIR)/hoverla_shp_func.sdc
set_load 0.010 [get_ports m_axis_tdata_bus]
