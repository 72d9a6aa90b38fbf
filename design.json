{
  "top": "gtu",
  "files": [
    "rtl/gtu_ahb_regs.sv",
    "rtl/gtu_bank.sv",
    "rtl/gtu_bank_select.sv",
    "rtl/gtu_cdc.sv",
    "rtl/gtu_clock_gate.sv",
    "rtl/gtu_control.sv",
    "rtl/gtu_counters.sv",
    "rtl/gtu_link_ingress.sv",
    "rtl/gtu_release.sv",
    "rtl/gtu_reset_sync.sv",
    "rtl/gtu_sequencer.sv",
    "rtl/gtu_sorter.sv",
    "rtl/gtu_sram_128x64.sv",
    "rtl/gtu_sync.sv",
    "rtl/gtu_watermark.sv",
    "rtl/gtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gtu_tb",
    "files": [
      "tb/gtu_model.sv",
      "tb/gtu_bench_pkg.sv",
      "tb/gtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict",
      "+test=enable",
      "+test=restart",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gtu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gtu_func.sdc"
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
