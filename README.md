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
check: the `test_mode` net is over the slew limit at SS (`_46687_/A`
328.5 ps and the `test_mode` port 327.3 ps, against 320 ps). Every other
check of the top passed, its level check included. Flat timing misses hold
by 0.9 ps at FF in functional mode on five input-port registers, and every
other own script run by `make signoff` passed. The RTL is frozen at 66788d1
(see the plan, section RTL freeze).

The figures below come from one `make signoff NUM_CORES=11` on a fresh clone
of 685511d with an empty `build/` (`runs/make-signoff.rst`, sixth run), which
ended with "signoff: 9 passed, 2 failed" (the top's sign-off run and flat
timing, functional mode, fast corner). It took 3 h 58 min. `scripts/port_budgets.tcl`,
`scripts/port_clock.tcl`, `scripts/pin_order.tcl`, `scripts/layout_image.tcl`
and `make views-check` were then run by hand on the same build folder.
The sign-off command `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The commit after the run's records adds a fix for
the `test_mode` slew (`flow/cpe/resize.tcl`) that no clean build has run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 / 27 of 30, 18 of 20, each by its own bench alone | `signoff` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,504 placed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,284 in the final database | `signoff cpe`, `scripts/check_top.tcl` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um) | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 4.1% (956 of 23,504), top 1.1% (389 of 35,284) | final netlists, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | +4.3 ps inside, +1.5 ps at the outputs (every feedthrough met) | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +9.3 ps | `signoff cpe_bank` |
| Partition clock slew, TT, and port skew | 60 ps, 55.95 ps | 24.5 ps, 14.7 ps | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.65% VDD, 0.70% VSS | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +6.7 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +7.8 ps at FF | `signoff cpe` |
| Top slew | 320 ps | **328.5 ps at `_46687_/A` and 327.3 ps at the `test_mode` port, SS (fail)**; 284.7 ps at FF | `signoff cpe` |
| Top clock slew, TT, and port skew | 60 ps, 55.95 ps | 22.1 ps, 45.5 ps (FF) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.55% VDD, 1.58% VSS at 238.9 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | setup +6.7 ps at SS; **hold -0.9 ps at FF in functional mode (fail)**, +0.1 ps in shift mode | `scripts/flat_timing.tcl` |
| Port clock, flat | reported | clk at the port registers 528.9 to 561.8 ps at SS, 331.8 to 385.8 ps at FF (qh earliest), 505 to 589 ps at SS over every sink | `scripts/port_clock.tcl` (by hand) |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | no port beyond 5 ps at either level, at SS and FF, at the SDC load and at 2 and 10 fF (1,207 partition and 365 top ports) | `make views-check` (by hand, same build) |
| Sign-off verdict | SIGNOFF PASS | **partition PASS (28 passed), top FAIL (28 passed; electrical)** | `signoff` |

Closed: the partition, and at the top function, coverage, mutants, timing,
clocks, IR drop, DRC, LVS, routing, the level check and the goals. The
hand-off views (`make views`), the pin orders (`doc/pins_cpe.rst`,
`doc/pins_cpe_bank.rst`) and the port budgets with their measured slack
(`doc/budgets.rst`) are from this build. Release 1.0 is not made, because
the top is not PASS, and `signoff run --release` was not run.

Open after that build, and removed from `signoff/pending` ahead of the next
clean run, since a row with nothing failing under it fails sign-off:

* `cpe:electrical:slew/*`: the `test_mode` port drives its 820 um net to
  the eight partitions and one inverter with no buffer. The flow's SDC holds
  `test_mode` at 0, and the resizer repairs no held net, so no stage ever
  buffered it. The build of a1b6435 read 283.6 ps at `_46687_/A`. After
  the changes of fc098db its route changed and took it over the limit. The fix frees `test_mode` for the placement repair, as `scan_en`
  already was. On a copy of this build's placement it put a BUFx6f after the
  port, and the rest of that trial was not run.
* `flat_timing`: hold at FF in functional mode read -0.9 ps (TNS -2.8 ps) on
  five input-port registers (`cr_data[30]` to `u_return.port_data[30]`, and
  `db_data` into `u_db_ingress.port_data`), where the top's own sign-off
  reads +7.8 ps. The cause is the reference of the port budgets. They count
  from the mean clock arrival at the registers, which the top's sign-off takes
  over the top's own registers. The flat session also held the partitions'
  registers, which moved the reference and counted the input delay 12.6 ps
  earlier. `scripts/flat_timing.tcl` now keeps the reference register that the
  top's sign-off chose at each mode and corner. On this build's databases it
  then read hold +7.8 ps at FF in both modes and setup +6.7 ps
  (`runs/flat-reference.rst`).

The one pin of the a1b6435 build, `place4895/A` at 341.1 ps, is cleared
(`runs/top-slew.rst`). It was a 140 um span of the qh repeater chain on M2
beside two other bus bits. Repeater spans are now held to 100 um, and M2 is
derated over the north channel, so the chain runs on M4 as the bus plan
says. On a trial copy of this flow the pin read 47.3 ps after detailed routing,
and sign-off of this build found no pin of the chain over the limit.

The timing models are calibrated to flat timing (`flow/views/calibrate.tcl`,
`runs/views-calibration.rst`). The top's build and sign-off still read the
partition's own abstracts (`flow/cpe_bank/views.tcl`), which are not
calibrated.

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
