# Khella-CPE

Khella-CPE is the per-port context prefetch engine of a 400G SmartNIC, two per
chip. It merges receive lookahead, host doorbells and transmit-scheduler queue
heads into one event a cycle, drops repeats in a 16-entry lookahead window,
keeps an exact 8-way directory of the on-chip context cache in eight banks, and
asks the cache to prefetch or pin each context before its packet needs it,
earliest service time first. It is built in ASAP7 at 893 MHz as top logic
(`cpe`) at the west end of a strip and eight copies of one hardened partition
(`cpe_bank`, three SRAMs each).

![West end of the placed top level: top logic, the north channel, u_bank0 and u_bank1](doc/images/cpe_placed.png)

## State

This is the trial netlist: full-size RTL of both levels, the specification and
models, a self-checking bench, constraints for both modes, and the flow of both
levels through placement. Nothing is routed and nothing is signed off.
Closed: the specification and review table, the Murphi models (`make model`), the
bench with every rate and latency goal met, the floorplans of both levels, and the
partition's placed timing. Open: the top's placed timing, the partition's mutants,
the strip aspect, and everything from the clock tree on. Figures
below come from commit ec5611a: the bench and mutant figures from `signoff` runs on
that commit, the flow figures from `make bank-repair` and `make top-repair` on the same
partition RTL (the top's lane buffer has had a timing-only rewrite since, not yet placed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000 (spread traffic), 1000 (one bank, random service times) | bench workload, skew |
| Idle latency, west pins to cq | 17 cycles | 12, every bank | bench latency |
| Idle latency, qh pins to cq | 20 cycles | 13, every bank | bench latency |
| Bench | every run passes | 15 of 15 items | `signoff --only bench` |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (seed 2: 26, 17) | `signoff cpe --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 control | 23 of 30, 18 of 20 (open) | `signoff cpe_bank --only mutants` |
| Partition cells | 22,000 planned, 44,000 limit basis | 23,875 | `make bank-synth` |
| Top cells | 18,000 planned, 36,000 limit basis | 30,180 | `make top-synth` |
| Partition utilisation at placement | 52% | 53.2% | `make bank-check` |
| Channels between partitions | at most 12 um | 10.3 um | top floorplan |
| Strip aspect | 8:1 | 9.2:1 (916 x 99.9 um) | top floorplan |
| SLVT share, partition | at most 25% | 5.2% | bank placement |
| Placed setup WNS, partition (SS, 5% derate, 35 ps) | -56 ps (5% of 1119) | -30.8 ps | `make bank-repair` |
| Placed setup WNS, top | -56 ps | -102.5 ps (open) | `make top-repair` |
| Setup and hold after routing, IR drop, DRC, LVS | specification | not run | |

Open items stand in `signoff/pending` with their figures, and the runs behind
the flow figures are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`cpe*` top, `cpe_bank*` partition) |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM macro |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `murphi/` | directory-protocol and bank-pipeline models (`make model`) |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the project's floorplan, pin, power-grid, scan and repair scripts |
| `designs/`, `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the specification's |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table |
| `scripts/` | CI driver and the project's own checks |
| `runs/` | table and records of the flow runs |

## Building and testing

The project needs the installed tools of this machine: OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys,
OpenROAD, Verilator, Icarus Verilog, and the `signoff` command, which is the
project's sign-off. `make model` also needs rumur (Debian package `rumur`).

The test command is

    make ci

which runs the bench and mutants of both levels with `signoff`, the partition
flow through global placement and its floorplan check, and `signoff --early` on
the placed partition and on the top's synthesized netlist. Other targets:
`make bank-place`, `make bank-repair`, `make top-place`, `make top-repair`, `make model`
(`rumur`, outside CI).
Stages rerun only when the content of their inputs changes (`build/stamps`).
