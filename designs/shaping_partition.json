{
  "top": "shaping_partition",
  "files": [
    "rtl/kpalime_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_watch.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/shaping_tables.sv",
    "rtl/shaping_root_search.sv",
    "rtl/shaping_divider.sv",
    "rtl/shaping_divider_pool.sv",
    "rtl/shaping_level2.sv",
    "rtl/shaping_level3.sv",
    "rtl/shaping_level4.sv",
    "rtl/shaping_level5.sv",
    "rtl/shaping_matcher.sv",
    "rtl/dematcher_table_read.sv",
    "rtl/dematcher_carry_save.sv",
    "rtl/dematcher_lane.sv",
    "rtl/dematcher_mac.sv",
    "rtl/dematcher_quad.sv",
    "rtl/dematcher_bounded_quad.sv",
    "rtl/shaping_dematcher.sv",
    "rtl/shaping_engine.sv",
    "rtl/bist_controller.sv",
    "rtl/shaping_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kpalime_dm_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_control.sv",
      "rtl/pin_registers.sv",
      "rtl/config_parser.sv",
      "rtl/engine_pick.sv",
      "rtl/tx_distributor.sv",
      "rtl/rx_distributor.sv",
      "rtl/tx_collector.sv",
      "rtl/rx_collector.sv",
      "rtl/power_control.sv",
      "rtl/bist_pipeline.sv",
      "rtl/tap_controller.sv",
      "rtl/status_snapshot.sv",
      "rtl/bist_sequencer.sv",
      "rtl/kpalime_dm.sv",
      "tb/kpalime_dm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_partition[0].u_partition",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=table_write",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=mask_widen",
      "+test=rx_errors",
      "+test=bist",
      "+test=short_reset",
      "+test=reset_in_flight",
      "+test=tap_power_up"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shaping_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shaping_partition/config.mk",
    "sdc": [
      "constraints/shaping_partition.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
