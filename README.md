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
section RTL freeze). `make signoff` has run once from a clean checkout of
7db20c2 and rebuilt both levels to GDS in 3 h 1 min (`runs/make-signoff.rst`,
rows in `runs/signoff.csv`). The flow changes after it (repair margins, route
repair at both levels, shift-mode hold and removal in the flow SDC, scan_in
port buffers, a denser top grid) were measured by full `signoff run`s of
both levels built with the flow of 537fa0a and 0995997
(`runs/route-repair.rst`). Every remaining miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | bench workload, skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 / 27 of 30, 18 of 20 | `signoff` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,492 routed | `signoff cpe_bank`, route repair |
| Top cells | 18,000 planned | 32,140 synthesized, 35,440 routed | `signoff cpe`, route repair |
| Partition utilisation | 52% at freeze | 56.0% routed | `signoff cpe_bank`, route repair |
| Strip, channels | 8:1, at most 12 um | 854.064 x 108.0 um, 7.91:1, 10.42 um | `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 3.5%, top 0% | final databases |
| Partition setup, SS | 0 ps | met; feedthroughs -4.7 ps on 7 of 634 (open) | `signoff cpe_bank`, route repair |
| Partition hold, FF | 0 ps | +3.1 ps | `signoff cpe_bank`, route repair |
| Partition clock slew, TT | 60 ps | 75.9 ps at 4 pins (open) | `signoff cpe_bank`, route repair |
| Partition IR drop | 1.0% | 0.51% | `signoff cpe_bank`, route repair |
| Top setup, SS | 0 ps | -8.8 ps, 5 endpoints (open; -21.3 ps in make signoff) | `signoff cpe`, route repair |
| Top hold and removal, both modes | 0 ps | +8.2 ps worst | `signoff cpe`, route repair |
| Top slew, port buffers, clocks | limits | met | `signoff cpe`, route repair |
| Top IR drop at the bump map | 2.0% | 1.46% (3.71% and 4.43% on the old grid) | `signoff cpe`, route repair |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | setup -8.8 ps at SS (open); hold +0.4 ps at FF | `scripts/flat_timing.tcl`, route repair |
| Scan chains | every chain shifts | all ten top chains and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |

Open: the partition's feedthroughs (-4.7 ps, the router puts parts of the
84 um nets on M4) and its clock slew at TT, the top's setup (-8.8 ps, lost in
the full reroute after the route repair), the partition level's own PASS,
and the record of this commit's figures, which the next `make signoff`
writes. The top's layout picture above and the partition's in the plan are
of these runs (`scripts/layout_image.tcl`).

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
its floorplan check and scan shift simulation, the own checks on their bad
inputs, and `signoff --early` on the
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
| `scripts/scan_shift.sh` | a pattern shifted through every chain of a netlist, in Verilator with cell models written from the kit's Liberty |
| `scripts/check_cases.sh` | each own check fails on its bad input from `tests/cases/` (in CI) |
| `scripts/check_floorplan.tcl` | partition utilisation, keep-outs, pin sides, macro orientation, chain, layers |
| `scripts/check_top.tcl` | strip aspect, channels, pin sides, SLVT share |
| `scripts/flat_timing.tcl` | both levels' final netlists with each copy's SPEF |

Icarus 13 cannot elaborate one member select in `rtl/cpe_bank_queue.sv`, so
`reset_sim.sh` declares that array packed in its own copy of the RTL.
