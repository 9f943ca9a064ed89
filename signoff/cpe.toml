include = "signoff/cpe.limits.toml"
design = "designs/cpe.json"
patience = 4

[files]
synth = "build/cpe/results/asap7/cpe/base/1_2_yosys.v"
odb = "build/cpe/results/asap7/cpe/base/6_final.odb"
gds = "build/cpe/results/asap7/cpe/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "cpe_bank"
lef = "build/cpe/abstract/cpe_bank.lef"
gds = "build/cpe_bank/results/asap7/cpe_bank/base/6_final.gds"
lib = { slow = "build/cpe/abstract/cpe_bank_slow.lib", fast = "build/cpe/abstract/cpe_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the top's own chains are stitched after synthesis; their scan_out bits stand in the RTL tied low"

# LANE BUFFER BENCH
# Drives one lane buffer from a bank-queue model, so words can name entries popped one to three
# cycles earlier with live entries ahead of them.
[[extra_bench]]
top = "cpe_lane_tb"
files = ["tb/cpe_lane_tb_pkg.sv", "tb/cpe_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
