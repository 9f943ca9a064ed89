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

The design is **not signed off**. Both levels are SIGNOFF OPEN: every check
passes except the partition's output setup on 7 feedthroughs, and the top's
level check, which waits for the partition. The RTL is frozen at 66788d1
(see the plan, section RTL freeze).

The figures below come from one `make signoff NUM_CORES=11` on a fresh clone
of e2b8eb1 with an empty `build/` (`runs/make-signoff.rst`, third run). The
clone was moved to 9d97f37 before the sign-off steps; that commit changes
only the sign-off configuration, documents and scripts that no stage reads,
so no stage was redone. The run ended with "signoff: 11 passed, 0 failed".
`scripts/check_views.tcl` (both levels), `scripts/port_budgets.tcl` and
`scripts/port_clock.tcl` were then run by hand on the same build folder.
The sign-off command `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 / 28 of 30, 18 of 20 (own bench alone 27 of 30, 18 of 20) | `signoff` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,510 placed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 34,682 placed; 191,324 logic cells over both levels | `signoff cpe` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um), utilisation 56.1% | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 4.0% (938 of 23,510), top 4.0% (1,353 of 34,184) | final databases, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | **-4.1 ps on 7 of 634 feedthroughs (open)**; all else met | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +8.2 ps | `signoff cpe_bank` |
| Partition clock slew, TT | 60 ps | 23.2 ps | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.68% at 28.05 mW | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +2.5 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +6.9 ps at FF | `signoff cpe` |
| Top slew, port buffers, clocks, port skew | limits | met (clock slew 31.1 ps, port skew 33.3 ps) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.58% at 238.9 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | met in both modes: setup +2.5 ps at SS, hold +6.3 ps (func) and +5.2 ps (shift) at FF | `scripts/flat_timing.tcl` |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | **off at 442 (SS) and 308 (FF) partition ports, 1,360 top port checks a corner (open)** | `scripts/check_views.tcl` |
| Sign-off verdict | SIGNOFF PASS | partition OPEN (27 passed, slack), top OPEN (28 passed, levels) | `signoff` |

Closed: function, coverage and mutants at both levels (also with the
partition's own bench alone, as a release counts them), every layout, power
and electrical check, the top's timing, flat timing and the own checks.
The hand-off views (`make views`), the pin orders (`doc/pins_cpe.rst`,
`doc/pins_cpe_bank.rst`), the port budgets with their measured slack
(`doc/budgets.rst`) and the integration notes (`doc/integration.rst`) are
from this build. Release 1.0 is not made, because neither level is PASS.

Open, as listed in `signoff/pending`:

* `cpe_bank:slack:output_setup/func/SS` and `feedthrough_budget`: 7 of the
  partition's 634 feedthrough outputs miss the 55 ps budget, by up to 4.1 ps.
  Six are westward crossings whose pins stand on M4, and one is the eastward
  `evt_e_flags[4]` on M6 (-0.7 ps). Four pin plans and two
  wire rules were tried (`runs/feedthrough-pins.rst`). Every pair on M6 made the
  crossings slower, because their neighbours then sit on both adjacent
  tracks, and crossings at twice the width did not route.
* `cpe:levels:cpe_bank`: the top can't pass its level check until the
  partition is PASS.
* `views_abstracts`: the Liberty abstracts that `write_timing_model`
  writes ignore the derates, keep one table an output arc and read the reset
  budgets as setup arcs. They are optimistic for hold, so the integration
  notes ask for flat timing with the netlists and SPEF.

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
