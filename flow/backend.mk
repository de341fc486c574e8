# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The trunk script hands the
# tree builder its own argument list with these two values.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# buf_16 stages, about 0.11 ns each at the slow corner, that hold back ungated registers, the SRAMs and cfg_clk
export CTS_UNGATED_STAGES = 3
export CTS_SRAM_STAGES = 2
export CTS_CFG_STAGES = 7
export CTS_WIDE_GATE_FANOUT = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# routing
# the SRAM abstract gives its input pins no gate area, so each gets a diode before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# finishing
# decap cells break the kit's M1.b, so only plain fill is used
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
