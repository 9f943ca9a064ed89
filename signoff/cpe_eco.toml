include = ["signoff/cpe.limits.toml", "signoff/cpe_common.toml"]
design = "build/eco/cpe.json"
patience = 4

# The register port's repair, made on the release's final database. make eco builds the patched
# sources, their netlist and the changed layout.
[files]
synth = "build/cpe/results/asap7/cpe/eco/1_2_yosys.v"
odb = "build/cpe/results/asap7/cpe/eco/6_final.odb"
gds = "build/cpe/results/asap7/cpe/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_shift.sdc", "eco/cpe_shift.sdc"]

[frozen]
start = "build/cpe/results/asap7/cpe/base/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_core_reset_reg_sync.stage*", "u_reg_port.rdata_held*"]
reason = "the repair adds the register port's copy of the core reset synchronizer, the held copy of reg_rdata and their gates; every cell of the release stays in place, and the new flops join the reg_clk tree"

# ECO SIZE
# Synchronizer 5, handshake 2, read data shown 4 a bit, and 6 buffers for the select and reset.
[[goal]]
figure = "cells_added"
max = 141

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# CORE RESET ON THE REGISTER CLOCK
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_reg_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion and release through the register port's copy of the core reset synchronizer, whose output only reg_ack samples"

# SCAN OUTPUT OF THE REGISTER CLOCK CHAIN
# The held copy of reg_rdata[23] now ends the chain.
[[crossing]]
scheme = "other"
from = ["u_reg_port.rdata_held"]
to = ["scan_out"]
reason = "scan_out[9] leaves the last flop of the reg_clk chain, and is read only in shift mode, where both clocks are one 100 MHz test clock"
