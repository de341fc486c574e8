# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
# both clocks come from the tester at the shift rate with aligned edges, so paths between them are timed as synchronous
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.24 [get_clocks {pix_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {pix_clk cfg_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ports
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready pix_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n scan_in[6] scan_in[7]}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[6] scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# scan shift
# shift mode: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers are bypassed so that the tester holds every register out of reset
set_case_analysis 1 [get_ports test_mode]

set_load 0.010 [all_outputs]

# transitions
set_max_transition 0.8 [current_design]

# tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set register_clock [at_mean_arrival cfg_clk]

set_input_delay {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
set_input_delay {*}$register_clock -max 10.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
