{
  "top": "bgc",
  "files": [
    "rtl/bgc_reset_sync.sv",
    "rtl/bgc_sync.sv",
    "rtl/bgc_clock_gate.sv",
    "rtl/bgc_sram_256x128.sv",
    "rtl/bgc_sram_64x256.sv",
    "rtl/bgc_sram_128x64.sv",
    "rtl/bgc_fifo_ram_64x64.sv",
    "rtl/bgc_cmd_fifo.sv",
    "rtl/bgc_config.sv",
    "rtl/bgc_fit_divider.sv",
    "rtl/bgc_fit_mac.sv",
    "rtl/bgc_fitter.sv",
    "rtl/bgc_link_state.sv",
    "rtl/bgc_match_column.sv",
    "rtl/bgc_match_min.sv",
    "rtl/bgc_matcher.sv",
    "rtl/bgc_mem_core.sv",
    "rtl/bgc_mem_noc.sv",
    "rtl/bgc_mem_port.sv",
    "rtl/bgc_stream_in.sv",
    "rtl/bgc_stream_out.sv",
    "rtl/bgc_tag_fifo.sv",
    "rtl/bgc_tile_cache.sv",
    "rtl/bgc_update_lane.sv",
    "rtl/bgc_warp.sv",
    "rtl/bgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bgc_tb",
    "files": [
      "tb/bgc_tb_pkg.sv",
      "tb/bgc_tb_axi_memory.sv",
      "tb/bgc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_both",
      "+test=config,mem_base",
      "+test=axi_error,error_abort,error_reset,error_blank",
      "+test=fallback,grid_step",
      "+test=limits",
      "+test=full_grid,grid_columns,grid_rows",
      "+test=burst",
      "+test=noc_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bgc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bgc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
