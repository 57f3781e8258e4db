{
  "top": "port_engine",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/rb_mem.sv",
    "rtl/port_engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tx_clk",
      "period_ns": 2.469,
      "target_ns": 2.469
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hasel_dsc_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/mem/fifo_mem.sv",
      "rtl/mem/lb_mem.sv",
      "rtl/top/*.sv",
      "tb/hasel_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=rates",
      "+test=noise",
      "+test=dither",
      "+test=highwater",
      "+test=blackside",
      "+test=workload",
      "+test=stall",
      "+test=core_reset",
      "+test=commit",
      "+test=markers",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hasel.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_engine/config.mk",
    "sdc": [
      "constraints/port_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpx_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
