{
  "top": "pfs_lane",
  "files": [
    "rtl/pfs_pkg.sv",
    "rtl/common/pfs_clock_gate.sv",
    "rtl/common/pfs_sram_256x128.sv",
    "rtl/common/pfs_sram_256x64.sv",
    "rtl/common/pfs_sram_256x32.sv",
    "rtl/lane/*.sv",
    "rtl/pfs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfs_tb",
    "files": [
      "rtl/common/pfs_sync.sv",
      "rtl/common/pfs_reset_sync.sv",
      "rtl/common/pfs_sram_64x256.sv",
      "rtl/merge/*.sv",
      "rtl/top/*.sv",
      "rtl/pfs_engine.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=outstanding +seed=2",
      "+test=overtake +seed=3",
      "+test=falling +seed=4",
      "+test=isolated +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ranges +seed=8",
      "+test=gaps +seed=9",
      "+test=bunched +seed=10",
      "+test=back_to_back +seed=11",
      "+test=ring +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfs_lane/config.mk",
    "sdc": [
      "constraints/pfs_lane.func.sdc"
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
