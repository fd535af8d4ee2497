{
  "top": "prm",
  "files": [
    "build/lp/src/rtl/prm_clock_gate.v",
    "build/lp/src/rtl/prm_sync.v",
    "build/lp/src/rtl/prm_reset_sync.v",
    "build/lp/src/rtl/prm_bank_ram.v",
    "build/lp/src/rtl/prm_map_ram.v",
    "build/lp/src/rtl/prm_input.v",
    "build/lp/src/rtl/prm_trace.v",
    "build/lp/src/rtl/prm_lane.v",
    "build/lp/src/rtl/prm_merge.v",
    "build/lp/src/rtl/prm_bank.v",
    "build/lp/src/rtl/prm_stall.v",
    "build/lp/src/rtl/prm_retire.v",
    "build/lp/src/rtl/prm_map.v",
    "build/lp/src/rtl/prm_ring.v",
    "build/lp/src/rtl/prm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "prm_tb",
    "files": [
      "build/eco/src/tb/prm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=steady",
      "+test=conflict",
      "+test=clamp_edge",
      "+test=short",
      "+test=stalls",
      "+test=marks",
      "+test=maps",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=overhang"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/prm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_lp.mk",
    "sdc": [
      "constraints/prm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
