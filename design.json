{
  "top": "echidna_me",
  "files": [
    "rtl/me_candidate.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_config.sv",
    "rtl/me_crossbar.sv",
    "rtl/me_match.sv",
    "rtl/me_refill.sv",
    "rtl/me_sequencer.sv",
    "rtl/me_sram_256x128.sv",
    "rtl/me_sram_256x64.sv",
    "rtl/me_vector_in.sv",
    "rtl/me_vector_out.sv",
    "rtl/me_vector_store.sv",
    "rtl/me_window.sv",
    "rtl/echidna_me.sv"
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
  "bench": {
    "top": "echidna_me_tb",
    "files": [
      "tb/echidna_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=phases +seed=5",
      "+test=passes",
      "+test=passes +seed=4",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_mid",
      "+test=reset_edge",
      "+test=malformed",
      "+test=malformed +seed=3",
      "+test=smallest"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/echidna_me_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
