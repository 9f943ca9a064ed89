# Khella-CPE

Khella-CPE is the per-port context prefetch engine of a 400G SmartNIC, two per
chip. It merges receive lookahead, host doorbells and transmit-scheduler queue
heads into one event a cycle, drops repeats in a 16-entry lookahead window,
keeps an exact 8-way directory of the on-chip context cache in eight banks, and
asks the cache to prefetch or pin each context before its packet needs it,
earliest service time first. It is built in ASAP7 at 893 MHz as top logic
(`cpe`) at the west end of a strip and eight copies of one hardened partition
(`cpe_bank`, three SRAMs each).

![West end of the routed top: top logic, the north channel, u_bank0 and u_bank1 with the bus crossings in the channels](doc/images/cpe_routed_west.png)

## State

The design is **not signed off**. The RTL is frozen at 66788d1 (see the plan,
section RTL freeze). Both levels are routed to GDS and have had a full
`signoff run`, and every miss stands in `signoff/pending` with its figure.

Figures come from these runs: function and coverage from `signoff` at both
levels on 3094cbc (the RTL of 66788d1); the partition's layout and timing from
its full `signoff run` on 3094cbc (`runs/bank-signoff.rst`); the top's placed
timing from `place_repair.tcl` on 66788d1 (`runs/top-lane-register.rst`); the
top's routed figures from its full `signoff run` on 76390da and flat timing
from `scripts/flat_timing.tcl` on both runs (`runs/top-signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | bench workload, skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | bench latency |
| Bench | every run passes | 15 of 15 items | `signoff --only bench` |
| Coverage, top | 90% lines and branches | 99.8% lines, 99.3% branches | `signoff cpe` |
| Coverage, partition | 90% lines and branches | 100%, 100% | `signoff cpe_bank` |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | `signoff cpe` |
| Mutants, partition | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | `signoff cpe_bank` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,409 routed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized | `signoff cpe` |
| Partition utilisation at RTL freeze | 52% | 53.4% placed, 56.3% routed | `make bank-check`, final database |
| Partition outline | from 52% | 83.322 x 96.120 um | `signoff cpe_bank` |
| Strip | 8:1 | 854.064 x 108.0 um, 7.91:1 | `scripts/check_top.tcl` on the final top |
| Channels between partitions | at most 12 um | 10.42 um | `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 3.4%, top 0% | final databases |
| Partition setup, SS, 5% OCV | 0 ps | -1.4 ps (open) | `signoff cpe_bank` |
| Partition hold, SS and FF | 0 ps | +14.2 ps, +7.1 ps | `signoff cpe_bank` |
| Partition feedthrough | 55 ps | 56.4 ps worst (open) | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.63% | `signoff cpe_bank` |
| Top setup, SS | 0 ps | -23.3 ps, 57 endpoints (open) | `signoff cpe` |
| Top hold and removal in shift | 0 ps | -81.0 ps and -90.7 ps (open) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 3.71% VDD, 4.43% VSS (open) | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` at both levels |
| Flat timing, func | 0 ps | setup -23.3 ps at SS, hold -9.0 ps at FF (open) | `scripts/flat_timing.tcl` |
| Scan chains | every chain shifts | partition 2,974 flops pass; top: all ten chains walked | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |

Closed: the specification, review table and models; the bench, coverage and
mutants at both levels; both levels through GDS with DRC, LVS and routing
clean; the floorplan targets of both levels (strip 7.91:1, channels); the
four-state reset simulation and the partition's scan shift simulation.

Open, each with its figure in `signoff/pending`: setup at both levels (-1.4 ps
in the partition, -23.3 ps at the top), slew at both levels, shift-mode hold
and reset removal at the top, the top's IR drop, the top's build from the
final partition LEF, the partition feedthrough budget, and the flat hold miss
at FF. The top's structure and crossings entries were added after its full
run and pass with `--only`. The top's scan shift simulation has walked every
chain but its shift of a pattern through them had not finished at this
commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`cpe*` top, `cpe_bank*` partition) |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM macro |
| `model/`, `tb/` | reference model, the top-level testbench, the partition and lane-buffer testbenches, and the benches of the own checks |
| `murphi/` | directory-protocol and bank-pipeline models (`make model`) |
| `constraints/` | SDC of each level in `func` and `shift`, and the flow's SDC with the scan enable free |
| `flow/` | OpenROAD-flow-scripts settings and the project's floorplan, pin, power-grid, scan, clock, repair and view scripts |
| `designs/`, `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the specification's |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `tests/cases/` | bad inputs that the own checks must fail on |
| `runs/` | table and records of the flow runs |

## Building and testing

The project needs the installed tools of this machine: OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys,
OpenROAD, Verilator, Icarus Verilog, and the `signoff` command, which is the
project's sign-off. `make model` also needs rumur (Debian package `rumur`).

The test command is

    make ci

which runs the bench, coverage and mutants of both levels with `signoff`, the
four-state reset simulation, the partition flow through global placement with
its floorplan check and scan shift simulation, and `signoff --early` on the
placed partition and on the top's synthesized netlist.

`make signoff` builds both levels from the checkout to GDS (`bank-views`,
`top-final`), then runs `signoff` at each level, flat timing in both modes at
both corners, and the own checks (`scripts/signoff.sh`). It takes hours and
runs outside CI. Stage targets: `bank-place`, `bank-cts`, `bank-grt`,
`bank-route`, `bank-final`, `bank-views`, `top-synth`, `top-place`,
`top-cts`, `top-grt`, `top-route`, `top-final`. Stages rerun only when the
content of their inputs changes (`build/stamps`).

The own checks, for what `signoff` does not measure:

| Script | Checks |
|---|---|
| `scripts/reset_sim.sh` | no control output unknown after each reset, Icarus, both levels |
| `scripts/scan_shift.sh` | a pattern shifted through every chain of a netlist |
| `scripts/check_floorplan.tcl` | partition utilisation, keep-outs, pin sides, macro orientation, chain, layers |
| `scripts/check_top.tcl` | strip aspect, channels, pin sides, SLVT share |
| `scripts/flat_timing.tcl` | both levels' final netlists with each copy's SPEF |

Icarus 13 cannot elaborate one member select in `rtl/cpe_bank_queue.sv`, so
`reset_sim.sh` declares that array packed in its own copy of the RTL.
