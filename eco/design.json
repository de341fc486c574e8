{
  "top": "hoverla_shp",
  "files": [
    "build/eco/src/rtl/shp_pkg.sv",
    "build/eco/src/rtl/shp_clock_gate.sv",
    "build/eco/src/rtl/shp_reset_sync.sv",
    "build/eco/src/rtl/shp_sram.sv",
    "build/eco/src/rtl/shp_linebuf.sv",
    "build/eco/src/rtl/shp_window.sv",
    "build/eco/src/rtl/shp_stream_in.sv",
    "build/eco/src/rtl/shp_front.sv",
    "build/eco/src/rtl/shp_band_filter.sv",
    "build/eco/src/rtl/shp_delay_line.sv",
    "build/eco/src/rtl/shp_bandpass.sv",
    "build/eco/src/rtl/shp_square.sv",
    "build/eco/src/rtl/shp_classify.sv",
    "build/eco/src/rtl/shp_gain.sv",
    "build/eco/src/rtl/shp_smooth.sv",
    "build/eco/src/rtl/shp_combine.sv",
    "build/eco/src/rtl/shp_sharpen.sv",
    "build/eco/src/rtl/shp_stream_out.sv",
    "build/eco/src/rtl/shp_axil.sv",
    "build/eco/src/rtl/shp_regfile.sv",
    "build/eco/src/rtl/shp_memory_test.sv",
    "build/eco/src/rtl/hoverla_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoverla_shp_tb",
    "files": [
      "build/eco/src/tb/shp_sram_faults.sv",
      "build/eco/src/tb/hoverla_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sensor",
      "+test=idle",
      "+test=backpressure",
      "+test=update",
      "+test=errors",
      "+test=truncated",
      "+test=pix_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=sizes",
      "+test=edges",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hoverla_shp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_ppm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
