{
  "top": "pia_tile",
  "files": [
    "rtl/tile/pia_clock_gate.v",
    "rtl/tile/pia_mesh_stage.v",
    "rtl/tile/pia_table_bank.v",
    "rtl/tile/pia_home_slot.v",
    "rtl/tile/pia_accumulate.v",
    "rtl/tile/pia_pair_pipe.v",
    "rtl/tile/pia_link_stage.v",
    "rtl/tile/pia_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pia_tb",
    "files": [
      "rtl/top/pia_sram_256x64.v",
      "rtl/top/pia_sram_256x128.v",
      "rtl/top/pia_sram_32x46.v",
      "rtl/top/pia_halo_port.v",
      "rtl/top/pia_config.v",
      "rtl/top/pia_sequencer.v",
      "rtl/top/pia_injector.v",
      "rtl/top/pia_collector.v",
      "rtl/top/pia_fprime.v",
      "rtl/top/pia_feeder.v",
      "rtl/top/pia_mesh_port.v",
      "rtl/top/pia_top.v",
      "tb/pia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=batches",
      "+test=batches +seed=2",
      "+test=drain",
      "+test=saturate",
      "+test=hazards",
      "+test=hazards +seed=3",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=nodes",
      "+test=limits"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "model/pia_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pia_tile/config.mk",
    "sdc": [
      "constraints/pia_tile.func.sdc"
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
