# expect: unconstrained endpoint
# one stream output without a budget
source $::env(CONSTRAINTS_DIR)/hoverla_shp_func.sdc
unset_output_delay -clock pix_clk [get_ports m_axis_tvalid]
