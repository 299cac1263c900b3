{
  "top": "grant_scheduler",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_64x256.sv",
    "rtl/cfg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/request_unit.sv",
    "rtl/feedback_unit.sv",
    "rtl/tuning_table.sv",
    "rtl/window_fetch.sv",
    "rtl/bitmap_bank.sv",
    "rtl/search_engine.sv",
    "rtl/channel_select.sv",
    "rtl/grant_update.sv",
    "rtl/grant_unit.sv",
    "rtl/frame_control.sv",
    "rtl/grant_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grant_scheduler_tb",
    "files": [
      "model/grant_model_pkg.sv",
      "tb/grant_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=backpressure",
      "+test=feedback",
      "+test=frame_close",
      "+test=search_limit",
      "+test=overload",
      "+test=config",
      "+test=same_onu",
      "+test=idle_onu",
      "+test=hazard"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grant_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_interval_cycles",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
