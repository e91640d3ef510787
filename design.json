{
  "top": "naryn_spo",
  "files": [
    "rtl/spo_clock_gate.sv",
    "rtl/spo_sram_256x256.sv",
    "rtl/spo_sram_256x128.sv",
    "rtl/spo_sram_256x64.sv",
    "rtl/spo_branch_metric.sv",
    "rtl/spo_engine.sv",
    "rtl/spo_group_control.sv",
    "rtl/spo_candidate_buffer.sv",
    "rtl/spo_survivor_store.sv",
    "rtl/spo_traceback.sv",
    "rtl/spo_output_packer.sv",
    "rtl/spo_registers.sv",
    "rtl/naryn_spo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.004,
      "target_ns": 1.004
    },
    {
      "port": "aclk",
      "period_ns": 2.008,
      "target_ns": 2.008
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "naryn_spo_tb",
    "files": [
      "model/spo_model_pkg.sv",
      "tb/naryn_spo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=commit",
      "+test=single",
      "+test=stall",
      "+test=ties",
      "+test=axi",
      "+test=long_short",
      "+test=load"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spo_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/naryn_spo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}