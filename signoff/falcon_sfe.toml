include = "signoff/falcon_sfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/falcon_sfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/falcon_sfe/base/6_final.odb"
gds = "build/flow/results/asap7/falcon_sfe/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
