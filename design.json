{
  "top": "collagen_chip",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "clk_rx0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_rx1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_rx2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_seq", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "collagen_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=align",
      "+test=overflow",
      "+test=hold",
      "+test=lanes",
      "+test=resets",
      "+test=burst",
      "+test=sequencer",
      "+test=latency",
      "+test=spi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/collagen_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/collagen_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
