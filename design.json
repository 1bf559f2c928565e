{
  "top": "itm",
  "files": [
    "rtl/itm_pkg.sv",
    "rtl/itm_arith_pkg.sv",
    "rtl/itm_tables_pkg.sv",
    "rtl/itm.sv",
    "rtl/itm_access_cdc.sv",
    "rtl/itm_color_matrix.sv",
    "rtl/itm_compressor.sv",
    "rtl/itm_config_cdc.sv",
    "rtl/itm_curve_generator.sv",
    "rtl/itm_curve_ram.sv",
    "rtl/itm_divider.sv",
    "rtl/itm_expansion.sv",
    "rtl/itm_flag_delay.sv",
    "rtl/itm_highlight_mask.sv",
    "rtl/itm_histogram.sv",
    "rtl/itm_linearizer.sv",
    "rtl/itm_luma.sv",
    "rtl/itm_luma_linebuf.sv",
    "rtl/itm_pq_encoder.sv",
    "rtl/itm_reset_tree.sv",
    "rtl/itm_rgb_linebuf.sv",
    "rtl/itm_ring_node.sv",
    "rtl/itm_ring_regs.sv",
    "rtl/itm_spatial.sv",
    "rtl/itm_sram_128x64_rf.sv",
    "rtl/itm_sram_256x256.sv",
    "rtl/itm_sram_256x32.sv",
    "rtl/itm_sram_256x64.sv",
    "rtl/itm_status_cdc.sv",
    "rtl/itm_sync.sv",
    "rtl/itm_tag_scrub.sv",
    "rtl/itm_video_in.sv",
    "rtl/itm_video_timing.sv",
    "rtl/itm_zone_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "itm_tb",
    "files": [
      "tb/itm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=short_blank",
      "+test=pix_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=stats",
      "+test=linked",
      "+test=workload",
      "+test=long_pause",
      "+test=scrub",
      "+test=last_mean",
      "+test=defects"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/itm.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/itm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
