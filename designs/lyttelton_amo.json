{
  "top": "lyttelton_amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_bank.sv",
    "rtl/lyttelton_amo.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "amo_tb", "files": ["tb/amo_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/amo_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "amo_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/lyttelton_amo/config.mk", "sdc": ["flow/lyttelton_amo/func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
