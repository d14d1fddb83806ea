{
  "top": "ktex_top",
  "files": [
    "build/ktex_top_eco13/src/rtl/ktex_pkg.sv",
    "build/ktex_top_eco13/src/rtl/ktex_clock_gate.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_admit.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_bank.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_channel.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_fill.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_mshr.sv",
    "build/ktex_top_eco13/src/rtl/ktex_cmap_skid.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_axis.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_expander.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_fill_table.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_level.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_output.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_replay_queue.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_tap.sv",
    "build/ktex_top_eco13/src/rtl/ktex_lane_weight.sv",
    "build/ktex_top_eco13/src/rtl/ktex_reset_sync.sv",
    "build/ktex_top_eco13/src/rtl/ktex_rf_128x64.sv",
    "build/ktex_top_eco13/src/rtl/ktex_scan_mux.sv",
    "build/ktex_top_eco13/src/rtl/ktex_sram_256x32.sv",
    "build/ktex_top_eco13/src/rtl/ktex_sram_256x64.sv",
    "build/ktex_top_eco13/src/rtl/ktex_sync.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_counters.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_event_counter.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_fill_buffer.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_handshake.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_regs.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_reset.sv",
    "build/ktex_top_eco13/src/rtl/ktex_top_sensor_if.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_sns",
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
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sns_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ktex_tb",
    "files": [
      "build/ktex_top_eco13/src/model/ktex_model.sv",
      "build/ktex_top_eco13/src/tb/ktex_sensor_stim.sv",
      "build/ktex_top_eco13/src/tb/ktex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "build/ktex_top_eco13/src/model/ktex_model.sv",
  "macros": [
    "ktex_lane",
    "ktex_cmap",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "tdsensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ktex_top/config.mk",
    "sdc": [
      "constraints/ktex_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
