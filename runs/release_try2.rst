Release run, second try
=======================

``make signoff`` from a fresh clone of 0cacde8, with ``build/`` an empty
folder on a new machine, run once end to end (eight threads for the slice,
six for the tile, the tile's sign-off at four jobs beside the slice's flow,
the slice's sign-off at eight). It took 21,796 s (6 h 3 min,
with other jobs on the machine) and exited 2.

What it gave
------------

- Tile: RTL to GDS and views in 52 minutes; sign-off SIGNOFF PASS cdeq_tile,
  27 checks passed, with the figures of tile route 4's recorded run (setup
  +12.0 ps at SS, hold +6.4 ps at FF, power 18.50 mW, die 6,830.8 um2).
  ``signoff run signoff/cdeq_tile.toml --release`` on the same build:
  SIGNOFF PASS, release bars met.
- Slice: RTL to GDS and views (slice route 5 repeated exactly: global route
  setup -155.3 ps, TNS -55,044; detailed route clean, 4,637 s at eight
  threads beside the other jobs; ECO stage 153 swaps). Sign-off: SIGNOFF OPEN
  cdeq_slice (not signed off), 24 checks passed; open, each on the pending
  list: slack (setup at SS -231.5 ps, ``in_data_q[314]`` to
  ``g_lane[1].u_tile/win_data[298]``, 1,849 of 16,451 endpoints; every other
  corner and mode passes, hold at FF +0.1 ps), electrical (2,137 pins over
  320 ps at SS in func), routing, drc and lvs (the ECO stage's lost patches,
  runs/slice_eco_patches.rst). Port skew, IR drop, equivalence, crossings,
  gate-level simulation, clocks and the rest passed.
- Hand-off: ``make handoff`` wrote both levels' views; the LEF checks, the
  tile view check and the hand-off tables passed. The Liberty check failed:
  42 of 100 boundary figures differ from flat timing by more than the larger
  of 10 ps and 3% (52 in the run on slice route 2). The slice view's setup
  and hold arcs at its inputs are 20 to 48 ps off at SS, and the tile view's
  arcs at ``act_coef[95]`` up to 116 ps (setup) and 74 ps (hold).
- The project's checks: floorplan check and its bad-input cases passed;
  the supply source check matched the grid; scan shift passed at both levels
  (tile 2 chains, 2,425 scan flops; slice 37 chains, 2,620); flat timing
  failed in 1 of 6 runs: func setup at SS -386.8 ps into the tiles
  (``in_data_q[314]`` through ``g_lane[0].u_tile/win_data[314]``), with func
  hold at SS +18.5 ps; func at FF (+27.6 ps setup, +6.2 ps hold), shift and
  ``scan_en`` at SS and FF passed, with no unclocked register. The four-state
  runs passed on the RTL (compile 1,645 s) and on the slice netlist: no
  output X or Z after both resets.
- The bad-input tests: scan shift 8 of 8, four-state 5 of 5, hand-off LEF
  12 of 12 and Liberty 4 of 4 passed. The flat timing test passed 13 of 14:
  its ``signed_off_levels`` case expects flat timing to pass on the built
  levels, and it does not while the slice misses setup; the case stays in as
  a listed miss. The hand-off tile view test passed 3 of 4: its
  ``placed_views`` case read the placed tile's views, which ``make signoff``
  never built from a fresh clone. ``handoff-test`` now builds them first
  (4b06614); rerun on this build after the release run, the test passed 4 of
  4, with LEF 12 of 12 and Liberty 4 of 4.

Release 1.0 is not made
-----------------------

The slice's routing, DRC and LVS failures of this run come from a defect of
the flow at 0cacde8 (the ECO stage's extraction dropped the router's
patches), fixed at 1629a82. With that fix, the same routed database passed
the routing and LVS checks in a partial sign-off run (``--only
routing,drc,lvs`` on a scratch copy of this build): each failed only because
its pending row no longer had anything under it. The DRC deck's run was stopped for memory beside the other jobs, so the
DRC rows are not confirmed. A release from a
commit whose flow is known to be wrong would ship that defect, so no tag was
made and ``signoff run --release`` was not run for the slice. The next
release run starts from a commit with the fix and slice route 6.
