{
  "top": "brunig_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/bist_collar.sv",
    "rtl/ring_stop.sv",
    "rtl/lse_pick.sv",
    "rtl/lse_element.sv",
    "rtl/lse_pair.sv",
    "rtl/quad_arbiter.sv",
    "rtl/lsu_quad.sv",
    "rtl/sram_32x46_1r1w.sv",
    "rtl/round_robin.sv",
    "rtl/bank_queue.sv",
    "rtl/request_crossbar.sv",
    "rtl/staging_buffer.sv",
    "rtl/return_crossbar.sv",
    "rtl/lsu_port.sv",
    "rtl/clock_gate.sv",
    "rtl/cfg_decoder.sv",
    "rtl/tag_fifo.sv",
    "rtl/bist_controller.sv",
    "rtl/clock_root.sv",
    "rtl/brunig_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Memory Access Structure for Coarse-Grained Reconfigurable Array with Decoupled Access Execute, Computer Engineering 47(2), 2021"
    ]
  },
  "bench": {
    "top": "brunig_lsu_tb",
    "files": [
      "tb/l1_bank_model.sv",
      "tb/brunig_lsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=random",
      "+test=chain",
      "+test=store",
      "+test=indirect",
      "+test=backpressure",
      "+test=sleep",
      "+test=reset",
      "+test=config",
      "+test=bist",
      "+test=mixed"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "lsu_quad",
    "lsu_port"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/brunig_lsu/func.sdc"
    ]
  }
}