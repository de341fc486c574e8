include = ["signoff/hoverla_shp.limits.toml"]
name = "hoverla_shp_memtest"
design = "eco/design.json"
related_clocks = [["pix_clk", "cfg_clk"]]

[vars]
results = "build/flow/results/ihp-sg13g2/hoverla_shp/memtest"
frozen = "build/flow/results/ihp-sg13g2/hoverla_shp/base"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the kit's behavioural core behind a wrapper that injects the bench's faults and checks the A_BIST_EN rule
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/src/tb/shp_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hoverla_shp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoverla_shp_shift.sdc"]

[timing]
max_slew_ns = 0.8

[power]
workload = "test=sensor"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "output pixel bits [15:10] are 0 by the interface specification, and the bus answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "input pixel bits [15:10] and address bits [1:0] are ignored by the interface specification"

# release 1.1's goal on the sign-off workload
[[goal]]
figure = "power_mw"
max = 41.85

# release 1.2 is laid out again on release 1.1's floorplan, so that its abstract drops into the chip in place of
# release 1.1's: the ports, their shapes and order and the outline stay release 1.1's
[frozen]
start = "$frozen/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the chip with the same abstract; the cells inside are placed and routed again"
