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

# SCAN OUTPUT OF THE REGISTER CLOCK CHAIN
[[crossing]]
scheme = "other"
from = ["u_reg_port.reg_rdata"]
to = ["scan_out"]
reason = "scan_out[9] leaves the last flop of the reg_clk chain, and is read only in shift mode, where both clocks are one 100 MHz test clock"
