# Khella-CPE

Khella-CPE is the per-port context prefetch engine of a 400G SmartNIC, two per
chip. It merges receive lookahead, host doorbells and transmit-scheduler queue
heads into one event a cycle, drops repeats in a 16-entry lookahead window,
keeps an exact 8-way directory of the on-chip context cache in eight banks, and
asks the cache to prefetch or pin each context before its packet needs it,
earliest service time first. It is built in ASAP7 at 893 MHz as top logic
(`cpe`) at the west end of a strip and eight copies of one hardened partition
(`cpe_bank`, three SRAMs each).

![The routed strip with the register port ECO: top logic at the west end, the north channel, and u_bank0 to u_bank7](doc/images/cpe_routed.png)

## State

The design counts as signed off only when one clean `make signoff` gives
SIGNOFF PASS at every level and every own script passes.

The current top is release 1.2's layout with the register port ECO in its
second form: `reg_ack` alone samples the core reset, so an access pending
over a reset of `rst_n` alone completes once, before the reset with its old
result or after it with the new state, also with `test_mode` at 1 (see
Register port ECO below). It is **not signed off**, because no clean `make
signoff` has yet finished with it. The one clean run with the ECO, from
b8991bc, passed the partition and the release's top, but the ECO's database
failed the equivalence and RTL checks: the layout script had moved the read
data register's own hold input onto the shown word. The script is mended
(14d3a14). Routed at 4 threads on that run's build, the mended ECO gives
**SIGNOFF PASS cpe_eco, 31 passed**, and its flat timing and own checks
pass but for the edge comparison in shift mode at SS, which fails as in
1.2. A clean run of 458e5d3 (twelfth) has given SIGNOFF PASS for the
partition and the release's top and the same ECO GDS, and had not finished
when this README was written.

Release 1.2 is the layout of 51f836a. Its clean run gave SIGNOFF PASS at
both levels, also with `signoff run --release`, and every own script passed
but one. The edge comparison in shift mode at SS found the top's sign-off
6.2 ps optimistic against flat timing at `scan_out[5]`, where the bound is
5 ps. The run ended "signoff: 23 passed, 1 failed", so 1.2 is not
signed off. That miss stays in `signoff/pending` with its cause and a fix
that was tried on a copy of the layout.

* Release 1.0 (c577842) is the last release that is signed off. Its clean
  run ended "signoff: 11 passed, 0 failed" (`runs/make-signoff.rst`,
  seventh run).
* Release 1.1 (layout of 725317d, records at b89588f) is not signed off.
  Its clean run failed the edge comparison at SS by about 60 ps, because
  its views were indexed by load only. Its figures are in
  `runs/make-signoff.rst`, ninth run.

### Release 1.2

One `make signoff NUM_CORES=11` on a fresh clone of 51f836a with an empty
`build/` gave **SIGNOFF PASS** for the partition `cpe_bank` (28 passed) and
for the top `cpe` (29 passed) in 3 h 55 min (`runs/make-signoff.rst`, tenth
run). On that build, `signoff run --release` gave "SIGNOFF PASS cpe_bank:
29 passed" and "SIGNOFF PASS cpe: 30 passed". The table below is of that
run. The records and this README were written afterwards, and no layout
input changed from 51f836a to the commit that holds them.

What 1.2 changes against 1.1:

* **Views indexed by slew.** Every arc of both levels' Liberty views is a
  table: input to output by input slew and load, clock to output by clock
  slew and load, setup and hold by data and clock slew. Output transitions
  give the slew at the port. The data axis runs from 10 to 140 ps, and the
  clock axis holds the slews of four of the kit's buffers at the clock pin
  (`doc/integration.rst`, Views; `runs/views-slew.rst`).
* **Views check at two slews.** Every port is checked at SS and FF, at the
  SDC load and at 2 and 10 fF, with the SDC's driver and with 100 ps at
  every data input. A copy of the views with the slew axis cut back to one
  row fails it (`tests/cases/views_flat_slew.py`, run by the case script).
  Release 1.1's partition views had 2,724 port checks beyond 5 ps at
  100 ps, up to 26.0 ps.
* **The top rebuilt on them.** Rows are cut 1.2 um around the partitions,
  since the partitions' grid halo left the VSS rail of the first channel row
  without the top's vias (2.57% of drop on a first rebuild). The route
  repair holds 13 ps and the threshold swap takes the paths within 9 ps.
  The partition's layout is unchanged.
* **Edge comparison.** The 40 worst endpoints of each kind, both modes, are
  timed flat through the partition pins of the top's own path
  (`scripts/edge_paths.tcl`), the top at most 5 ps optimistic.
* **Clock gates in own timing.** Flat timing, the edge comparison and the
  views' mode constraints read the kit's sequential libraries without the
  clock gates' scan enable condition, which had left every gated register
  untimed in shift mode (`scripts/clock_gate_library.tcl`).

The sign-off command `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. Every figure below comes from the tenth run,
from `signoff run` of each level unless another script is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 1000 permille | 1000, also 1000 with every event in one bank | `signoff cpe`, bench workload and skew |
| Idle latency, west pins to cq | 17 cycles | 13, every bank | `signoff cpe`, bench latency |
| Idle latency, qh pins to cq | 20 cycles | 14, every bank | `signoff cpe`, bench latency |
| Coverage, top / partition | 90% lines and branches | 99.8%, 99.3% / 100%, 100% | `signoff` |
| Mutants, top / partition | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 / 28 of 30, 18 of 20; at release, 30 of 30, 20 of 20 at the top and 27 of 30, 18 of 20 at the partition | `signoff`, `signoff --release` |
| Partition cells | 22,000 planned | 23,251 synthesized, 23,731 in the final database (112 spares) | `signoff cpe_bank` |
| Top cells | 18,000 planned | 32,140 synthesized, 35,511 in the final database (272 spares) | `signoff cpe`, `scripts/check_top.tcl` |
| Partition outline | 7,930 to 8,090 um2 | 8,008.9 um2 (83.322 x 96.120 um), utilisation 56.48% | `signoff cpe_bank` |
| Strip | at most 94,500 um2, channels at most 12 um | 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um | `signoff cpe`, `scripts/check_top.tcl` |
| SLVT share | at most 25% | partition 3.9% (925 of 23,731), top 3.2% (1,130 of 35,511) | final netlists, `scripts/check_top.tcl` |
| Partition setup, SS | 0 ps | +5.9 ps inside, +0.7 ps at the outputs (every feedthrough met) | `signoff cpe_bank` |
| Partition hold, FF | 0 ps | +8.1 ps | `signoff cpe_bank` |
| Partition clock slew, TT, and port skew | 60 ps, 55.95 ps | 21.4 ps, 17.8 ps (SS) | `signoff cpe_bank` |
| Partition IR drop | 1.0% | 0.65% | `signoff cpe_bank` |
| Top setup, SS | 0 ps | +9.3 ps | `signoff cpe` |
| Top hold and removal, both modes | 0 ps | +8.8 ps hold at FF in shift (+11.1 ps in func), removal +16.9 ps | `signoff cpe` |
| Top slew | 320 ps | 269.0 ps at SS, 263.3 ps at FF | `signoff cpe` |
| Top clock slew, TT, and port skew | 60 ps, 55.95 ps | 20.5 ps, 41.5 ps (FF) | `signoff cpe` |
| Top IR drop at the bump map | 2.0% | 1.59% at 240.0 mW | `signoff cpe` |
| DRC, LVS, routing | clean | clean at both levels | `signoff` |
| Flat timing | 0 ps | setup +5.9 ps at SS, hold +8.1 ps at FF in both modes (inside `u_bank2`) | `scripts/flat_timing.tcl` |
| Top against flat timing at the partition edges | at most 5 ps optimistic | func +2.0 ps at SS and +2.8 ps at FF, shift +4.8 ps at FF; **shift at SS +6.2 ps at `scan_out[5]`, fails** | `scripts/flat_timing.tcl` with `FLAT_EDGES` |
| Port budgets, inputs' hold at FF | 0 ps | rx, qh, cr +25.9 ps and db +28.0 ps from the top's reference register, +10.3 and +12.3 ps from the engine-wide mean | `scripts/port_budgets.tcl` |
| Scan chains | every chain shifts | all ten top chains (5,378 bits each) and the partition's chain pass | `scripts/scan_shift.sh` (Verilator) |
| Four-state reset | no unknown control output | pass at both levels | `scripts/reset_sim.sh` |
| Liberty views against flat timing | within 5 ps | every port of both levels at SS and FF, at the SDC load and at 2 and 10 fF, with the SDC's driver and with 100 ps inputs: within 2.0 ps (1,208 partition ports) and 0.7 ps (367 top ports) | `make views-check` |
| Spare cells | placed and tied | 112 at the partition and 272 at the top, as placed | `scripts/check_spares.tcl` |
| Pin orders and outlines | those of 1.0 | equal (`doc/pins_cpe.rst`, `doc/pins_cpe_bank.rst`) | `scripts/pin_order.tcl` |
| Sign-off verdict | SIGNOFF PASS | **partition PASS (28 passed), top PASS (29 passed)**; with `--release`, 29 and 30 passed | `signoff` |

The final databases' SHA-256 digits from this run are: partition ODB
f0231966c6db10ae, GDS 34089232faf232b8 (equal to 1.1's); top ODB
3d57a70482afc088, GDS 41c8a91c523924be. The top of development build C2,
built at 11 threads from the same partition database and equal views, has
the same ODB and GDS (`runs/make-signoff.rst`, tenth run, Repeat). The pin orders
are from this build, and the ECO leaves them unchanged.

Left open after 1.2, and written down:

* The edge comparison in shift mode at SS (`signoff/pending`,
  `flat_edges`). The path from `u_bank5`'s last scan flop to `scan_out[5]`
  has 6.3 ns of slack, and the top reads it 6.2 ps more optimistic than
  flat timing. The partition's `scan_out` buffer drives one 20.4 fF wire
  that runs on past the pin to the top's first buffer. The views give the
  slew at the pin as if the whole load sat there, so the top reads 23.8 ps
  less slew at that buffer. A buffer next to each bank's `scan_out` pin at
  the top, tried on a copy of the development build C2
  (`scripts/scan_out_buffers.tcl`), brought every `scan_out` to -0.2 ps and
  passed the comparison in shift mode (`runs/flat-edges.rst`). It changes
  the top's layout and is not in 1.2.
* Three figures are lower than 1.1's, all within their limits, and are
  traced in the tenth run's record. Shift hold is +8.8 ps against +9.3 ps,
  at `scan_in[9]`, because the route repair's 13 ps margin is lost once
  the repaired nets are routed again. Input hold from the engine-wide mean
  is +10.3 and +12.3 ps against +17.3 and +18.5 ps, and port skew is
  41.5 ps against 30.8 ps at FF. Both of these come from the top's
  registers, which are clocked 10.5 ps later at FF than in 1.1 while the
  partitions' registers are not.
* Five partition mutants survive, within the limits (28 of 30, 18 of 20,
  and 27 of 30 at release). No test can catch them, because no value at the
  ports or at the SRAM pins that the design uses can change
  (`runs/mutants.rst`).

The top's layout picture above, and `doc/images/cpe_routed_west.png` of its
west end, are of the mended ECO's final database in the twelfth run (GDS
d0008da02b439239, equal to the one routed on the eleventh run's build). The
partition's picture in the plan is of the 1.1 build, since its layout did
not change (`scripts/layout_image.tcl`).

### Register port ECO

The repair is a functional ECO on release 1.2's final top database
(`runs/register-port-reset-window.rst`). The frozen RTL and testbench stay
as they are, so `make` still rebuilds release 1.2's databases.

* `eco/rtl.patch` adds a copy of the core reset synchronizer on `reg_clk`
  with its test-mode bypass off, which only `reg_ack` samples. An access
  completes at the edge at which `reg_ack` rises, or stays pending and is
  served after the reset. The request to the core falls one edge after
  `reg_ack` rises, and `reg_rdata` shows the read data register while
  `reg_ack` is 1 and a held copy of what it showed otherwise.
* `eco/tb.patch` adds to `reset_core` the sweep of a minimum `rst_n` over a
  pending access with `test_mode` at 1, and checks `reg_rdata` after
  `reg_rst_n`.
* `eco/reg_port_timing/run.sh` simulates the port and its synchronizers
  mapped to gates with delays, with `rst_n` falling in 1 ps steps across
  the edge at which an access completes, followed by a second access.
* `flow/eco/register_port.tcl` (`make eco`) adds 141 cells to the
  release's final database: the synchronizer, two handshake gates, four
  cells for each bit of the read data (select, inverter, held scan flop,
  reset gate) and six buffers. Each held flop is spliced into scan chain 9
  behind its bit's flop, 32 more flops in that chain. The two synchronizer
  flops are not scan flops.
* `signoff/cpe_eco.toml` judges the result with the top's limits, a
  `[frozen]` table against the release's database and its own size goals.

| Check | Measured | Run |
|---|---|---|
| Bench, `reset_core` with `test_mode` at 1 | the first repair's RTL fails 3 accesses (a read acknowledged 18.9 ns after the fall returned 0000000a); the new RTL passes 16 of 16 runs | `signoff cpe_eco --only design,bench` on a copy with `eco/superseded/rtl.patch`; `signoff cpe_eco`, eleventh run |
| Gate-level port timing | the first repair fails 729 of 6,012 points (falls 61 to 84 ps before the edge with fixed delays); the new RTL passes all | `eco/reg_port_timing/run.sh` |
| Partition, release top | SIGNOFF PASS, 28 and 29 passed; ODB and GDS equal to 1.2's | `signoff cpe_bank`, `signoff cpe`, eleventh run |
| ECO of b8991bc (109 cells) | **SIGNOFF FAIL**, 28 passed; equiv (88 registers) and rtl (1,177 registers) fail, because the read data register's hold input had moved onto the shown word | `signoff cpe_eco`, eleventh run |
| The same, other checks | bench 16 of 16, mutants, gatesim, crossings (9 items, the new synchronizer a reset crossing), frozen (109 added, none moved), setup +9.5 ps at SS, hold +9.8 ps at FF in func and +7.6 ps in shift, DRC, LVS, routing, IR pass | `signoff cpe_eco`, eleventh run |
| ECO of 14d3a14 (141 cells), legalized, not routed | equiv 6 of 6, rtl 6 of 6 | `signoff cpe_eco --only equiv,rtl` |
| ECO of 14d3a14 (141 cells), routed at 4 threads on the eleventh run's build | **SIGNOFF PASS**, 31 passed: equiv 6 of 6, rtl 6 of 6, bench 16 of 16, mutants 100%, frozen (141 added, none moved, removed or resized), crossings 9 of 9, setup +9.5 ps at SS, hold +9.9 ps at FF in func and +6.6 ps in shift, recovery +286.1 ps, DRC, LVS, routing, IR 1.59% | `signoff cpe_eco -j 4` (`runs/register-port-reset-window.rst`, Mended ECO, routed) |
| The same, flat timing and own checks | flat timing passes (setup +5.9 ps at SS, hold +6.6 ps at FF in shift); the edge comparison passes but in shift at SS, +6.2 ps at `scan_out[5]`; chain 9 shifts 289 bits through 89 flops; reset simulation, port timing (6,012 points), spares, `check_top` (SLVT 3.2%) and pin order pass | `scripts/flat_timing.tcl`, `scripts/scan_shift.sh` (chain 9 alone), own scripts |
| The same, port budgets and clock | inputs' hold at FF: rx, qh, cr +26.0 ps and db +27.9 ps from the top's reference register, +9.7 and +11.6 ps from the engine-wide mean; register port outputs +60.3 ps; worst port skew 42.0 ps on `clk` at FF | `scripts/port_budgets.tcl`, `scripts/port_clock.tcl` |

`doc/budgets.rst` (`scripts/port_budgets.tcl`) and the port clock table
in `doc/integration.rst` (`scripts/port_clock.tcl`) are written from the
mended ECO's database routed on the eleventh run's build, whose GDS the
twelfth run repeats. The top's hand-off views and the views check have not
yet run on a finished clean run with the mended ECO. Still to run: one
clean `make signoff` to its end. The edge comparison in shift mode at SS
fails as in 1.2 (`signoff/pending`).

Superseded scripts and patches stay in the tree outside the build and CI.
`eco/superseded/rtl.patch`, `eco/superseded/tb.patch` and
`eco/superseded/register_port.tcl` are the first repair, and run as
`eco/rtl.patch`, `eco/tb.patch` and `flow/eco/register_port.tcl` at
d657109 (`make eco`), on release 1.2's final database. Its records are in
`runs/register-port-eco.rst`. `scripts/scan_out_buffers.tcl` (the trial
buffers at the partitions' `scan_out` pins) runs by hand on the top's final
database of 51f836a's layout.

### Release 1.1

Release 1.1 added the spare cells at both levels, the partition's crossing
ECO on M6, the top built on the partition's calibrated views, flat timing
on joined edge parasitics and the edge comparison. Its clean run
(725317d) gave SIGNOFF PASS at both levels, also at release, and ended
"signoff: 21 passed, 1 failed" on the edge comparison at SS. Its figures
and checksums are in `runs/make-signoff.rst`, ninth run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`cpe*` top, `cpe_bank*` partition) |
| `models/` | simulation model of the `fakeregfile_128x64` SRAM macro |
| `model/`, `tb/` | reference model, the top-level testbench, the partition and lane-buffer testbenches, and the benches of the own checks |
| `murphi/` | directory-protocol and bank-pipeline models (`make model`) |
| `eco/` | the register port ECO's RTL and testbench patches and its shift-mode SDC |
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

which runs the bench, coverage and mutants of both levels with `signoff`, and
of the register port ECO's patched sources (`make eco-source`), the
four-state reset simulation of the frozen and the patched sources, the partition flow through global placement with
its floorplan check and scan shift simulation, the own checks on their bad
inputs, and `signoff --early` on the
placed partition with its spare cells and on the top's synthesized netlist.

`make signoff` builds both levels from the checkout to GDS (`bank-final`,
the partition's hand-off views, `top-final`, the top's views) and the
register port ECO on the top (`eco`), then runs
`signoff` at each level, flat timing in both modes at both corners, the
comparison of the partition edges with the top's sign-off, the views check,
the port clock and budget figures, the pin orders against `doc/`, the final
checksums and the own checks (`scripts/signoff.sh`), and then `signoff`,
flat timing, the edges and the own checks again on the ECO's top. It takes hours and runs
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
