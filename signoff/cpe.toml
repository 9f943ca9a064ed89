include = ["signoff/cpe.limits.toml", "signoff/cpe_common.toml"]
design = "designs/cpe.json"
patience = 4

[files]
synth = "build/cpe/results/asap7/cpe/base/1_2_yosys.v"
odb = "build/cpe/results/asap7/cpe/base/6_final.odb"
gds = "build/cpe/results/asap7/cpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_shift.sdc"]
