{
  "top": "svh_top_1600",
  "files": [
    "rtl/svh_sync.sv",
    "rtl/svh_reset_sync.sv",
    "rtl/svh_clock_gate.sv",
    "rtl/svh_stats_ram.sv",
    "rtl/svh_tile_bank.sv",
    "rtl/svh_tile_slot.sv",
    "rtl/svh_secded_encode.sv",
    "rtl/svh_secded_decode.sv",
    "rtl/svh_bilinear.sv",
    "rtl/svh_gain.sv",
    "rtl/svh_blend.sv",
    "rtl/svh_round_clamp.sv",
    "rtl/svh_pixel_datapath.sv",
    "rtl/svh_lane.sv",
    "rtl/svh_cmd_in.sv",
    "rtl/svh_fill_in.sv",
    "rtl/svh_out_merge.sv",
    "rtl/svh_stats.sv",
    "rtl/svh_reciprocal.sv",
    "rtl/svh_solver_multiplier.sv",
    "rtl/svh_gain_solver.sv",
    "rtl/svh_regs.sv",
    "rtl/svh_ring_node.sv",
    "rtl/svh_top.sv",
    "rtl/svh_top_1600.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "svh_tb",
    "files": [
      "tb/svh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=backpressure +seed=7 +period_ns=0.625",
      "+test=reset_core +seed=3 +period_ns=0.625",
      "+test=reset_ring +seed=5 +period_ns=0.625",
      "+test=errors +period_ns=0.625",
      "+test=frames +period_ns=0.625",
      "+test=lane_disabled +period_ns=0.625",
      "+test=ring +period_ns=0.625",
      "+test=tail_alias +period_ns=0.625",
      "+test=seam_swap +period_ns=0.625",
      "+test=stall_latency +period_ns=0.625",
      "+test=reset_edges +period_ns=0.625"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svh_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/sim/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/sim/fakeram_256x128.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
