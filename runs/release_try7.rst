Seventh release run: make signoff from a fresh clone of 19bdd0e
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 19bdd0e (the
flow of slice route 8 as defaults: ``TILE_HOLD_CELLS=behind``, 50
congestion iterations at global route with a stop on leftover overflow, ECO
setup swaps aimed at 25 ps), in an empty build folder, started at 09:25:51,
2 minutes into the session. No other sign-off run ran beside it; beside it
ran the ECO trials U and W below (about 10 GB each, a few minutes at a time)
under the memory guard, which stopped nothing.

This is the first time slice route 8's settings were rebuilt by
``make signoff`` from the RTL: the tile and the slice were placed, routed
and signed off in this one build folder.

The picture is the slice of this run (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on trial W's final database below, whose
threshold swaps move no cell, so every cell sits where this run placed it):

.. image:: release_try7.png
   :width: 100%

Time line
---------

=================================  ==========  ==========================
Step                               ended       time
=================================  ==========  ==========================
tile, RTL to GDS and views         10:28:17    62 min
tile sign-off (``--release``,      10:41:31    beside the slice's flow
four jobs)
slice global route                 11:26:40    (50 iterations, no
                                               overflow)
slice detailed route               12:55:05    1 h 26 min, 0 violations,
                                               peak 25.9 GB
slice ECO, names, GDS              12:57:57
slice sign-off (``--release``,     13:49:25    52 min (DRC 2,822 s)
eight jobs) beside the early
checks
late checks (tables, flat timing,  15:05:34  1 h 16 min
clock report, checks-test)
=================================  ==========  ==========================

Sign-off verdicts
-----------------

- Tile, ``signoff run signoff/cdeq_tile.toml --release``: SIGNOFF PASS, 27
  checks (setup +14.5 ps, hold +4.8 ps, 26,527 synthesized cells, cell area
  3,942.8 um2, 18.63 mW: the figures of the tile of b24a700 again).
- Slice, ``signoff run signoff/cdeq_slice.toml --release``: SIGNOFF FAIL, 24
  passed; failed:

  - slack: setup at SS -24.7 ps on 8 of 16,451 endpoints
    (``in_valid_q`` to ``g_lane[1].u_tile/win_valid``); hold at FF -3.2 ps
    on 8 input port paths (``in_data[199]`` to ``in_data_q[199]``), in func
    and shift;
  - electrical: slew at SS in func 957 pins over 320 ps, worst 463.7 ps at
    ``g_lane[1].u_tile/win_data[527]``;
  - clocks: ``port_skew/func/SS/core_clk`` 57.5 ps against at most 44.45 ps,
    ``in_data_q[154]`` clocked at 689.8 ps against a mean of 632.4 ps, 32 of
    2,049 port registers over (a new miss: slice route 8 and release 1.0
    pass it);
  - routing and drc: their only failures are the pending rows of slice route
    8's end-of-line and M4.S.2 markers, under which nothing fails here: this
    route is clean in both (DRC 2,822 s). The rows are removed.

  Passed: size, structure, equiv, crossings, design, placement, rtl, bench,
  parasitics, corners, gatesim, coverage, power (375.97 mW), grid, macros,
  constrained, exceptions, sdc, lvs, ir, mutants, levels, goals and record
  (17 of 17). The power figure answers slice route 8's 77.8 mW: the
  command adds to the slice each hardened tile's power from the tile's own
  sign-off run in the same build folder, and slice route 8's tile had been
  signed off in another folder, so its tiles counted nothing there
  (``signoff help layout``, power section).
- The slice's ECO stage (19bdd0e): before the swaps setup at SS -126.6 ps
  and hold at FF -29.8 ps in its own timing; 884 setup swaps, 337 hold swaps
  and 49 clock leaf swaps; 20,690 own cells, 7.7% SLVT.

The project's checks (early)
----------------------------

- Supply sources, floorplan (4 of 4), scan shift (tile 2 chains, slice 37
  chains, 2,620 scan flops), four-state of RTL and netlist, block figures
  (SLVT 25.77% tile, 7.70% slice; channels 9.828 um), LEF checks of both
  levels, tile view check and the hand-off tests: passed.
- Liberty check: failed, 35 of 100 figures off by more than the tolerance
  (43 in the sixth run), worst the tile view's setup at
  ``g_lane[0].u_tile/win_data[262]``, +61.1 ps at SS; on the pending list.

The ECO stage of this commit on this run's routed slice
-------------------------------------------------------

``flow/slice/eco.tcl`` changed after this run started. Three things are
new: where a capture register's leaf clock buffer has no faster flavour
left, the buffers above it are tried (up to three levels, never a trunk or
balance buffer of the planned tree), in rounds; setup misses whose data
path has no faster flavour left get the capture clock buffer swapped
towards a slower flavour, with hold into those registers and setup of the
paths that they launch kept; and a shift mode pass
(``flow/slice/eco_shift.tcl``, a session of its own) swaps the cells that
feed scan inputs alone, and the functional session then tries an earlier
clock for the registers whose scan input still misses.

Run by hand on two routed slices, each followed by the names stage and
``signoff run signoff/cdeq_slice.toml --only
lock,design,parasitics,slack,electrical[,clocks]``:

=============================  ==========================  ==========================
Figure                         slice route 8's routed       this run's routed slice
                               slice (trial U)              (trial W)
=============================  ==========================  ==========================
clock buffer swaps for hold    51 (46 and 5 in two          74 (66, 7 and 1)
                               rounds)
clock buffer swaps for setup   6                            8
shift mode                     1 swap (``input79510``       0 swaps; 1 clock buffer
                               BUFx2 to RVT), 1 clock       swap
                               buffer swap for
                               ``in_data_q[8]``
setup at SS, func              +6.7 ps (was -2.2 ps)        -20.3 ps on 4 endpoints
                                                            (was -24.7 ps on 8)
hold at FF, func and shift     +0.23 ps (was -0.04 ps       -2.85 ps on 3 (was -3.2
                               func, -3.6 ps shift)         ps on 8)
port skew, core_clk, SS        not run                      53.4 ps (was 57.5 ps)
slew, SS, func                 833 pins (unchanged)         957 pins (unchanged)
=============================  ==========================  ==========================

On slice route 8's routed slice the stage closes setup and hold in both
modes in sign-off; on this run's slice it narrows both and leaves the
window and valid paths of lanes 0 and 1, the same pins as the slew and
flat timing misses.

Trial X: the names stage on this run's routed slice before the ECO stage,
then ``signoff run signoff/cdeq_slice.toml --only lock,design,clocks``:
core_clk port skew at SS 56.7 ps, 51 of 2,049 port registers over
(``in_data_q[154]`` at 689.7 ps against a mean of 633.0 ps). The spread is
this build's clock tree's; the ECO stage's swaps narrow it (57.5 ps with
19bdd0e's, 53.4 ps with this commit's).

The routed repair with strong buffers alone (``flow/slice/eco_route.tcl``
with BUFx2 to BUFx6f barred during repair) was written in trial U's folder
and not run: the slot for its 30 GB detailed route was taken by this run's.
It is not in this commit.

Late checks and the end
-----------------------

- Flat timing (``scripts/flat_timing.sh``): func setup at SS fails at
  -74.4 ps (``in_valid_q`` through ``g_lane[1].u_tile/win_valid`` to the
  enable of the clock gate of ``g_tap[14]``); func at FF passes (setup
  +93.1 ps, hold +6.3 ps); shift and ``scan_en`` at SS and FF pass; 0
  registers without a clock.
- Tables: 10 stages and 0 duplicated registers written. The slice's
  duplication stage copied nothing in this build: its worst register slack
  at placement was 108.2 ps, over the stage's 100 ps margin (the sixth run,
  on the older tile views, copied 5 registers at a worst 71.3 ps), so the
  duplication table of the hand-off is empty for this build.
- Clock report: passed at SS and FF.
- Bad-input tests (``checks-test``): scan shift 8 of 8, four-state 5 of 5,
  clock report 6 of 6, block figures 6 of 6, hand-off LEF 12 of 12, tile
  view 4 of 4, Liberty 4 of 4, document tables all, supply sources 4 of 4
  passed; flat timing 13 of 14, ``signed_off_levels`` failing while the
  slice misses setup (the listed miss).

``make signoff`` ran once, end to end, and ended at 15:05:34 with exit code
2 after 20,383 s (5 h 40 min). The steps that failed are the slice's
sign-off (SIGNOFF FAIL), ``handoff-check`` (the Liberty check),
``flat-timing`` and ``checks-test`` (its listed miss); each is on the
pending list or the list of misses. No step was stopped. The run is not
tagged; ``v1.0`` stays at 4e0262f.
