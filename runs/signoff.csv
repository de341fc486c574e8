name,figure,value
hoverla_shp,bench_idle_end_ns,82320
hoverla_shp,bench_idle_start_ns,2320
hoverla_shp,bench_sustained_end_ns,193216
hoverla_shp,bench_sustained_start_ns,336
hoverla_shp,bench_throughput_ppm,1e+06
hoverla_shp,cell_area_um2,831218
hoverla_shp,core_area_um2,2.53835e+06
hoverla_shp,die_area_um2,2.6085e+06
hoverla_shp,excepted_endpoints,0
hoverla_shp,exceptions,4
hoverla_shp,hold_slack_ns,0.078509
hoverla_shp,period_ns,8
hoverla_shp,power_mw,39.8907
hoverla_shp,setup_slack_ns,0.39694
hoverla_shp,synth_cells,48544
hoverla_shp,timed_endpoints,23354
hoverla_shp,wire_length_um,2.231e+06
hoverla_shp_memtest,bench_idle_end_ns,82320
hoverla_shp_memtest,bench_idle_start_ns,2320
hoverla_shp_memtest,bench_memtest_cycles,11268
hoverla_shp_memtest,bench_sustained_end_ns,193216
hoverla_shp_memtest,bench_sustained_start_ns,336
hoverla_shp_memtest,bench_throughput_ppm,1e+06
hoverla_shp_memtest,cell_area_um2,848014
hoverla_shp_memtest,core_area_um2,2.53835e+06
hoverla_shp_memtest,die_area_um2,2.6085e+06
hoverla_shp_memtest,excepted_endpoints,0
hoverla_shp_memtest,exceptions,4
hoverla_shp_memtest,hold_slack_ns,0.049886
hoverla_shp_memtest,period_ns,8
hoverla_shp_memtest,power_mw,39.98
hoverla_shp_memtest,setup_slack_ns,0.155478
hoverla_shp_memtest,synth_cells,49311
hoverla_shp_memtest,timed_endpoints,23814
hoverla_shp_memtest,wire_length_um,2.33821e+06
