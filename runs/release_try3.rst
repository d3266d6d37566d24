Release run, third try
======================

``make signoff`` from a fresh clone of 9d2ec1b, with ``build/`` an empty
folder, run once end to end (eight threads for the slice, six for the tile,
the tile's sign-off at four jobs beside the slice's flow, the slice's
sign-off at eight), started at the session's start. 9d2ec1b holds the ECO
stage's extraction fix (1629a82) and slice route 6's flow (0fddfc4), but not
the ECO stage's setup swaps (0acafc3), which came later in the same session.
Other jobs ran on the machine beside it (runs/slice_eco_setup.rst,
runs/slice_route7.rst).

What it gave
------------

- Tile: RTL to GDS and views in about an hour; sign-off SIGNOFF PASS
  cdeq_tile, 27 checks passed, with tile route 4's figures (setup +12.0 ps at
  SS, hold +6.4 ps at FF, power 18.50 mW, die 6,830.8 um2); the views are
  byte for byte those of the earlier release runs.
- Slice: slice route 6 repeated exactly (detailed route 13,587, 2,578, 1,903,
  ... 7, 0 violations, 4,908 s; ECO stage 266 hold swaps). Sign-off:
  SIGNOFF FAIL cdeq_slice (not signed off), 26 checks passed; failed:

  - slack: setup at SS -131.8 ps (``in_data_q[253]`` to
    ``g_lane[15].u_tile/win_data[13]``), 757 of 16,461 endpoints (on the
    pending list); hold at FF -0.28 ps at ``in_data_q[542]``, one endpoint,
    in both modes, not on the pending list of 9d2ec1b (it is now);
  - record: cell area 4,664.2 um2 and setup -0.13177 ns against the recorded
    run of slice route 5 (4,943.5 um2, -0.23152 ns); the recorded run is
    slice route 5's;
  - open: electrical, 851 pins over 320 ps at SS in func (on the pending
    list).

  Routing, DRC (498 of 2,486 windows, 3,687 s), LVS, equivalence (with the
  five input register copies), crossings, gate-level simulation, clocks and
  port skew, IR drop, power (372.9 mW) and the rest passed. The routing,
  DRC and LVS rows that 9d2ec1b took off the pending list are confirmed: the
  ECO stage's fix of 1629a82 keeps the router's patches.
- Hand-off: ``make handoff`` wrote both levels' views; the LEF checks and the
  tile view check passed. The hand-off tables stopped: "the final netlist
  holds 10 register copies, the duplication table 5" (the script counted the
  copies' inverters too; fixed at d306536, with test cases; rerun on this
  build it wrote the tables, now in doc/generated). The Liberty check
  failed: 42 of 100 figures off by more than the larger of 10 ps and 3%, as
  in the second release run.
- The project's checks: the supply source check matched the grid; floorplan
  check and its bad-input cases passed; scan shift passed at both levels
  (tile 2 chains, 2,425 scan flops; slice 37 chains, 2,625); four-state
  passed on the RTL (compile 1,511 s) and on the slice netlist. Flat timing
  failed in 1 of 6 runs: func setup at SS -255.0 ps into the tiles
  (``in_data_q[253]`` through ``g_lane[15].u_tile/win_data[13]``; second
  release run -386.8 ps), func hold at SS +18.5 ps; func at FF (+55.9 ps
  setup, +6.2 ps hold), shift and ``scan_en`` at SS and FF passed.
- Clock report passed at SS and FF; block figures passed at both levels
  (tile SLVT 25.76%, 1:2 outline, 57.96% starting utilization; slice SLVT
  5.13% before the setup swaps, channels 9.828 um). The bad-input tests of
  scan shift (8 of 8) and four-state (5 of 5) passed; the flat timing test
  and the hand-off tests were still running when this record was first
  written.
- The run did not end: the machine stopped at the session's end while the
  flat timing test ran its ``signed_off_levels`` case (last log line at
  5 h 31 min after the start, 05:46), so ``make signoff`` has no exit code,
  the flat timing test no verdict and the hand-off tests (``handoff-test``)
  did not run in it. Its total time is more than 5 h 31 min.
