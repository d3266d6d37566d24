Fifth release run: make signoff from a fresh clone of cea1ae2
=============================================================

``make signoff`` from a fresh clone of cea1ae2 (slice route 6's flow with
the ECO stage's setup and clock leaf swaps; ``runs/signoff.csv``'s slice
hold figure renewed for the leaf swaps; the project's checks that read no
sign-off folder now run beside the slice's sign-off), in an empty build
folder, started at 15:17 of the session. Beside it ran trial H of the tile
(runs/tile_hold_cells.rst) in its own build folder, and after the tile's
flow, ``signoff run --release`` at both levels on this build.

The slice's own sign-off step inside ``make signoff`` was stopped by the
kernel's out-of-memory killer at 18:39:42, four minutes after it started,
when the slice's ``--release`` run was started beside it (each sign-off
driver held 9 to 14 GB while it set up, with the hand-off Liberty check's
sessions and a trial flat timing session beside them). Every check that
had reported by then passed or was on the pending list. The slice's verdicts
below come from the ``--release`` run, which ran every check on the same
build. A plain sign-off run started again on the same build at 19:40 (into
``build/signoff/slice_rerun``, six jobs) was stopped the same way at
19:46:33, its driver then holding 16.3 GB beside the ``--release`` run's
DRC and two flat timing sessions; the checks it had reported (size,
structure, design, crossings, grid, placement, equivalence, macros) passed.
A slice sign-off driver needs up to 16 GB: two of them, or one beside flat
timing and the Liberty check, do not fit in the machine's 47 GB. The project's checks that
read the slice's sign-off folder (flat timing, clock report and their
tests) read the layout and parasitics that the stopped step had already
written (``layout`` and ``parasitics``, both passed before the stop).

Sign-off verdicts
-----------------

- Tile: SIGNOFF PASS, 27 checks (setup +12.0 ps, hold +6.4 ps, 26,527
  synthesized cells, 18.50 mW: tile route 4's figures again).
  ``signoff run signoff/cdeq_tile.toml --release`` on this build: SIGNOFF
  PASS.
- Slice, ``signoff run signoff/cdeq_slice.toml --release``: SIGNOFF FAIL
  (exit 1) after 4,907 s, 27 checks passed; failed: slack (setup at SS
  -42.1 ps, 103 of 16,461 endpoints) and electrical (809 pins over 320 ps at
  SS in func), the two items on the pending list, which the release bars
  do not admit. Hold passes in both modes at every corner (+0.69 ps at FF,
  the first full run to read the clock leaf swaps). Passed: routing, DRC
  (4,612 s, 498 of 2,486 windows), LVS, equivalence, gatesim, bench,
  coverage, mutants, clocks, IR, power, levels, goals and the record check
  (17 of 17).
- Slice route 6 repeated exactly: the global route, route and antenna
  reports are byte for byte those of the fourth release run, and the ECO
  stage's report is that of the by-hand run of runs/slice_eco_hold_clock.rst
  (36 clock leaf swaps).

The project's checks
--------------------

- Supply source check: passed at both levels.
- Hand-off: LEF checks of both levels and the tile view check passed; the
  Liberty check failed, 43 of 100 figures off (on the pending list).
- Floorplan check, scan shift, four-state of the RTL and of the netlist,
  block figures: passed.
- Flat timing: 1 of 6 runs failed, func setup at SS -172.5 ps (the
  configuration path of runs/slice_eco_hold_clock.rst); hold +6.2 ps at FF,
  +18.5 ps at SS; shift and ``scan_en`` pass.
- Clock report: passed at SS and FF. Bad-input tests of ``checks-test``:
  scan shift 8 of 8 and four-state 5 of 5 passed; flat timing 13 of 14
  (``signed_off_levels`` fails while the slice misses setup, a listed
  miss). That failure ended the ``checks-test`` recipe, so its clock report,
  block figures, table and supply source tests were run afterwards by hand
  on the same build, from the clone's scripts: clock report 6 of 6, block
  figures 6 of 6, tables all passed, supply sources 4 of 4. The recipe now
  runs every test and fails at its end if any failed.
- Hand-off tests: LEF 12 of 12, tile view 4 of 4 and Liberty 4 of 4 passed.
- ``make signoff`` ended with exit code 2 after 18,850 s (5 h 14 min); the
  steps that failed were the slice's sign-off (stopped), ``handoff-check``
  (the Liberty check), ``flat-timing`` and ``checks-test``.

Release 1.0
-----------

Not tagged. The slice's sign-off step of ``make signoff`` did not run to its
end, so this is not a clean end-to-end run, although the ``--release`` run
read every check of the slice on the same build. The next release run is to
run alone: ``make signoff`` from a fresh clone with nothing beside the
slice's sign-off, then ``signoff run --release`` at each level one after
the other, then the tag. The slice stays not signed off until its setup
and slew close (``signoff/pending``).
