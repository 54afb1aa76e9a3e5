{
  "top": "gimpo_det",
  "files": [
    "rtl/det_coeff_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/lane_decimator.sv",
    "rtl/lane_scheduler.sv",
    "rtl/det_engine_mult.sv",
    "rtl/det_engine.sv",
    "rtl/det_lane.sv",
    "rtl/readout.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/gimpo_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gimpo_det_tb",
    "files": [
      "tb/det_model.sv",
      "tb/gimpo_det_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=zerospan",
      "+test=idle",
      "+test=resets +verilator+rand+reset+2",
      "+test=apply",
      "+test=backpressure",
      "+test=overlap",
      "+test=extremes",
      "+test=boundary",
      "+test=ring,overload,clear",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/det_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/gimpo_det.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
