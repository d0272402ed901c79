{
  "top": "ermine_swc",
  "files": [
    "rtl/ermine_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/map_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/ro_capture.sv",
    "rtl/stage_buf.sv",
    "rtl/compose_buf.sv",
    "rtl/xbar_group.sv",
    "rtl/xbar_port.sv",
    "rtl/xbar.sv",
    "rtl/issue_ctrl.sv",
    "rtl/boxplus.sv",
    "rtl/quantizer.sv",
    "rtl/packer.sv",
    "rtl/edge_lane.sv",
    "rtl/apb_slave.sv",
    "rtl/csr.sv",
    "rtl/ermine_swc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ermine_swc_tb",
    "files": ["tb/ermine_ref.sv", "tb/ermine_swc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["ERMINE_LANES=10"],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=values",
      "+test=rounds",
      "+test=contention",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ermine_ref.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_round_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
