# Khella-CPE

Khella-CPE is the per-port context prefetch engine of a 400G SmartNIC, two per
chip. It merges receive lookahead, host doorbells and transmit-scheduler queue
heads into one event a cycle, drops repeats in a 16-entry lookahead window,
keeps an exact 8-way directory of the on-chip context cache in eight banks, and
asks the cache to prefetch or pin each context before its packet needs it,
earliest service time first. It is built in ASAP7 at 893 MHz as top logic
(`cpe`) at the west end of a strip and eight copies of one hardened partition
(`cpe_bank`, three SRAMs each).

![The routed strip: top logic at the west end, the north channel, and u_bank0 to u_bank7](doc/images/cpe_routed.png)

## State

The design is **not signed off**. In the last clean build the partition
`cpe_bank` is **SIGNOFF PASS**, and the top `cpe` is SIGNOFF FAIL on one
check: one pin is over the slew limit (`place4895/A`, 341.1 ps at SS against
320 ps). Every other check of the top passed, its level check included, and
flat timing and every own script run by `make signoff` passed. The RTL is
frozen at 66788d1 (see the plan, section RTL freeze).

The figures below come from one `make signoff NUM_CORES=11` on a fresh clone
of a1b6435 with an empty `build/` (`runs/make-signoff.rst`, fifth run), which
ended with "signoff: 10 passed, 1 failed" (the top's sign-off run). It took
3 h 29 min. `scripts/port_budgets.tcl`, `scripts/port_clock.tcl`,
`scripts/pin_order.tcl` and `scripts/layout_image.tcl` were then run by hand
on the same build folder. The hand-off views were written again on that
build by `make views views-check` at 4ea31a3, which adds the calibration of
the timing models and changes no layout stage (see below). The sign-off
command `signoff` is the project's sign-off, and only SIGNOFF PASS counts as
signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 / 27 of 30, 18 of 20, each by its own bench alone | `signoff` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,504 placed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,045 in the final database | `signoff cpe`, `scripts/check_top.tcl` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um) | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 4.1% (956 of 23,504), top 1.1% (373 of 35,045) | final netlists, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | +4.3 ps inside, +1.5 ps at the outputs (every feedthrough met) | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +9.3 ps | `signoff cpe_bank` |
| Partition clock slew, TT, and port skew | 60 ps, 55.95 ps | 24.5 ps, 14.7 ps | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.65% VDD, 0.70% VSS | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +6.5 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +9.2 ps at FF | `signoff cpe` |
| Top slew | 320 ps | **341.1 ps at SS at one pin, `place4895/A` (fail)** | `signoff cpe` |
| Top clock slew, TT, and port skew | 60 ps, 55.95 ps | 20.0 ps, 32.6 ps (FF) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.55% VDD, 1.58% VSS at 238.9 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | met in both modes: setup +6.5 ps at SS, hold +2.3 ps at FF | `scripts/flat_timing.tcl` |
| Port clock, flat | reported | clk 478 to 571 ps at SS over every sink | `scripts/port_clock.tcl` |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | every port of both levels within 0.7 ps at SS and FF, at 2, 5 and 10 fF (views of this build at 4ea31a3) | `make views-check` |
| Sign-off verdict | SIGNOFF PASS | **partition PASS (28 passed), top FAIL (28 passed; electrical)** | `signoff` |

Closed: the partition, and at the top function, coverage, mutants, timing,
clocks, IR drop, DRC, LVS, routing, the level check and the goals. Flat
timing and the own checks pass. The hand-off views (`make views`), the pin
orders (`doc/pins_cpe.rst`, `doc/pins_cpe_bank.rst`), the port budgets with
their measured slack (`doc/budgets.rst`) and the integration notes
(`doc/integration.rst`) are from this build. Release 1.0 is not made,
because the top is not PASS, and `signoff run --release` was not run.

Open, as listed in `signoff/pending`:

* `cpe:electrical:slew/*`: one pin over the slew limit at the top. The net
  `net4895` runs from `place4896` (BUFx3, already SLVT) to `place4895` on
  the qh bus. The threshold swap gave 2 drivers their SLVT twin and left
  this pin (FLW-0941), since it needs a larger driver or a repeater, which
  the routed database takes only with an ECO. The clean build of bd9ec3b
  had the same kind of miss on another net of that bus (`net4886`).

The timing models were calibrated after the clean run (4ea31a3).
`write_timing_model` ignores the derates, keeps one table an arc and takes
no slew at the clock port, so on the views of the bd9ec3b build
`scripts/check_views.tcl` found 442 (SS) and 308 (FF) partition port checks
and 1,360 top port checks a corner more than 5 ps off flat timing.
`flow/views/calibrate.tcl` now shifts each port's arcs to the derated flat
slack at the SDC's load and at 20 fF, and writes a maximum and a minimum
library for each corner. The check runs with the SDC's drivers at the SDC's
load and at 2 and 10 fF, and both levels passed it on this build
(`runs/views-calibration.rst`). The top's build and sign-off still read the
partition's own abstracts (`flow/cpe_bank/views.tcl`), which are not
calibrated: the top's sign-off reads +9.2 ps of hold at FF where flat
timing reads +2.3 ps.

The layout pictures here and in the plan are of this build
(`scripts/layout_image.tcl`).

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
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), integration notes, port budgets, pin orders, review table |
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
hand-off views of both levels into `build/views/`, `make pin-orders` the
pin tables in `doc/`, and `make budgets` (after `make signoff`) the port
budget tables in `doc/budgets.rst`. Stages rerun only when the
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
| `scripts/check_views.tcl` | each Liberty abstract against flat timing at its ports (5 ps), `make views-check` |
| `scripts/port_budgets.tcl` | worst slack of each port group against its budget, both levels, SS and FF |

Icarus 13 cannot elaborate one member select in `rtl/cpe_bank_queue.sv`, so
`reset_sim.sh` declares that array packed in its own copy of the RTL.
