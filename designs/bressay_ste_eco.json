{
  "top": "bressay_ste",
  "files": [
    "build/eco/rtl/ste_pkg.sv",
    "build/eco/rtl/ste_clock_gate.sv",
    "build/eco/rtl/ste_reset_sync.sv",
    "build/eco/rtl/ste_sram_256x128.sv",
    "build/eco/rtl/ste_sram_256x32.sv",
    "build/eco/rtl/ste_secded_enc.sv",
    "build/eco/rtl/ste_hash.sv",
    "build/eco/rtl/ste_entry_match.sv",
    "build/eco/rtl/ste_bank.sv",
    "build/eco/rtl/ste_tile.sv",
    "build/eco/rtl/ste_rotator.sv",
    "build/eco/rtl/ste_xbar.sv",
    "build/eco/rtl/ste_port_station.sv",
    "build/eco/rtl/ste_idle_station.sv",
    "build/eco/rtl/ste_cmd_queue.sv",
    "build/eco/rtl/ste_update_engine.sv",
    "build/eco/rtl/ste_axi_slave.sv",
    "build/eco/rtl/bressay_ste.sv"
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
      "build/eco/tb/bressay_ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=ecc",
      "+test=ecc +case=tree",
      "+test=resets +case=core",
      "+test=resets +case=control",
      "+test=resets +case=both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +case=sweep",
      "+test=review +case=slots",
      "+test=review +case=actions",
      "+test=second_review",
      "+test=rmw_merge +case=orders"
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
    "config": "eco/eco.mk",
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
