{
  "top": "pectolite_sde",
  "files": ["rtl/sde_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "pll_a_clk", "period_ns": 0.7092, "target_ns": 0.7092},
    {"port": "pll_b_clk", "period_ns": 1.0638, "target_ns": 1.0638},
    {"port": "fill_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fill_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pectolite_sde_tb",
    "files": ["tb/pectolite_sde_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sde_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/func_high.sdc"]},
  "goal": {"figure": "bench_site_payload_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
