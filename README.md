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

The design is not signed off after release 1.0. It counts as signed off
only when one clean `make signoff` gives SIGNOFF PASS at every level and
every own script passes.

* Release 1.0 (c577842) is the last release that is signed off. Its clean
  run ended "signoff: 11 passed, 0 failed" (`runs/make-signoff.rst`,
  seventh run).
* Release 1.1 (layout of 725317d, records at b89588f) gave SIGNOFF PASS at
  both levels, also with `signoff run --release`, but its clean run ended
  "signoff: 21 passed, 1 failed": the comparison of flat timing with the
  top's sign-off at SS across the partition edges. So 1.1 is not signed
  off. Its figures are in the table below and in `runs/make-signoff.rst`
  (ninth run).
* Release 1.2 is being built. Its changes have landed and were run on
  development builds (`runs/views-slew.rst`), but no clean run of it has
  been made yet. That run is the next step.

### Release 1.2 so far

These changes have landed (`runs/views-slew.rst`, `runs/flat-edges.rst`).
The figures come from development builds that keep release 1.1's
partition and rebuild the top on the new views, not from a clean run.

* **Views indexed by slew.** Every arc of both levels' Liberty views is a
  table: input to output by input slew and load, clock to output by clock
  slew and load, setup and hold by data and clock slew. The data axis runs
  from 10 to 140 ps, and the clock axis holds the slews of four buffers at
  the clock pin (`doc/integration.rst`, Views). The views check now times
  every port at the SDC's driver and with 100 ps at every data input. It
  passed at both levels, SS and FF, three loads and both drives, within
  2.0 ps (partition) and 0.7 ps (top). Release 1.1's partition views had
  2,724 port checks (setup and hold, each edge) beyond 5 ps at 100 ps, up to
  26.0 ps. A copy with the slew
  axis cut back to one row fails the check (`tests/cases/views_flat_slew.py`,
  run by the case script).
* **The top rebuilt on them.** The whole top flow reads the new partition
  views. On the first rebuild the top's VSS drop reached 2.57%, on the
  first channel row above `u_bank0`, whose rail the partitions' grid halo
  leaves without the top's vias. Rows are now cut 1.2 um around the
  partitions, and the drop is 1.59%. The route repair now holds 13 ps and
  the threshold swap takes the paths within 9 ps. The last development
  build (C2, 1eecc12) gave "SIGNOFF PASS cpe: 29 passed" (the lock had
  nothing to compare in that working copy): setup +9.3 ps, hold +11.1 ps in
  func and +8.8 ps in shift at FF (9.3 ps in 1.1, at `scan_in[9]`), SLVT
  3.2%.
* **Edge comparison.** The 40 worst endpoints of each kind, both modes,
  timed flat through the partition pins of the top's own path
  (`scripts/edge_paths.tcl`), the top at most 5 ps optimistic. On C2 the top
  is at most 2.8 ps optimistic in func (64.7 and 98.5 ps with the 1.1
  views). Shift fails at SS by 1.2 ps at `scan_out[5]` (+6.2 ps, 6.3 ns of
  slack), and that row stays in `signoff/pending`.
* **Clock gates in own timing.** Flat timing, the edge comparison and the
  views' mode constraints read the kit's sequential libraries without the
  clock gates' scan enable condition, which had left every gated register
  untimed in shift mode (`scripts/clock_gate_library.tcl`). Flat shift
  setup at SS is +457.0 ps on the 1.1 build, as the top's sign-off reports,
  where it read +976.5 ps.

Still to do for release 1.2: the shift-mode scan ports in the edge
comparison, then one clean `make signoff` of the release commit with the
release runs, the top's repeat and the records.

### Release 1.1

One `make signoff NUM_CORES=11` on a fresh clone of 725317d with an empty
`build/` gave **SIGNOFF PASS** for the partition `cpe_bank` (28 passed) and
for the top `cpe` (29 passed) (`runs/make-signoff.rst`, ninth run, 3 h 48
min). On that build, `signoff run --release` gave "SIGNOFF PASS cpe_bank:
29 passed" and "SIGNOFF PASS cpe: 30 passed". Every own script that the run
makes passed but one, the edge comparison (below). The run ended
"signoff: 21 passed, 1 failed". The table below is of that run. No layout
input changed between 725317d and b89588f, which adds records, the README
and the pending list (the clone was moved to 89ba1c9 before its sign-off
steps, see the run's record).

What 1.1 changes against 1.0:

* Spare cells: 7 clusters of 16 cells in the partition and 17 at the top
  (two scan flops, a mux bit, ten gates and tie cells each), placed by query
  after global placement, fixed and carried to GDS (the plan, section Spare
  cells; `runs/spare-cells.rst`). `scripts/check_spares.tcl` passed at both
  levels (112 and 272 spares).
* The partition's crossing ECO runs the crossings that have M4 pins and are
  near their 55 ps on M6 over their row (`runs/feedthrough-pins.rst`,
  release 1.1). The worst feedthrough, `head_w_flags[60]`, went from -0.3 to
  +14.9 ps. The worst output is now an M6 crossing at +0.7 ps.
* The top is built and signed off on the partition's calibrated hand-off
  views (the minimum model at FF).
* Flat timing joins the parasitics of every net that crosses a partition
  pin (`scripts/flat_spef.py`), which it had timed with part of the wire
  missing, and fails if a driver with a load is left unannotated
  (`runs/flat-edges.rst`). It compares the paths across the partition edges
  with the top's sign-off at the same endpoint.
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
  clock and budget figures, the pin orders against `doc/`, the final
  checksums, the edge comparison and the spare check. The GDS files carry
  no dates, so they repeat bit for bit. The crossing ECO routes a net again
  when the router stops with DRT-1231.

The sign-off command `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. Every figure below comes from the ninth run,
from `signoff run` of each level unless another script is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 / 28 of 30, 18 of 20; at release, the same at the top and 27 of 30, 18 of 20 at the partition | `signoff`, `signoff --release` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,731 in the final database (112 spares) | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,520 in the final database (272 spares) | `signoff cpe`, `scripts/check_top.tcl` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um), utilisation 56.48% | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 3.9% (925 of 23,731), top 0.9% (302 of 35,520) | final netlists, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | +5.9 ps inside, +0.7 ps at the outputs (every feedthrough met) | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +8.1 ps | `signoff cpe_bank` |
| Partition clock slew, TT, and port skew | 60 ps, 55.95 ps | 21.4 ps, 17.8 ps (SS) | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.65% | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +6.6 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +9.3 ps hold at FF, removal +16.4 ps | `signoff cpe` |
| Top slew | 320 ps | 273.6 ps at SS, 256.3 ps at FF | `signoff cpe` |
| Top clock slew, TT, and port skew | 60 ps, 55.95 ps | 24.0 ps, 30.8 ps (FF) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.70% at 240.0 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | setup +5.9 ps at SS, hold +8.1 ps at FF in both modes (inside `u_bank7`) | `scripts/flat_timing.tcl` |
| Port budgets, inputs' hold at FF | 0 ps | rx, qh, cr +23.7 ps and db +24.9 ps from the top's reference register, +17.3 and +18.5 ps from the engine-wide mean | `scripts/port_budgets.tcl` |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition's chain pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty abstracts against flat timing | within 5 ps | every port of both levels, at SS and FF, at the SDC load and at 2 and 10 fF (1,207 partition and 365 top ports) | `make views-check` |
| Pin orders and outlines | those of 1.0 | equal (`doc/pins_cpe.rst`, `doc/pins_cpe_bank.rst`) | `scripts/pin_order.tcl` |
| Sign-off verdict | SIGNOFF PASS | **partition PASS (28 passed), top PASS (29 passed)**; with `--release`, 29 and 30 passed | `signoff` |

The final databases' SHA-256 digits from this run are: partition ODB
f0231966c6db10ae, GDS 34089232faf232b8; top ODB ffb07b8e1f8df980, GDS
822dc097f6f234b5. A second build of the top from the same inputs at 11
threads gave the same ODB and GDS (`runs/make-signoff.rst`, ninth run,
Repeat), and the partition's database has repeated across thread counts.
The port budget tables in `doc/budgets.rst` and the pin orders are from
this build.

Left open after 1.1, and written down (the first item is addressed by
release 1.2, above):

* The top's sign-off and flat timing disagree on setup at SS across the
  partition edges by 60 ps, on paths through six or seven feedthroughs with
  more than 200 ps of slack (`signoff/pending`, `flat_edges`). The top
  reads the partition's views there, and they are fitted under the SDC's
  input driver, while at the top a bank's inputs are driven by its
  neighbour's long output wires. Hold at FF agrees within 0.9 ps. A
  calibration at the top's drive was tried and came within 1.6 ps on those
  paths, but it moves the top's build and is not in 1.1
  (`runs/flat-edges.rst`). Flat timing, which passes, stands for those
  paths.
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
| `scripts/flat_timing.tcl` | both levels' final netlists with each copy's SPEF; the ports keep the top's reference register (`scripts/top_reference.tcl`); the clock gates read without the kit's scan enable condition (`scripts/clock_gate_library.tcl`); with `FLAT_EDGES`, the 40 worst partition-to-top and top-to-partition endpoints of the top's sign-off, timed flat through the partition pins of the top's path (`scripts/edge_paths.tcl`), the top at most 5 ps optimistic |
| `scripts/check_spares.tcl` | every spare cell of the spare stage in the final database with its master, place, status, tie and clock nets |
| `scripts/port_clock.tcl` | clock insertion delay and skew at the port registers, flat, SS and FF |
| `scripts/check_views.tcl` | each Liberty abstract against flat timing at its ports (5 ps), at SS and FF, at three loads, with the SDC's driver and with 100 ps at every data input, `make views-check` |
| `scripts/port_budgets.tcl` | worst slack of each port group against its budget, both levels, SS and FF, from the top's reference register or the engine-wide mean |
