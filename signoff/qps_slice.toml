include = "signoff/qps_slice.limits.toml"
design = "designs/qps_slice.json"

[files]
synth = "build/qps_slice/results/1_synth.v"
odb = "build/qps_slice/results/6_final.odb"
gds = "build/qps_slice/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/qps_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qps_slice.shift.sdc"]
