include = "signoff/cpe_bank.limits.toml"
design = "designs/cpe_bank.json"

[files]
synth = "build/cpe_bank/results/asap7/cpe_bank/base/1_2_yosys.v"
odb = "build/cpe_bank/final.odb"
gds = "build/cpe_bank/final.gds"

# PORT BUDGETS
# One set for all eight placements: bus inputs arrive by 600 ps, feedthrough
# outputs leave 55 ps after their input, and the bank's own outputs 100 ps
# after the clock; the SDC also takes the 35 ps setup uncertainty off each.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.429]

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

# PARTITION BENCH
# Drives the bank's own buses, so takes can reach any queue slot.
[[extra_bench]]
top = "cpe_bank_tb"
files = ["tb/cpe_bank_tb_pkg.sv", "tb/cpe_bank_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=deep +seed=2", "+test=pins +seed=3", "+test=reset +seed=4"]

# UNREAD TEST MODE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer, so nothing in it reads test_mode; the pin stays so that every copy has the pin list of the plan"
