{
  "top": "qps_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "qps_slice_tb",
    "files": ["model/qps_model_pkg.sv", "tb/qps_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=table", "+test=loop", "+test=fence", "+test=timer", "+test=reserve", "+test=aging", "+test=registers", "+test=starvation", "+test=places", "+test=forward", "+test=busy_set +then=stale_mark"]
  },
  "spec": "doc/specification.rst",
  "model": "model/qps_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/qps_slice/config.mk", "sdc": ["constraints/qps_slice.func.sdc"]},
  "goal": {"figure": "bench_slice_descriptors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
