{
  "top": "mdp",
  "files": [
    "build/t4/src/rtl/mdp_pkg.sv",
    "build/t4/src/rtl/mdp_clock_gate.sv",
    "build/t4/src/rtl/mdp_clock_mux.sv",
    "build/t4/src/rtl/mdp_sync.sv",
    "build/t4/src/rtl/mdp_sram.sv",
    "build/t4/src/rtl/mdp_history.sv",
    "build/t4/src/rtl/mdp_lookup.sv",
    "build/t4/src/rtl/mdp_table.sv",
    "build/t4/src/rtl/mdp_select.sv",
    "build/t4/src/rtl/mdp_train.sv",
    "build/t4/src/rtl/mdp_mbist.sv",
    "build/t4/src/rtl/mdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mdp_tb",
    "files": [
      "build/t4/src/model/mdp_model.sv",
      "build/t4/src/tb/mdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=conflicts",
      "+test=history",
      "+test=training",
      "+test=config",
      "+test=reset",
      "+test=mbist",
      "+test=aging",
      "+test=testmode",
      "+test=tableoff",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/t4/src/model/mdp_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mdp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
