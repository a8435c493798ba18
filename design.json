{
  "top": "pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_link_pkg.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_sram_256x34.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_handshake.sv",
    "rtl/pce_ring_node.sv",
    "rtl/pce_regs.sv",
    "rtl/pce_ingress.sv",
    "rtl/pce_staging.sv",
    "rtl/pce_resolver.sv",
    "rtl/pce_txn_table.sv",
    "rtl/pce_deframer.sv",
    "rtl/pce_framer.sv",
    "rtl/pce_commit.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb_pkg.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=both_ways",
      "+test=crossing",
      "+test=storm",
      "+test=errors",
      "+test=failover",
      "+test=resync",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=mixed +seed=1",
      "+test=mixed +seed=54"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_4k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
