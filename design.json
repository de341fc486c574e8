{
  "top": "hoverla_shp",
  "files": [
    "rtl/shp_pkg.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_reset_sync.sv",
    "rtl/shp_sram.sv",
    "rtl/shp_linebuf.sv",
    "rtl/shp_window.sv",
    "rtl/shp_stream_in.sv",
    "rtl/shp_front.sv",
    "rtl/shp_band_filter.sv",
    "rtl/shp_delay_line.sv",
    "rtl/shp_bandpass.sv",
    "rtl/shp_square.sv",
    "rtl/shp_classify.sv",
    "rtl/shp_gain.sv",
    "rtl/shp_smooth.sv",
    "rtl/shp_combine.sv",
    "rtl/shp_sharpen.sv",
    "rtl/shp_stream_out.sv",
    "rtl/shp_axil.sv",
    "rtl/shp_regfile.sv",
    "rtl/hoverla_shp.sv"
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
      "tb/hoverla_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
