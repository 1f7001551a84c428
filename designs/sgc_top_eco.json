{
  "top": "sgc_top",
  "files": [
    "build/eco/tree/rtl/common/sgc_pkg.sv",
    "build/eco/tree/rtl/common/*.sv",
    "build/eco/tree/rtl/ctrl/*.sv",
    "build/eco/tree/rtl/lane/*.sv",
    "build/eco/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgc_tb",
    "files": [
      "build/eco/tree/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=ordering",
      "+test=faults",
      "+test=poison",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/sgc_ref.py",
  "macros": [
    "sgc_lane",
    "sgc_ctrl",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgc_top/config.mk",
    "sdc": [
      "build/eco/tree/constraints/sgc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
