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
except = ["u_core_reset_reg_sync.stage*"]
reason = "the repair adds the register port's copy of the core reset synchronizer and its gates; every cell of the release stays in place, and the new flops join the reg_clk tree"

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 12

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
reason = "asynchronous assertion, release through the register port's copy of the core reset synchronizer"
