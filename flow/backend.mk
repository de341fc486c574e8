# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The trunk script hands the
# tree builder its own argument list with these two values.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# Above the gates, pix_clk and cfg_clk run at full rate in every workload, so the cells there are sized to their
# loads: buf_4 for the trees to registers and for the stages, buf_8 for the trees to the clock gates, which set the
# insertion delay of the gated registers. Release 1.0 had buf_16 everywhere, 62% of its idle power. The gated
# branches keep buf_16, as in release 1.0, so that the insertion delay and balance below the gates stay as they were.
export CTS_TREE_BUFFERS = sg13g2_buf_4
export CTS_GATE_TREE_BUFFER = sg13g2_buf_8
export CTS_SRAM_TREE_BUFFER = sg13g2_buf_16
export CTS_STAGE_CELL = sg13g2_buf_4
export CTS_GATED_BUFFER = sg13g2_buf_16
# Stages bring the branches of each tap to one arrival (clock_trunk.tcl), about 0.13 ns each at the slow corner.
# With buf_4 trees above the gates the gate trees grew slower, so the gates need one stage (two in release 1.0), the
# ungated registers on port paths one (three), and the SRAMs one (two). A tap with fewer ungated registers than
# CTS_MIN_UNGATED drives them from one buf_4 outside the tree.
export CTS_GATE_STAGES = 1
export CTS_WIDE_GATE_STAGES = 3
export CTS_PORT_STAGES = 1
export CTS_MIN_UNGATED = 8
# the plan's SRAM clock lead over the read registers, and how close post_cts.tcl brings each clock offset to its
# target at the slow corner
export SRAM_CLOCK_LEAD = 0.3
export CLOCK_OFFSET_TOLERANCE = 0.03
export CTS_SRAM_STAGES = 1
# cfg_clk follows the active registers, which take its settings (plan: within 0.1 ns at both corners). With buf_8
# trees to its gates, seven stages leave +0.024 ns at slow and +0.082 ns at fast at placement. Extraction has read
# this balance about 0.06 ns lower than the placement estimate (route 7). The ungated cfg_clk registers take one more
# stage and a buf_4 tree of their own, which leaves them 0.2 ns after the cfg_clk mean.
export CTS_CFG_STAGES = 7
export CTS_CFG_UNGATED_STAGES = 1
export CTS_WIDE_GATE_FANOUT = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# routing
# the SRAM abstract gives its input pins no gate area, so each gets a diode before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# The repair after global routing stopped in the router with GRT-0183 (heap underflow during 3D maze routing) on a
# hold buffer's net to two SRAM input drivers, a fault of this OpenROAD version (post_cts.tcl now keeps such nets from
# repair). The route repair after detailed routing (route_repair.tcl) repairs slew, capacitance, setup and hold on
# extracted parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# finishing
# decap cells break the kit's M1.b, so only plain fill is used
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
