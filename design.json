{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu.sv",
    "rtl/vlsu_core.sv",
    "rtl/vlsu_core_input.sv",
    "rtl/vlsu_core_check.sv",
    "rtl/vlsu_core_order.sv",
    "rtl/vlsu_core_load_dispatch.sv",
    "rtl/vlsu_core_store_queue.sv",
    "rtl/vlsu_core_return.sv",
    "rtl/vlsu_core_complete.sv",
    "rtl/vlsu_csr.sv",
    "rtl/vlsu_tap.sv",
    "rtl/vlsu_mbist_ctrl.sv",
    "rtl/vlsu_reset_sync.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_bank.sv",
    "rtl/vlsu_bank_mbist.sv",
    "rtl/vlsu_sram.sv",
    "rtl/vlsu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masked",
      "+test=seg",
      "+test=latency",
      "+test=order",
      "+test=gather",
      "+test=fault",
      "+test=parity",
      "+test=reset",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vlsu_ref.py",
  "macros": [
    {
      "name": "fakeram7_256x34",
      "model": "tb/models/fakeram7_256x34.sv"
    },
    {
      "name": "vlsu_bank",
      "hardened": true
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsu/config.tcl",
    "sdc": [
      "constraints/vlsu.sdc"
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
