{
  "top": "ktex_cmap",
  "files": [
    "rtl/ktex_pkg.sv",
    "rtl/ktex_cmap.sv",
    "rtl/ktex_cmap_admit.sv",
    "rtl/ktex_cmap_bank.sv",
    "rtl/ktex_cmap_channel.sv",
    "rtl/ktex_cmap_fill.sv",
    "rtl/ktex_cmap_mshr.sv",
    "rtl/ktex_cmap_skid.sv",
    "rtl/ktex_sram_256x64.sv",
    "rtl/ktex_sram_256x32.sv",
    "rtl/ktex_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ktex_tb",
    "files": [
      "rtl/ktex_lane.sv",
      "rtl/ktex_lane_axis.sv",
      "rtl/ktex_lane_expander.sv",
      "rtl/ktex_lane_fill_table.sv",
      "rtl/ktex_lane_level.sv",
      "rtl/ktex_lane_output.sv",
      "rtl/ktex_lane_replay_queue.sv",
      "rtl/ktex_lane_tap.sv",
      "rtl/ktex_lane_weight.sv",
      "rtl/ktex_reset_sync.sv",
      "rtl/ktex_scan_mux.sv",
      "rtl/ktex_rf_128x64.sv",
      "rtl/ktex_sync.sv",
      "rtl/ktex_top.sv",
      "rtl/ktex_top_counters.sv",
      "rtl/ktex_top_event_counter.sv",
      "rtl/ktex_top_fill_buffer.sv",
      "rtl/ktex_top_handshake.sv",
      "rtl/ktex_top_regs.sv",
      "rtl/ktex_top_reset.sv",
      "rtl/ktex_top_sensor_if.sv",
      "model/ktex_model.sv",
      "tb/ktex_sensor_stim.sv",
      "tb/ktex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_cmap",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=conflicts",
      "+test=aniso16",
      "+test=backpressure",
      "+test=invalidate",
      "+test=registers",
      "+test=resets",
      "+test=reset_min",
      "+test=scan",
      "+test=replay",
      "+test=mixed +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ktex_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ktex_cmap/config.mk",
    "sdc": [
      "constraints/ktex_cmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}