{
  "top": "bressay_ste",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_sram_256x128.sv",
    "rtl/ste_sram_256x32.sv",
    "rtl/ste_secded_enc.sv",
    "rtl/ste_hash.sv",
    "rtl/ste_entry_match.sv",
    "rtl/ste_bank.sv",
    "rtl/ste_tile.sv",
    "rtl/ste_rotator.sv",
    "rtl/ste_xbar.sv",
    "rtl/ste_port_station.sv",
    "rtl/ste_idle_station.sv",
    "rtl/ste_cmd_queue.sv",
    "rtl/ste_update_engine.sv",
    "rtl/ste_axi_slave.sv",
    "rtl/bressay_ste.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bressay_ste_tb",
    "files": [
      "tb/bressay_ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=updates +case=queue",
      "+test=ecc",
      "+test=ecc +case=tree",
      "+test=resets +case=core",
      "+test=resets +case=control",
      "+test=resets +case=both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +case=sweep",
      "+test=review +case=slots",
      "+test=review +case=actions",
      "+test=second_review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "ste_tile",
    "ste_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bressay_ste.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": 7500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
