Fourth release run: make signoff from a fresh clone of 786395c
=============================================================

``make signoff`` from a fresh clone of 786395c (slice route 6's flow with the
ECO stage's setup swaps, and the slice's rows of ``runs/signoff.csv``
renewed for that layout), in an empty build folder, started at 06:55 of the
session. Beside it ran closure trials in other build folders, on other
cores (runs/tile_config_pins.rst, runs/slice_eco_hold_clock.rst).

Sign-off verdicts
-----------------

- Tile: SIGNOFF PASS, 27 checks (tile route 4's figures again: setup
  +12.0 ps, hold +6.4 ps, 26,527 synthesized cells, 18.50 mW).
  ``signoff run signoff/cdeq_tile.toml --release`` on this build: SIGNOFF
  PASS.
- Slice: SIGNOFF OPEN (exit 0), 27 checks passed; open, all on 786395c's
  pending list: slack (setup at SS -42.1 ps on 121 endpoints; hold at FF
  -0.28 ps on ``in_data_q[542]``, func and shift) and electrical (809 pins
  over 320 ps at SS). Slice route 6 repeated exactly (the same global route
  report, 0 router violations after seven iterations). Passed: the record
  check (17 of 17 against the renewed rows), routing, DRC (2,937 s), LVS,
  equivalence, gatesim, coverage, mutants, clocks, IR, power, levels, goals
  and the rest. ``signoff run --release`` was not run at the slice in this
  session; with open items it cannot pass.

The project's checks
--------------------

- Supply source check: passed at both levels.
- Hand-off: tables written (10 stages, 5 duplicated registers); LEF checks
  of both levels passed; the tile view check passed; the Liberty check
  failed, 43 of 100 figures off (on the pending list).
- Floorplan check, scan shift (tile 2 chains, slice 37 chains), four-state
  of the RTL (compile 617 s) and the netlist: passed.
- Flat timing: 1 of 6 runs failed, func setup at SS -172.5 ps (the
  configuration path of runs/slice_eco_hold_clock.rst); hold +6.2 ps at
  FF, +18.5 ps at SS; shift and ``scan_en`` pass.
- Clock report and block figures passed; bad-input tests: scan shift 8 of
  8, four-state 5 of 5, flat timing 13 of 14 (``signed_off_levels`` fails
  while the slice misses setup, a listed miss).
- Hand-off tests: LEF 12 of 12, tile view 4 of 4, Liberty 4 of 4 passed.
- ``make signoff`` ended with exit code 2 after 19,415 s (5 h 24 min);
  the steps that failed were ``handoff-check`` (the Liberty check),
  ``flat-timing`` and ``checks-test`` (the flat timing test's
  ``signed_off_levels`` case), each on an item named above.

No v1.0 tag: after 786395c the ECO stage gained the clock leaf swaps
(431cd22) that close the slice's hold, so this run's database is not the
best one.
