include = "signoff/cpe_bank.limits.toml"
design = "designs/cpe_bank.json"

[files]
synth = "build/cpe_bank/results/asap7/cpe_bank/base/1_2_yosys.v"
odb = "build/cpe_bank/results/asap7/cpe_bank/base/6_final.odb"
gds = "build/cpe_bank/results/asap7/cpe_bank/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpe_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out stands in the RTL tied low"
