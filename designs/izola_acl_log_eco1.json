{
  "top": "izola_acl",
  "defines": [
    "IZOLA_RULE_LOG"
  ],
  "files": [
    "build/eco1/src/rtl/izola_pkg.sv",
    "build/eco1/src/rtl/izola_clock_gate.sv",
    "build/eco1/src/rtl/izola_clock_mux.sv",
    "build/eco1/src/rtl/izola_sram_256x128.sv",
    "build/eco1/src/rtl/izola_sram_256x64.sv",
    "build/eco1/src/rtl/izola_sram_256x256.sv",
    "build/eco1/src/rtl/izola_sram_64x256.sv",
    "build/eco1/src/rtl/izola_ingress.sv",
    "build/eco1/src/rtl/izola_extract.sv",
    "build/eco1/src/rtl/izola_trie_walk.sv",
    "build/eco1/src/rtl/izola_port_class.sv",
    "build/eco1/src/rtl/izola_pair_lookup.sv",
    "build/eco1/src/rtl/izola_rule_match.sv",
    "build/eco1/src/rtl/izola_rule_log.sv",
    "build/eco1/src/rtl/izola_vector_stage.sv",
    "build/eco1/src/rtl/izola_vector_pipe.sv",
    "build/eco1/src/rtl/izola_egress.sv",
    "build/eco1/src/rtl/izola_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "izola_acl_tb",
    "files": [
      "build/eco1/src/tb/izola_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case_root=tests/cases/eco1/log +test=workload",
      "+case_root=tests/cases/eco1/log +test=readback",
      "+case_root=tests/cases/eco1/log +test=sampling",
      "+case_root=tests/cases/eco1/log +test=reset",
      "+case_root=tests/cases/eco1/log +test=collide",
      "+case_root=tests/cases/eco1/log +test=collide_base",
      "+case_root=tests/cases/eco1/log +test=readback_base",
      "+case_root=tests/cases/eco1/log +test=maps",
      "+case_root=tests/cases/eco1/log +test=encoder",
      "+case_root=tests/cases/eco1/log +test=reset_short",
      "+case_root=tests/cases/eco1/log +test=random",
      "+case_root=tests/cases/eco1/log +test=slot_off"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/izola_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco1/izola_acl_log_eco1.mk",
    "sdc": [
      "constraints/izola_acl.sdc"
    ]
  },
  "goal": {
    "figure": "lookup_rate_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
