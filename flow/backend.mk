# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The trunk script hands the
# tree builder its own argument list with these two values.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# buf_16 stages, about 0.11 ns each at the slow corner, that bring the branches of the trunk to one arrival
# (clock_trunk.tcl). In sign-off of route 3 the ungated pix_clk registers clocked 0.52 to 0.60 ns after the pix_clk
# mean, past the port register limit of 0.5 ns, with three stages before them and none before the gates. Fewer
# stages there could not close that, since the tree builder gives them a tree about as deep whatever the stages
# (one stage: 2.41 to 2.46 ns, none: 1.70 ns, at placement), so the gated branches are held back instead: two stages
# before the gates and three before the gate of the active registers. The ungated registers on port paths have a
# tree of their own, and one stage before it left them 0.40 to 0.49 ns ahead of the mean; three stages take about
# 0.25 ns each there. A tap with fewer ungated registers than CTS_MIN_UNGATED drives them from one buf_4 outside
# the tree. cfg_clk follows the active registers, which take its settings (plan: within 0.1 ns): nine stages left
# them 0.088 ns apart once routed (route 6), eight gave +0.055 ns at placement and -0.002 ns at sign-off (route 7).
# Its few ungated registers get four more stages, as they clocked 0.69 ns ahead of the cfg_clk mean. Two stages
# before the SRAMs keep each ahead of its planned lead, and clock_offsets.tcl adds the rest.
export CTS_GATE_STAGES = 2
export CTS_WIDE_GATE_STAGES = 3
export CTS_PORT_STAGES = 3
export CTS_MIN_UNGATED = 8
# the plan's SRAM clock lead over the read registers, and how close post_cts.tcl brings each clock offset to its
# target at the slow corner
export SRAM_CLOCK_LEAD = 0.3
export CLOCK_OFFSET_TOLERANCE = 0.03
export CTS_SRAM_STAGES = 2
export CTS_CFG_STAGES = 8
export CTS_CFG_UNGATED_STAGES = 4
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
