include = "signoff/hoverla_shp.limits.toml"
design = "design.json"
related_clocks = [["pix_clk", "cfg_clk"]]

[vars]
results = "build/flow/results/ihp-sg13g2/hoverla_shp/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hoverla_shp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoverla_shp_shift.sdc"]

[power]
workload = "test=sensor"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
