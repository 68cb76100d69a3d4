{
  "top": "irb_top",
  "files": [
    "rtl/irb_pkg.sv",
    "rtl/irb_sync.sv",
    "rtl/irb_clock_gate.sv",
    "rtl/irb_sram_256x128.sv",
    "rtl/irb_sram_256x64.sv",
    "rtl/irb_requant.sv",
    "rtl/irb_expand.sv",
    "rtl/irb_depthwise.sv",
    "rtl/irb_project.sv",
    "rtl/irb_queue.sv",
    "rtl/irb_param_port.sv",
    "rtl/irb_seq.sv",
    "rtl/irb_load.sv",
    "rtl/irb_result.sv",
    "rtl/irb_regs.sv",
    "rtl/irb_apb_bridge.sv",
    "rtl/irb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irb_tb",
    "files": [
      "tb/irb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_toggle",
      "+test=stride2",
      "+test=s1_nores",
      "+test=smallest",
      "+test=stalls +seed=3",
      "+test=b2b",
      "+test=regs_errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ld_enable,header_errors",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/irb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}