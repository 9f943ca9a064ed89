===================================================
Threshold swap and a wire-keeping route repair, top
===================================================

The routed top of the route-repair runs missed setup by 8.8 ps on five lane
buffer endpoints (``u_issue.gen_lane[5].u_lane.count[1]`` into
``entry_word[2][10]``). The route repair had reached +1.5 ps on its own
estimates and lost it in the full reroute that follows it. The top had no
SLVT cell, and its flow had no SLVT library to swap to.

Threshold swap
==============

ASAP7's LVT, RVT and SLVT cells share footprint and pins and differ only in
the threshold layer, so a swap on a routed database needs no new wire. The
new stage ``flow/common/threshold_swap.tcl`` runs after the route repair. It
reads the route repair's extraction of the same wires, takes the worst path
to every endpoint within 5 ps of the period and swaps each logic cell on it
to SLVT. A cell whose pins have less than 10 ps of hold slack keeps its
threshold, and flops and clock cells are never swapped.

We ran it on the routed top of the route-repair runs (dev build, flow of
0995997), with the SLVT LEF read in by a test copy of the script, since that
database was made without it::

  THRESHOLD SWAP before: setup -8.8 ps, hold 8.2 ps, setup endpoints 5, hold endpoints 0
  THRESHOLD SWAP pass 1, 29 cells: setup 2.2 ps, hold 8.2 ps, setup endpoints 0, hold endpoints 0
  THRESHOLD SWAP pass 2, 0 cells: setup 2.2 ps, hold 8.2 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 29 cells swapped to SLVT, 0 kept for hold; SLVT 29 of 34942 cells

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, extracted)
     - Before
     - After
   * - Setup WNS, SS
     - -8.8 ps, 5 endpoints
     - +2.2 ps
   * - Hold WNS, FF
     - +8.2 ps
     - +8.2 ps
   * - SLVT cells
     - 0
     - 29 of 34,942

The top's flow now reads the SLVT libraries in its slow and fast lists, with
the SLVT LEF and GDS, so repair at every stage can swap as well. The mapper
still gets LVT and RVT only. These figures are the stage's own. The
sign-off figures of the rebuilt top are in the run records that follow.

Route repair that keeps wires
=============================

The route repair routes every signal net again from its guides, and the
first attempt to route only the changed nets had failed. Its log (top, 489
cells new or resized, 786 nets changed) shows why it failed. Track
assignment covered every net of the design, 176,771 vertical and 130,426
horizontal wires, as many as in a full route (174,907 and 128,217). The
router had rerouted every net from the guides stored in the database while
the old wires were still in place, and the first pass reached 500,398
violations at 20% (a full route has 2,881 there).

A second attempt cleared the guides of the 39,575 nets that kept their wires
and removed the wires of the changed nets only (route repair of the same
routed top, 187 cells new or resized, 339 nets changed). Track assignment
then covered only the changed nets (4,851 vertical and 3,291 horizontal
wires), but the first pass still reached 535,188 violations at 20%, and we
stopped the run. The router of this build does not take kept wires as
routed nets of their own. The misses come from how it reads them, not from
rerouting the rest.

The full reroute therefore stays in the route repair, and the threshold swap
after it wins back what the reroute loses without touching a wire. Holding
the other nets' wires as special nets while the changed nets are routed, and
splicing the result back, is the remaining way to keep them and was not
tried.

Slack units and slew, clean build of bd9ec3b
============================================

The clean build of bd9ec3b swapped 40 cells and took the top from -3.8 to
+4.9 ps, but left 4 loads of ``net4886`` (driver ``place4887``, ``BUFx3``
LVT) at 328.6 ps against the 320 ps slew limit, which the route repair's
reroute had left and sign-off failed. Reading the stage again showed that
the margin and the guard were about zero: ``find_timing_paths -slack_max``
and the pins' slack properties are in ps, the libraries' unit, and the
script had taken them as ns. A print in the stage read
``sta::time_sta_ui 5e-12`` as 5.0.

7b88950 converts both, and swaps the driver of each pin over the slew limit
to its SLVT twin under the same hold guard. In ``sta`` on sign-off's SPEF of
that build, swapping ``place4887`` alone took the four pins to 314.0 ps.
The stage was then run again in a trial build, on the swapped database of
the clean build, at 8 threads, and followed by fill, the final report and
the GDS::

  THRESHOLD SWAP before: setup 4.9 ps, hold 8.8 ps, setup endpoints 0, hold endpoints 0
  THRESHOLD SWAP pass 1, 21 cells: setup 11.6 ps, hold 8.8 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0941] 1 drivers swapped to SLVT for slew, 0 kept for hold, 0 pins over the slew limit
  [INFO FLW-0940] 21 cells swapped to SLVT, 0 kept for hold; SLVT 412 of 35046 cells

``signoff run signoff/cpe.toml --only timing`` on that trial build passed
slack (setup +11.6 ps, hold +8.8 ps), clocks, corners and the SDC checks,
and met the slew limit. Electrical failed only on the two pending slew
rows, under which nothing failed any more, and they were removed. Flat
timing with the clean build's partition read setup +8.8 ps at SS and hold
+0.5 ps at FF in both modes, the same hold path as in the clean build. The
first pass of the clean build (40 cells) has not been redone with the
converted margin, since the database before it was not kept. The rest of
the top's checks were not run on the trial build.

Stale pass line
===============

On the release build the stage logged a figure that no path had::

  THRESHOLD SWAP before: setup -0.1 ps, hold 9.2 ps, setup endpoints 1, hold endpoints 0
  THRESHOLD SWAP pass 1, 33 cells: setup -679.3 ps, hold 9.2 ps, setup endpoints 0, hold endpoints 0
  THRESHOLD SWAP after: setup 5.0 ps, hold 9.2 ps, setup endpoints 0, hold endpoints 0

The release's input to the stage was overwritten by the swap, so it was
rebuilt from the release's routed top by returning the 38 cells that only
changed threshold (the swap's 33 and the route repair's 5) to their
masters. On that copy the stage gave -691.5 ps after pass 1, with no
endpoint below zero, while ``report_checks`` and ``report_worst_slack`` at
the same moment read 5.0 ps at the worst vertex. The parasitics were not
the cause: ``report_parasitic_annotation`` gave 873 unannotated drivers and
none partly annotated, before and after the swaps. The same swaps without
the hold-guard queries in between gave 5.0 ps. The worst slack was a stale
figure of the timer's incremental update, after ``swapMaster`` calls mixed
with slack queries, and it lasted until the final ``read_spef``.

The stage now invalidates every delay after each pass
(``sta::delays_invalid``), so the pass line and the next pass rest on a
full update. Reading the SPEF again gave the same figure in 55 s against
43 s. It also leaves ``dont_touch`` cells (the spare gates) alone.

.. list-table:: Threshold swap on the rebuilt release input, 4 threads
   :header-rows: 1

   * - Script
     - Before
     - Pass 1
     - Pass 2
     - After
   * - Release
     - -9.3 ps, 23 endpoints
     - 170 cells, -691.5 ps, 0 endpoints
     - -679.3 ps in the release log
     - 5.0 ps
   * - Fixed
     - -9.3 ps, 23 endpoints
     - 170 cells, 5.0 ps, 0 endpoints
     - 0 cells, 5.0 ps
     - 5.0 ps, hold 9.2 ps, SLVT 467 of 35,275

The wrong figure did not change which cells were swapped (170 with and
without the fix), because each pass takes its candidates from
``find_timing_paths``. The fixed stage's figures on the 1.1 build are in
``make-signoff.rst``, eighth run.
