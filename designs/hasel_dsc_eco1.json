{
  "top": "hasel_dsc",
  "files": [
    "build/flow/main/eco1/source/rtl/dsc_pkg.sv",
    "build/flow/main/eco1/source/rtl/common/*.sv",
    "build/flow/main/eco1/source/rtl/mem/*.sv",
    "build/flow/main/eco1/source/rtl/port_engine/*.sv",
    "build/flow/main/eco1/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_pix", "period_ns": 3.922, "target_ns": 3.922},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tx_clk0", "period_ns": 2.469, "target_ns": 2.469},
    {"port": "tx_clk1", "period_ns": 2.469, "target_ns": 2.469},
    {"port": "tx_clk2", "period_ns": 2.469, "target_ns": 2.469},
    {"port": "tx_clk3", "period_ns": 2.469, "target_ns": 2.469}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false},
    {"port": "rst_tx0_n", "active": "low", "sync": false},
    {"port": "rst_tx1_n", "active": "low", "sync": false},
    {"port": "rst_tx2_n", "active": "low", "sync": false},
    {"port": "rst_tx3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hasel_dsc_tb",
    "files": ["tb/hasel_dsc_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=rates", "+test=noise", "+test=dither", "+test=highwater", "+test=blackside",
                 "+test=workload", "+test=stall", "+test=core_reset", "+test=commit", "+test=markers", "+test=resets"]
  },
  "spec": "doc/plan.rst",
  "model": "model/hasel.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128", "port_engine"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hasel_dsc/config.mk",
    "sdc": ["constraints/hasel_dsc.func.sdc"]
  },
  "goal": {"figure": "bench_port_mpx_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
