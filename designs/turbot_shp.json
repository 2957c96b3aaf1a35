{
  "top": "turbot_shp",
  "files": [
    "rtl/shp_sync.sv",
    "rtl/shp_reset_sync.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_mux4.sv",
    "rtl/shp_sram_2p.sv",
    "rtl/shp_sram_1p.sv",
    "rtl/shp_input.sv",
    "rtl/shp_sorter.sv",
    "rtl/shp_overlap.sv",
    "rtl/shp_pairer.sv",
    "rtl/shp_pair_fifo.sv",
    "rtl/shp_sensor_cfg.sv",
    "rtl/shp_sensor.sv",
    "rtl/shp_link.sv",
    "rtl/shp_epoch.sv",
    "rtl/shp_merge.sv",
    "rtl/shp_outbuf.sv",
    "rtl/shp_ring.sv",
    "rtl/shp_ring_bridge.sv",
    "rtl/shp_watchdog.sv",
    "rtl/shp_reset_ctrl.sv",
    "rtl/shp_event_counter.sv",
    "rtl/shp_counters.sv",
    "rtl/turbot_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fe0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fe1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fe2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fe3",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "turbot_shp_tb",
    "files": [
      "tb/turbot_shp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=stop_fe2",
      "+test=resets",
      "+test=epoch",
      "+test=backpressure",
      "+test=skew",
      "+test=overlap",
      "+test=overflow",
      "+test=stall",
      "+test=pileup",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "shp_sensor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/turbot_shp/config.tcl",
    "sdc": [
      "sdc/turbot_shp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
