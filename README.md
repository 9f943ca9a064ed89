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
section RTL freeze). The figures below come from `make signoff NUM_CORES=8`
on a clean checkout of e441de0 (`runs/make-signoff.rst`). That run built the
partition and stopped at the top's filler placement, whose list had no SLVT
cells. e86c146 fixes the list. The top's last stages were run by hand in the
same build with that list, and the steps of `scripts/signoff.sh` were then
run by hand on its databases. A whole `make signoff` at e86c146 has not been
run. Every remaining miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | bench workload, skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff`, e441de0 |
| Mutants, top / partition | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 / 28 of 30, 18 of 20 | `signoff`, e441de0 |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,510 placed | `signoff cpe_bank`, e441de0 |
| Top cells | 18,000 planned | 32,140 synthesized, 34,682 placed | `signoff cpe`, e441de0 |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2, utilisation 56.1% | `signoff cpe_bank`, e441de0 |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), 10.42 um | `signoff cpe`, `scripts/check_top.tcl`, e441de0 |
| SLVT share | at most 25% | partition 4.0% (938 of 23,310), top 4.0% (1,353 of 34,184) | final databases, e441de0 |
| Partition setup, SS | 0 ps | feedthroughs -4.1 ps on 7 of 634 (open); all else met | `signoff cpe_bank`, e441de0 |
| Partition hold, FF | 0 ps | +8.2 ps | `signoff cpe_bank`, e441de0 |
| Partition clock slew, TT | 60 ps | 23.2 ps | `signoff cpe_bank`, e441de0 |
| Partition IR drop | 1.0% | 0.54% | `signoff cpe_bank`, e441de0 |
| Top setup, SS | 0 ps | +2.5 ps | `signoff cpe`, e441de0 |
| Top hold and removal, both modes | 0 ps | +6.9 ps at FF | `signoff cpe`, e441de0 |
| Top slew, port buffers, clocks, port skew | limits | met (port skew 33.3 ps) | `signoff cpe`, e441de0 |
| Top IR drop at the bump map | 2.0% | 1.36% | `signoff cpe`, e441de0 |
| Power at the sign-off workload | none | 207.5 mW (top), 24.1 mW a partition | `signoff`, e441de0 |
| DRC, LVS, routing | clean | clean at both levels | `signoff`, e441de0 |
| Flat timing | 0 ps | met in both modes: setup +2.5 ps at SS, hold +6.3 ps (func) and +5.2 ps (shift) at FF | `scripts/flat_timing.tcl`, e441de0 |
| Scan chains | every chain shifts | all ten top chains and the partition pass | `scripts/scan_shift.sh` (Verilator), e441de0 |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh`, e441de0 |
| Sign-off verdict | SIGNOFF PASS | partition FAIL (28 passed, slack), top FAIL (28 passed, levels) | `signoff`, e441de0 |

Open:

* The partition misses setup by 4.1 ps on 7 of its 634 feedthroughs. All
  are westward crossings, and the worst five stand on M4. The crossings on
  M6 meet. Three pin plans have been tried (`runs/feedthrough-pins.rst`), and
  the next one puts every pair on M6.
* The top level therefore can't pass its level check either.
* The Liberty abstracts of both levels read more than 5 ps off flat timing,
  optimistic for hold (`scripts/check_views.tcl`), so they are not yet fit
  for chip timing.
* At a release only the design's own bench counts for mutants. The top bench
  catches 24 of 30 partition mutants against 26, and the three it misses
  beyond those that no port can see need queue states that the top never
  makes (`runs/partition-bench.rst`).

The layout picture above and the partition's in the plan are of the build
of e441de0 (`scripts/layout_image.tcl`). The integration notes
(`doc/integration.rst`) still quote the layout figures of the 7db20c2 build.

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
`top-cts`, `top-grt`, `top-route`, `top-final`. `make views` writes the
hand-off views of both levels into `build/views/`, and `make pin-orders` the
pin tables in `doc/`. Stages rerun only when the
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
| `scripts/port_clock.tcl` | clock insertion delay and skew at the port registers, flat, SS and FF |
| `scripts/check_views.tcl` | each Liberty abstract against flat timing at its ports (5 ps) |

Icarus 13 cannot elaborate one member select in `rtl/cpe_bank_queue.sv`, so
`reset_sim.sh` declares that array packed in its own copy of the RTL.
