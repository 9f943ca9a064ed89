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

The design is **signed off**. One `make signoff NUM_CORES=11` on a fresh
clone of c577842 with an empty `build/` gave **SIGNOFF PASS** for the
partition `cpe_bank` and for the top `cpe`, and every own script that it
runs passed: flat timing in both modes at both corners, the four-state reset
simulation, both scan shifts, the floorplan check and `check_top`
(`runs/make-signoff.rst`, seventh run). It ended with "signoff: 11 passed,
0 failed" and took 3 h 55 min. The RTL is frozen at 66788d1 (see the plan,
section RTL freeze).

**Release 1.0 is c577842.** On that run's build, `signoff run --release`
gave SIGNOFF PASS at both levels ("SIGNOFF PASS cpe_bank: 29 passed" and
"SIGNOFF PASS cpe: 30 passed", `runs/make-signoff.rst`, seventh run).

The figures below come from that run. `scripts/port_budgets.tcl`,
`scripts/port_clock.tcl`, `scripts/pin_order.tcl`, `scripts/layout_image.tcl`
and `make views-check` were then run by hand on the same build folder. The
commit after the release moves the top's reference register into
`scripts/top_reference.tcl`, which `scripts/port_budgets.tcl` now sources
too; the budget tables were written with it from the release build, and flat
timing gave the same figures with it (`runs/flat-reference.rst`).
The sign-off command `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 / 28 of 30, 18 of 20; at release, where only each level's own bench counts, the same at the top and 27 of 30, 18 of 20 at the partition | `signoff`, `signoff --release` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,504 placed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,275 in the final database | `signoff cpe`, `scripts/check_top.tcl` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um) | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 4.1% (956 of 23,504), top 0.9% (335 of 35,275) | final netlists, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | +4.3 ps inside, +1.5 ps at the outputs (every feedthrough met) | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +9.3 ps | `signoff cpe_bank` |
| Partition clock slew, TT, and port skew | 60 ps, 55.95 ps | 24.5 ps, 14.7 ps | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.65% VDD, 0.70% VSS | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +5.0 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +9.2 ps hold at FF, removal +16.9 ps | `signoff cpe` |
| Top slew | 320 ps | 268.2 ps at SS, 259.5 ps at FF | `signoff cpe` |
| Top clock slew, TT, and port skew | 60 ps, 55.95 ps | 20.8 ps, 38.5 ps (FF) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.55% VDD, 1.58% VSS at 238.9 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | setup +5.0 ps at SS; hold +3.2 ps at FF in both modes (partition to top, `u_bank0` head lane into `u_issue.lane_word`) | `scripts/flat_timing.tcl` |
| Port clock, flat | reported | clk at the port registers 528.4 to 552.8 ps at SS, 331.3 to 378.6 ps at FF (qh earliest), 495.8 to 569.8 ps at SS over every sink | `scripts/port_clock.tcl` (by hand) |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | every port of both levels within 0.7 ps at SS and FF, at the SDC load and at 2 and 10 fF (1,207 partition and 365 top ports) | `make views-check` (by hand, same build) |
| Sign-off verdict | SIGNOFF PASS | **partition PASS (28 passed), top PASS (29 passed)**; with `--release`, 29 and 30 passed | `signoff` |

Closed: both levels, with the hand-off views (`make views`), the pin orders
(`doc/pins_cpe.rst`, `doc/pins_cpe_bank.rst`) and the port budgets with
their measured slack (`doc/budgets.rst`) from this build. `signoff/pending`
is empty.

The two misses of the sixth run (685511d) are closed in this one:

* The `test_mode` net was over the slew limit at SS (`_46687_/A` 328.5 ps,
  the port 327.3 ps). The flow's SDC holds `test_mode` at 0, and the
  resizer repairs no held net, so its 820 um port net had no buffer.
  `flow/cpe/resize.tcl` frees it for the placement repair, as `scan_en`
  already was (9a47e7d). The repair put a BUFx6f after the port, the route
  repair started from 10 slew violations and ended with 0, and the worst
  pin of the top is now `_41334_/A1` at 268.2 ps.
* Flat timing missed hold by 0.9 ps at FF because it counted the input
  budgets from a reference of its own. The port budgets count from the mean
  clock arrival at the registers, which the top's sign-off takes over the
  top's own registers. The flat session also held the partitions'
  registers, which moved the reference 12.6 ps earlier.
  `scripts/flat_timing.tcl` now keeps the reference register that the top's
  sign-off chose at each mode and corner (`runs/flat-reference.rst`).

Left open, and written down:

* The top's build and sign-off read the partition's own abstracts
  (`flow/cpe_bank/views.tcl`), which are not calibrated. The hand-off
  timing models are calibrated to flat timing (`flow/views/calibrate.tcl`,
  `runs/views-calibration.rst`). Flat timing reads hold +3.2 ps at FF on a
  partition-to-top path (`u_bank0` head lane into `u_issue.lane_word[31]`)
  that the top's sign-off, on the abstract, reads at +9.2 ps or more.
* Mutants survive within the limits, and none has a better test yet. At
  the top: 6 (`hit_first` stuck at 0 in one lane buffer), 92 and 95
  (`third_rank` bits stuck at 1) and 99 (`recent_ahead` stuck at 0), all in
  `rtl/cpe_lane_buffer.sv`. At the partition: 5 (a slot clock gate's test
  enable inverted, only clock power changes), 25, 91 and 102 (B2 registers
  changed only while B2 is idle, argued in `runs/partition-bench.rst`), and
  at release 7 too (an extra SRAM read, caught only by the read-count runs
  of an extra bench, which a release does not count).
* The route repair's `repair_design` runs with "EST-0027 no estimated
  parasitics", so a net that it changes is judged without wires until the
  next extraction.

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
placed partition with its spare cells and on the top's synthesized netlist.

`make signoff` builds both levels from the checkout to GDS (`bank-final`,
the partition's hand-off views, `top-final`, the top's views), then runs
`signoff` at each level, flat timing in both modes at both corners, the
comparison of the partition edges with the top's sign-off, the views check,
the port clock and budget figures, the pin orders against `doc/`, the final
checksums and the own checks (`scripts/signoff.sh`). It takes hours and runs
outside CI. Stage targets: `bank-place`, `bank-spares`, `bank-cts`,
`bank-grt`, `bank-route`, `bank-final`, `top-synth`, `top-place`,
`top-spares`, `top-cts`, `top-grt`, `top-route`, `top-final`. The top is
built on the partition's calibrated hand-off views, so `top-floorplan` needs
the partition's views first. `make views` writes the hand-off views of both
levels into `build/views/`, `make pin-orders` the pin tables in `doc/`, and
`make budgets` (after `make signoff`) the port budget tables in
`doc/budgets.rst`. Stages rerun only when the content of their inputs
changes (`build/stamps`), and the GDS files carry no dates, so a rebuild at
the same commit repeats them bit for bit.

The own checks, for what `signoff` does not measure:

| Script | Checks |
|---|---|
| `scripts/reset_sim.sh` | no control output unknown after each reset, Icarus, both levels |
| `scripts/scan_shift.sh` | a pattern shifted through every chain of a netlist, in Verilator with cell models written from the kit's Liberty |
| `scripts/check_cases.sh` | each own check fails on its bad input from `tests/cases/` (in CI) |
| `scripts/check_floorplan.tcl` | partition utilisation, keep-outs, pin sides, macro orientation, chain, layers |
| `scripts/check_top.tcl` | strip aspect, channels, pin sides, SLVT share |
| `scripts/flat_timing.tcl` | both levels' final netlists with each copy's SPEF; the ports keep the top's reference register (`scripts/top_reference.tcl`); with `FLAT_EDGES`, the worst partition-to-top and top-to-partition paths against the top's sign-off (1 ps) |
| `scripts/check_spares.tcl` | every spare cell of the spare stage in the final database with its master, place, status, tie and clock nets |
| `scripts/port_clock.tcl` | clock insertion delay and skew at the port registers, flat, SS and FF |
| `scripts/check_views.tcl` | each Liberty abstract against flat timing at its ports (5 ps), `make views-check` |
| `scripts/port_budgets.tcl` | worst slack of each port group against its budget, both levels, SS and FF, from the top's reference register or the engine-wide mean |
