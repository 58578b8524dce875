{
  "top": "pfs_engine",
  "files": [
    "rtl/pfs_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/pfs_lane.sv",
    "rtl/merge/*.sv",
    "rtl/top/*.sv",
    "rtl/pfs_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "pfs_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=outstanding+overtake +seed=2",
      "+test=falling+isolated +seed=4",
      "+test=core_reset +seed=6",
      "+test=ring_reset+missed_lane+lone_lane+shared_credits +seed=7",
      "+test=ranges +seed=8",
      "+test=gaps +seed=9",
      "+test=bunched+back_to_back+lists +seed=10",
      "+test=ring +seed=12",
      "+test=duplicate +seed=13",
      "+test=held_duplicate +seed=14",
      "+test=rate_rising+rate_random+rate_bunched_lane+rate_together +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfs_model.py",
  "macros": [
    "pfs_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfs_engine/config.mk",
    "sdc": [
      "constraints/pfs_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "distance_interval_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
