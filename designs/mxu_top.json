{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_sync.sv",
    "rtl/stage_sram_256x128.sv",
    "rtl/stage_sram_256x64.sv",
    "rtl/stage_mem.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/load_lane.sv",
    "rtl/load_engine.sv",
    "rtl/mac_engine.sv",
    "rtl/slice_engine.sv",
    "rtl/cmd_seq.sv",
    "rtl/feeder.sv",
    "rtl/gather_east.sv",
    "rtl/slice_write_east.sv",
    "rtl/slice_gather.sv",
    "rtl/scaler.sv",
    "rtl/packer.sv",
    "rtl/ring_node.sv",
    "rtl/mac_array.sv",
    "rtl/acc_rf.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mxu_top_tb",
    "files": ["model/mxu_model.sv", "tb/mxu_top_tb.sv"],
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
  "model": "model/mxu_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "mxu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/mxu_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
