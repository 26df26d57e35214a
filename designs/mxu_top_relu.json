{
  "top": "mxu_top",
  "files": [
    "build/eco_relu/src/rtl/mxu_clock_gate.sv",
    "build/eco_relu/src/rtl/mxu_reset_sync.sv",
    "build/eco_relu/src/rtl/mxu_sync.sv",
    "build/eco_relu/src/rtl/stage_sram_256x128.sv",
    "build/eco_relu/src/rtl/stage_sram_256x64.sv",
    "build/eco_relu/src/rtl/stage_mem.sv",
    "build/eco_relu/src/rtl/link_rx.sv",
    "build/eco_relu/src/rtl/link_tx.sv",
    "build/eco_relu/src/rtl/load_lane.sv",
    "build/eco_relu/src/rtl/load_engine.sv",
    "build/eco_relu/src/rtl/mac_engine.sv",
    "build/eco_relu/src/rtl/slice_engine.sv",
    "build/eco_relu/src/rtl/cmd_seq.sv",
    "build/eco_relu/src/rtl/feeder.sv",
    "build/eco_relu/src/rtl/slice_gather.sv",
    "build/eco_relu/src/rtl/scaler.sv",
    "build/eco_relu/src/rtl/packer.sv",
    "build/eco_relu/src/rtl/ring_node.sv",
    "build/eco_relu/src/rtl/mac_array.sv",
    "build/eco_relu/src/rtl/acc_rf.sv",
    "build/eco_relu/src/rtl/mxu_tile.sv",
    "build/eco_relu/src/rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "mxu_top_tb",
    "files": [
      "build/eco_relu/src/model/mxu_model.sv",
      "build/eco_relu/src/tb/mxu_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=slices",
      "+test=credits",
      "+test=scaler",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=ring_table",
      "+test=relu"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_relu/src/model/mxu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/mxu_top_func.sdc"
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