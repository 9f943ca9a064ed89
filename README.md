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

**Release 1.0 (c577842) is the signed-off release.** One `make signoff
NUM_CORES=11` on a fresh clone of c577842 with an empty `build/` gave
**SIGNOFF PASS** for the partition `cpe_bank` and for the top `cpe`, and
every own script that it runs passed (`runs/make-signoff.rst`, seventh run,
3 h 55 min, "signoff: 11 passed, 0 failed"). On that build, `signoff run
--release` gave "SIGNOFF PASS cpe_bank: 29 passed" and "SIGNOFF PASS cpe: 30
passed". The RTL was frozen at 66788d1 (see the plan, section RTL freeze).
1.0 stays buildable from c577842, and the table below is of that run.

**Release 1.1 is built but not signed off.** It adds spare cells at both
levels for metal-only ECOs and closes the items that 1.0 left open. One
`make signoff NUM_CORES=11` on a fresh clone of e280778 with an empty
`build/` (`runs/make-signoff.rst`, eighth run) gave:

* `cpe_bank`: **SIGNOFF FAIL, 27 passed**, on one path. The feedthrough from
  `head_e_flags[52]` to `head_w_flags[60]` takes 55.3 ps of its 55 ps
  (setup -0.3 ps at SS). After the crossing ECO it runs one track below its
  pin's, with three M2 jogs, because nets routed with it took its track
  back. Three attempts did not close it (`runs/feedthrough-pins.rst`,
  release 1.1). It stands in `signoff/pending`.
* `cpe`: **SIGNOFF FAIL, 28 passed**, failing only `levels`, because the
  partition did not pass. Setup +10.0 ps at SS, hold +9.0 ps at FF, IR drop
  1.60% at 240.0 mW, mutants 30 of 30.
* Own scripts in the same run: flat timing passed in both modes at both
  corners (setup +5.8 ps, hold +1.6 ps at FF), the views check passed
  (every port of both levels within 5 ps), the port clock and budget
  figures were written (inputs hold +25.2 ps from the top's reference
  register and +7.8 ps from the engine-wide mean, against -2.6 ps in 1.0),
  the pin orders of both levels equal the committed tables of 1.0, and the
  spare check passed at both levels. The partition-edge comparison failed
  (below). The reset simulation, both scan shifts and the floorplan
  and top checks passed. The run took 4 h 17 min and ended with "signoff:
  18 passed, 4 failed" (both levels and the two edge comparisons).

`signoff run --release` was not run on the 1.1 build, since neither level
passes.

What 1.1 changes against 1.0:

* Spare cells: 7 clusters of 16 cells in the partition and 17 at the top
  (two scan flops, a mux bit, ten gates and tie cells each), placed by query
  after global placement, fixed and carried to GDS (the plan, section Spare
  cells; `runs/spare-cells.rst`). `scripts/check_spares.tcl` passed at both
  levels.
* The top is built and signed off on the partition's calibrated hand-off
  views (the minimum model at FF), and `scripts/flat_timing.tcl` compares
  the paths across the partition edges with the top's sign-off.
* The top's repair pads the link and doorbell inputs' hold by 15 ps, so that
  they hold under the top's reference register and under the mean over
  every register of the engine. The reference is defined in the interface,
  section Port timing.
* The route repair times the nets that it changes on global-route
  estimates (no more EST-0027), and the threshold swap reports true slack
  after each pass (`runs/route-repair.rst`, `runs/threshold-swap.rst`).
* The queue's `entries` array is declared packed, so the reset simulation
  reads the design's own files.
* The engine bench has a `lanes` test, which catches the four lane-buffer
  mutants that survived 1.0 (`runs/mutants.rst`).
* `make signoff` also writes the views and runs the views check, the port
  clock and budget figures, the pin orders against `doc/` and the final
  checksums. The GDS files carry no dates, so they repeat bit for bit.
* The crossing ECO routes a net again when the router stops with DRT-1231.

The figures below come from the 1.0 run. `scripts/port_budgets.tcl`,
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

Closed in 1.0: both levels, with the hand-off views (`make views`) and the
pin orders (`doc/pins_cpe.rst`, `doc/pins_cpe_bank.rst`) from this build.
The port budget tables in `doc/budgets.rst` are now those of the 1.1 build
(e280778), which `make signoff` writes. `signoff/pending` holds the three
open items of 1.1.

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

Left open after 1.1, and written down:

* The partition's `head_w_flags[60]` feedthrough at -0.3 ps, above, and so
  the top's `levels` check. Both rows are in `signoff/pending`.
* The top's sign-off and flat timing still disagree across the partition
  edges: partition-to-top hold at FF is +1.6 ps flat and +13.3 ps in the
  top's sign-off, 11.7 ps apart (9.5 ps in 1.0), although the top now reads
  the calibrated models. Top-to-partition hold agrees within 0.7 ps. Flat
  timing, which passes, stands for those paths (`signoff/pending`,
  `flat_edges`). Its worst hold, +1.6 ps, is below the +3.2 ps of 1.0: a
  head lane from `u_bank2` through two feedthroughs into
  `u_issue.lane_word[113]`, whose register is clocked 67 ps after the
  partition's at FF.
* Five partition mutants survive, within the limits (28 of 30, 18 of 20,
  and 27 of 30 at release). No test can catch them, because no value at the
  ports or at the SRAM pins that the design uses can change
  (`runs/mutants.rst`): 5 (a slot clock gate's test enable inverted, only
  that slot's clock power changes), 25, 91 and 102 (B2 registers changed
  only while B2 is idle, and every use of them is gated by a valid B2), and
  7 (an extra read of SRAM 0, whose data nothing uses). Only the read-count
  runs of an extra bench catch 7; the counter's `bind` cannot join the
  partition's own bench, which sign-off's design check rejects ("bench
  reaches inside the design"), so at release it survives.
* The top's final database repeated between the two clean runs of 1.0
  (c577842 and b1f1e62, SHA-256 6ec9a6c25b86cd37...), and the partition's
  between a 7-thread trial and the 11-thread eighth run of 1.1. The top of
  1.1 was built once, so its repeat at e280778 is not shown yet.

The layout pictures here and in the plan are of the 1.1 build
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
