{
  "top": "ktex_top",
  "files": [
    "rtl/ktex_pkg.sv",
    "rtl/ktex_clock_gate.sv",
    "rtl/ktex_cmap.sv",
    "rtl/ktex_cmap_admit.sv",
    "rtl/ktex_cmap_bank.sv",
    "rtl/ktex_cmap_channel.sv",
    "rtl/ktex_cmap_fill.sv",
    "rtl/ktex_cmap_mshr.sv",
    "rtl/ktex_cmap_skid.sv",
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
    "rtl/ktex_rf_128x64.sv",
    "rtl/ktex_scan_mux.sv",
    "rtl/ktex_sram_256x32.sv",
    "rtl/ktex_sram_256x64.sv",
    "rtl/ktex_sync.sv",
    "rtl/ktex_top.sv",
    "rtl/ktex_top_counters.sv",
    "rtl/ktex_top_event_counter.sv",
    "rtl/ktex_top_fill_buffer.sv",
    "rtl/ktex_top_handshake.sv",
    "rtl/ktex_top_regs.sv",
    "rtl/ktex_top_reset.sv",
    "rtl/ktex_top_sensor_if.sv"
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
      "model/ktex_model.sv",
      "tb/ktex_sensor_stim.sv",
      "tb/ktex_tb.sv"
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
  "model": "model/ktex_model.sv",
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