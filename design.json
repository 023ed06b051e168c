{
  "top": "qps_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qps_top_tb",
    "files": ["model/qps_model_pkg.sv", "tb/qps_top_engine_pkg.sv", "tb/qps_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency +then=unscored", "+test=fence", "+test=reserve", "+test=fill", "+test=backpressure", "+test=core_reset +then=reset_events", "+test=reg_reset", "+test=registers", "+test=aging", "+test=storm", "+test=passed_event +then=renumber"]
  },
  "spec": "doc/specification.rst",
  "model": "model/qps_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_2048x39", "fakeram7_256x256", "qps_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/qps_top/config.mk", "sdc": ["constraints/qps_top.func.sdc"]},
  "goal": {"figure": "bench_descriptors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
