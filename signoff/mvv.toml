include = "signoff/mvv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mvv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mvv/base/6_final.odb"
gds = "build/flow/results/asap7/mvv/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mvv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvv_shift.sdc"]
