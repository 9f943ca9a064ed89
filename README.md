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

The design is **not signed off**. In the last clean build both levels are
SIGNOFF FAIL. The partition missed output setup on 2 of its 566
feedthroughs (-0.49 ps), and its grid and IR checks failed because the
supply pins of the crossing buffers were left on no net. The top missed the
slew limit at 4 pins (328.6 ps against 320 ps), and its level check waits
for the partition. Every other check passed at both levels. The RTL is frozen at
66788d1 (see the plan, section RTL freeze).

The figures below come from one `make signoff NUM_CORES=11` on a fresh clone
of bd9ec3b with an empty `build/` (`runs/make-signoff.rst`, fourth run),
which ended with "signoff: 9 passed, 2 failed" (the sign-off runs of both levels). `scripts/check_views.tcl`
(both levels), `scripts/port_budgets.tcl` and `scripts/port_clock.tcl` were
then run by hand on the same build folder. The sign-off command `signoff` is
the project's sign-off, and only SIGNOFF PASS counts as signed off.

Later commits change the flow, and no clean `make signoff` has run on them
yet:

* 42100dc ties the supply pins of the crossing buffers before they are made
  dont_touch.
* 8d5c433 and 4d7bf40 add a crossing ECO to the partition after the route
  repair. It routes again each crossing within 2 ps of its budget, together
  with the nets on its track.
* 7b88950 makes the top's threshold swap read slack in ps, the libraries'
  unit. Its 5 ps setup margin and 10 ps hold guard had been about zero. The
  swap now also gives the driver of each pin over the slew limit its SLVT
  twin.

The trial builds behind these commits (`runs/feedthrough-pins.rst`,
`runs/threshold-swap.rst`) started from the clean build's databases:

* Partition, with the crossing ECO and the supply pins tied by hand as
  42100dc does: every crossing met (worst +1.5 ps), hold +9.3 ps, IR drop
  0.70%. `signoff` passed every check except the pending row for the
  feedthroughs, under which nothing failed any more; that row has since
  been removed.
* Top, with the swap run again on the clean build's swapped database:
  setup +11.6 ps, hold +8.8 ps, and no pin over the slew limit. This
  was measured with `signoff --only timing` and flat timing, and the
  top's slew rows were removed.

The top has not been built on the partition's trial build, and neither
trial is a clean run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 / 28 of 30, 18 of 20 (own bench alone 27 of 30, 18 of 20) | `signoff` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,504 placed | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,544 placed; 191,324 logic cells over both levels | `signoff cpe` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um) | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 4.1% (956 of 23,504), top 1.1% (390 of 35,046) | final databases, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | **-0.49 ps on 2 of 634 outputs, both feedthroughs (fail)**; all else met | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +9.1 ps | `signoff cpe_bank` |
| Partition clock slew, TT | 60 ps | 24.5 ps | `signoff cpe_bank` |
| Partition grid and IR drop | every supply pin on its net; 1.0% | **1,132 supply pins of the crossing buffers on no net, so IR drop could not be computed (fail)** | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +4.9 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +8.8 ps at FF | `signoff cpe` |
| Top slew | 320 ps | **328.6 ps at the 4 loads of one net at SS (fail)** | `signoff cpe` |
| Top port buffers, clocks, port skew | limits | met (clock slew 20.9 ps, port skew 35.2 ps) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.58% at 238.9 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | met in both modes: setup +4.9 ps at SS, hold +0.5 ps in both modes at FF | `scripts/flat_timing.tcl` |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | **off at 442 (SS) and 308 (FF) partition ports, 1,360 top port checks a corner (open)** | `scripts/check_views.tcl` |
| Sign-off verdict | SIGNOFF PASS | partition FAIL (25 passed; grid, IR, slack), top FAIL (27 passed; electrical, levels) | `signoff` |

Closed: function, coverage and mutants at both levels (also with the
partition's own bench alone, as a release counts them), the top's timing,
DRC, LVS, routing and power, flat timing and the own checks.
The hand-off views (`make views`), the pin orders (`doc/pins_cpe.rst`,
`doc/pins_cpe_bank.rst`), the port budgets with their measured slack
(`doc/budgets.rst`) and the integration notes (`doc/integration.rst`) are
from this build. Release 1.0 is not made, because neither level is PASS.

Open, as listed in `signoff/pending`, or failing in the clean build
without a row:

* The partition's feedthroughs: -0.49 ps on 2 crossings in the clean build.
  The crossing ECO met them in a trial build, and a clean run of it is
  still to come. There is no pending row for it, so a miss in the next
  clean run will fail the partition.
* The partition's grid and IR checks: the fix (42100dc) has run only in the
  trial build, where both passed.
* The top's slew: 328.6 ps against 320 ps at the four loads of `net4886`
  in the clean build. Its fix (7b88950) has run only in the trial build.
* `cpe:levels`: the top passes its level check only when the partition is
  PASS. The pending row was removed along with the partition's, so the top
  fails the check until the partition passes.
* `views_abstracts`: the Liberty abstracts that `write_timing_model`
  writes ignore the derates, keep one table an output arc and read the reset
  budgets as setup arcs. They are optimistic for hold: flat hold in this
  build is +0.5 ps at FF against the top's +8.8 ps on the abstracts. The
  integration notes therefore ask for flat timing with the netlists and
  SPEF.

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
