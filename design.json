{
  "top": "collagen_chip",
  "files": [
    "rtl/lib/clock_delay.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/pad_buffer.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_step.sv",
    "rtl/seq_decode.sv",
    "rtl/align.sv",
    "rtl/site_reduce.sv",
    "rtl/pin_locate.sv",
    "rtl/site_locate.sv",
    "rtl/log_writer.sv",
    "rtl/log_bank.sv",
    "rtl/log_drain.sv",
    "rtl/out_stage.sv",
    "rtl/spi_target.sv",
    "rtl/csr.sv",
    "rtl/collagen_core.sv",
    "rtl/collagen_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "clk_rx0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rx1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rx2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_seq",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "collagen_tb",
    "files": [
      "model/collagen_model.sv",
      "tb/collagen_tb.sv"
    ],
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
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sg13g2_Corner"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/collagen_func.sdc"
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
