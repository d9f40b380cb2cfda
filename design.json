{
  "top": "maracaibo_rc",
  "files": [
    "rtl/rc_clock_gate.v",
    "rtl/rc_region_gate.v",
    "rtl/rc_sync.v",
    "rtl/rc_reset_sync.v",
    "rtl/rc_sram.v",
    "rtl/rc_ctu_buffer.v",
    "rtl/rc_ingest.v",
    "rtl/rc_scan_reader.v",
    "rtl/rc_broadcast.v",
    "rtl/rc_quant.v",
    "rtl/rc_level_stats.v",
    "rtl/rc_estimator.v",
    "rtl/rc_lane.v",
    "rtl/rc_frame_cmd.v",
    "rtl/rc_history.v",
    "rtl/rc_ratio_div.v",
    "rtl/rc_controller.v",
    "rtl/rc_ring_node.v",
    "rtl/rc_config_cdc.v",
    "rtl/maracaibo_rc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maracaibo_rc_tb",
    "files": [
      "tb/maracaibo_rc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rate4k30",
      "+test=backpressure",
      "+test=frames",
      "+test=history",
      "+test=drain",
      "+test=core_reset",
      "+test=ring",
      "+test=reset_sweep",
      "+test=counts",
      "+test=gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}