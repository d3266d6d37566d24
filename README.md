# Mafra-CDE equalizer slice

Mafra-CDE is a clustered time-domain chromatic-dispersion equalizer slice for a
coherent metro DSP, built on ASAP7 for a 1.125 GHz core clock. Every cycle it
takes 48 complex samples and returns 16 equalized lanes, 18 GS/s per slice.
Each lane folds 33 taps into 17 symmetric pairs, sums the pairs per cluster and
takes one complex multiply per cluster, after "FPGA Implementation of Complex
Value-based Clustering Filter for Chromatic Dispersion Compensation in Coherent
Metro Links", section "Clustering in complex plane". The slice top
(`cdeq_slice`) holds the input port register, the window distribution, the
configuration banks, the register port and a 640-bit pass-through; sixteen
copies of a hardened lane tile (`cdeq_tile`) do the arithmetic.

![Routed tile](runs/tile_route4.png)

![Slice of the seventh release run](runs/release_try7.png)

The design is not signed off. The tile RTL is frozen at commit 497caf4; the
slice RTL last changed at 174f08c (the core reset record, specification
"Core reset flag"), and `core_rst_n` is a `core_clk` input with a 355 ps
budget. The ninth release run (runs/release_try9.rst, `make signoff` at
174f08c) gave the tile SIGNOFF PASS and routed the slice: in its sign-off
run setup (+11.5 ps at SS), hold (+1.1 ps at FF), clocks with port skew,
IR drop, LVS and routing pass, and electrical fails on slew alone (112
pins over 320 ps at SS), DRC passes, and record fails on figures that moved
from the recorded run (cell area, power, excepted endpoints): SIGNOFF FAIL.
The project's checks on this layout had not ended when this README was
last written. The tile
is signed off: its full sign-off run gives SIGNOFF PASS (tile route 4,
recorded at 416cd37, and again in every release run; the tile with its
hold delay cells behind the input buffers, now the flow's default, also
gives SIGNOFF PASS, runs/tile_hold_cells.rst). The slice is routed to GDS
on the routed tile's views. Release 1.0 (`v1.0`, 4e0262f, sixth release
run) misses setup at SS by 42.1 ps on 103 endpoints and the slew limit on
809 pins; hold, routing, DRC, LVS, equivalence and IR drop pass (see
Release). The seventh release run (runs/release_try7.rst, `make signoff`
from a fresh clone of 19bdd0e, slice route 8's settings rebuilt from the
RTL) gives the tile SIGNOFF PASS and the slice SIGNOFF FAIL: setup at SS
-24.7 ps on 8 endpoints, hold at FF -3.2 ps on 8 input port paths, 957
pins over the slew limit and a core_clk port skew of 57.5 ps against
44.45 ps; routing, DRC, LVS, equivalence, IR and power pass; flat timing
-74.4 ps. Slice route 9 (runs/slice_route9.rst, flow of 2dec931 applied by
hand from the seventh run's placement input: window repeaters planned as
chains, configuration repeaters between a pair's tiles and held to M4 to
M7, BUFx16f pass-through input buffers, and an ECO stage that also swaps the
clock buffers of outlying port registers) meets setup (+11.3 ps), hold
(+2.9 ps) and port skew (23.3 ps) in a sign-off run with `--only`, and
leaves 82 pins over the slew limit; it has not yet run inside
`make signoff`, and its full checks have not run. Each open item is in
`signoff/pending` with its cause; the setup, hold and port skew rows were
taken off it at 15ebb21 on slice route 9's figures, ahead of the next full
run.

## Targets and results

Figures are from the run records in `runs/`, at the commit named in each
row. Slice route 8's figures come from the flow settings of the commit that
adds runs/slice_route8.rst, applied by hand as that record says. The tile's sign-off figures come from its run recorded in
`runs/signoff.csv` at 416cd37 (SIGNOFF PASS), repeated exactly by the three
release runs. The slice's come from the sign-off run with `--only` on slice
route 6 with the ECO stage's setup swaps (0acafc3, runs/slice_eco_setup.rst)
and from the third release run at 9d2ec1b (runs/release_try3.rst). The
slice's rows of `runs/signoff.csv` were renewed at 786395c from sign-off
runs with `--only` and `--record` on that same database, and its hold
figure at cea1ae2 for the clock leaf swaps.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, tile | 889 ps, slack >= 0 | +14.5 ps with the delay cells behind the input buffers (sign-off, SIGNOFF PASS); tile route 4: +12.0 ps | flow of b24a700 with `TILE_HOLD_CELLS=behind`, now the default (runs/tile_hold_cells.rst); tile route 4, 416cd37 |
| Hold at SS and FF, tile | >= 0 | +4.8 ps at FF with the delay cells behind the input buffers; tile route 4: +6.4 ps at FF, the worst corner (sign-off) | as above |
| Core clock, setup at SS, slice | 889 ps, slack >= 0 | slice route 9: +11.3 ps (sign-off with `--only`, layout built by hand with the flow of 2dec931); seventh release run: -24.7 ps on 8 endpoints (`in_valid_q` to `g_lane[1].u_tile/win_valid`); ECO stage of this commit on that routed slice: -20.3 ps on 4, and on slice route 8's: +6.7 ps (sign-off with `--only`); slice route 8 before: -2.2 ps on 1 endpoint (`pt_in_data[357]` to the first pass-through stage; sign-off, trial assembled by hand); release 1.0: -42.1 ps on 103 (configuration and window pins of the tiles) | slice route 9 (runs/slice_route9.rst); seventh release run, 19bdd0e, and trials U and W (runs/release_try7.rst); slice route 8 (runs/slice_route8.rst); sixth release run, 4e0262f |
| Hold, slice | >= 0 | slice route 9: +2.9 ps at FF, both modes; trial Z2 (port skew swaps on the seventh run's routed slice): +0.28 ps (sign-off with `--only`); seventh release run: -3.2 ps at FF on 8 input port paths (`in_data[199]`); ECO stage of this commit: -2.85 ps on 3 on that slice, +0.23 ps in both modes on slice route 8's; slice route 8 before: -0.04 ps at FF in func (`in_data[224]`), -3.6 ps at FF in shift (`scan_in[32]` to `in_data_q[8]/SI`); release 1.0: +0.69 ps at FF (`in_data_q[542]`), both modes, after 36 clock leaf swaps | slice route 9 (runs/slice_route9.rst), trial Z2 (runs/slice_port_skew.rst); seventh release run and trials U and W (runs/release_try7.rst); slice route 8 (runs/slice_route8.rst); fifth and sixth release runs at cea1ae2 and 4e0262f (runs/release_try5.rst, runs/release_try6.rst) |
| Slew, slice | <= 320 ps | slice route 9: 82 pins over at SS in func (worst 402.6 ps at `pass_repeater66532/A`; sign-off with `--only`); seventh release run: 957 pins over at SS in func (worst 463.7 ps at `g_lane[1].u_tile/win_data[527]`); slice route 8: 833 pins over at SS in func (worst 449.5 ps at `g_lane[0].u_tile/win_data[441]`); release 1.0: 809 (worst 483.5 ps) | slice route 9 (runs/slice_route9.rst); seventh release run, 19bdd0e; slice route 8; sixth release run, 4e0262f |
| Flat timing, slice with 16 tiles | slack >= 0 | slice route 9: func setup -25.1 ps at SS (window into `g_lane[15]`), the other five runs pass, worst hold +6.4 ps at FF; seventh release run: func setup -74.4 ps at SS (`in_valid_q` into `g_lane[1]`), the other five runs pass; slice route 8: func setup -56.8 ps into the tiles at SS (window into `g_lane[0]`), the other five runs pass, worst hold +6.3 ps at FF; release 1.0: -172.5 ps (configuration into `g_lane[14].u_tile/act_coef_q[91]`); both levels routed and extracted | slice route 9 (runs/slice_route9.rst); seventh release run, 19bdd0e (runs/release_try7.rst); slice route 8 with the tile of `TILE_HOLD_CELLS=behind` (runs/slice_route8.rst); sixth release run, 4e0262f |
| Throughput | 16 samples per cycle | 16.000 (slice bench, workload) | slice bench, 8f45b50 |
| Latency | constant, <= 11 cycles | 11 (slice bench, workload) | slice bench, 8f45b50 |
| Bit-exact against the model | every word | all workload, limits, random and swap vectors match | both benches, 8f45b50 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, ddd4516 |
| Tile cells | about 26,000 | 26,527 synthesized, 27,990 routed | tile route 4, 416cd37 |
| Slice own cells | 12,000 (limit 24,000) | 19,099 placed, 20,702 routed | slice route 6, 0fddfc4 |
| Tile outline | 1:2, 58% starting utilization | 56.268 x 112.590 um core, 58.0% at the start, 62.8% routed; die 6,830.8 um2 against the 6,831 um2 goal | tile route 4, 416cd37 |
| Channels between tiles | <= 10 um | 9.828 um | slice route 2 (block figures) |
| SLVT share | <= 28% at each level | tile 25.8%, slice 6.7% (after the ECO stage's swaps) | tile route 4, slice route 6 with setup swaps |
| Static IR drop, tile | <= 0.5% per rail (its share of 3%) | 0.278% VDD, 0.298% VSS (fed where the slice's M6 straps cross its stripes) | tile route 4, 416cd37 |
| Static IR drop, slice | <= 2.5% per rail | passes on both rails (sign-off, with the middle M6 pair) | slice route 5, sign-off at 83621ce and 0cacde8 |
| Router DRC | 0 | tile 0; slice 0 (seven iterations, 73 min at eight threads) | tile route 4, slice route 5 (f2b6620) |
| Routing, DRC and LVS checks, slice | clean | routing and LVS pass (sign-off with `--only`) with the ECO stage's fix of 1629a82 (runs/slice_eco_patches.rst); DRC deck: see Release | slice route 6 with setup swaps, 0acafc3 |
| Setup at SS, slice, global route | slack >= 0 | -127.6 ps with wires estimated at the platform's average (was -155.3 ps) | slice route 6 trial B, 0fddfc4 |
| DRC and LVS decks, tile | clean | pass | tile route 4, 416cd37 |
| Global route overflow, slice | 0 | 0 | slice route 5, f2b6620 |
| Power, tile | | 18.50 mW on the workload | tile route 4, 416cd37 |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact model and its vectors, the RTL of both levels (the tile's frozen,
the slice's as of 15ebb21), both
testbenches (all runs pass, the slice's with directed runs for every case of
design review row 12 and for the power-up order), mutants and coverage at
both levels, the constraints of both modes at both levels, and the tile from
RTL to GDS with SIGNOFF PASS (tile route 4). The project's own checks (scan
shift, four-state, flat timing with its `scan_en` mode, the clock report,
block figures, the supply source check and the hand-off checks) are each
seen to fail on a bad input. `make handoff` writes GDS, LEF, Liberty at SS
and FF, netlist, SPEF at SS and FF and the SDC of each mode for both levels,
with the stage path and duplication tables. On the slice, the routing, DRC
and LVS checks pass (third release run). Design review rows 9, 12, 14, 17,
18 (as a deviation), 19 and 20 are closed.

Open, each with its figure and cause in `signoff/pending` or the run records:

- Slice setup at SS: -24.7 ps on 8 endpoints in the seventh release run
  (window valid and data pins of lanes 0 and 1 and the strip's spans to
  them); -42.1 ps on 103 in release 1.0. Slice route 9 meets it at
  +11.3 ps (runs/slice_route9.rst: at global route -35.9 ps against
  -87.9 ps, then routed and through the ECO stage), in a sign-off run with
  `--only` on a layout built by hand. The ninth release run meets it in
  its sign-off run (+11.5 ps at SS; +47.4 ps at global route, where the
  eighth read -33.8 ps).
- Slice hold: -3.2 ps at FF on 8 input port paths in the seventh release
  run, whose HB4 cells are RVT already and whose capture registers were
  clocked up to 26 ps after the register that the input budgets count from.
  The ECO stage's port skew swaps (below) bring every port register within
  20 ps of the mean: +0.28 ps at FF in both modes on that routed slice in a
  sign-off run with `--only` (trial Z2, runs/slice_port_skew.rst), and
  +2.9 ps on slice route 9; +1.1 ps at FF in the ninth release run's
  sign-off run.
- Slice core_clk port skew: 57.5 ps against 44.45 ps in the seventh
  release run (56.7 ps before any ECO swap, so from this build's clock
  tree: two local trees behind long balance chains came out of routing up
  to 58 ps after the mean). The ECO stage now swaps the clock buffers of
  the port registers more than 20 ps from the mean: 21.5 ps, a pass, on
  that routed slice in a sign-off run with `--only` (trial Z2,
  runs/slice_port_skew.rst), 23.3 ps on slice route 9; the ninth release
  run's sign-off run passes its clocks check, port skew included.
- Slice slew: 112 pins over 320 ps at SS in the ninth release run (worst
  434.0 ps), 957 in the seventh; 82 on
  slice route 9 (worst 402.6 ps), whose planned window chains, configuration
  held to M4 to M7 and BUFx16f pass-through input buffers removed the rest.
  Left: 50 window repeater inputs on chains of two tile pitches that global
  route lays partly on M2 and M3, and 22 pass-through repeater inputs. Three
  attempts are recorded (runs/slice_long_nets.rst, slice route 8's routed
  repair, slice route 9); spans of 140 um under repair took the slice to its
  cell ceiling. At global route, holding the window chains to M4 to M7 as
  well takes the pins over the limit from 187 to 62 and the window class
  from -33.6 to +103.4 ps on the eighth release run's clock tree database
  (slice route 10, trial W, runs/slice_route10.rst); it is the flow's
  default from b64ae88. The ninth release run leaves 101 pins over the limit
  at global route: 36 inputs of the `scan_en` fanout tree, 21 wire
  repeaters on scan chain wires, 25 window repeater inputs and 12 INVx1
  outputs at the heads of the outermost samples' window chains, 6 tile
  `scan_in` pins and one gate input (runs/release_try9.rst).
- Flat timing of the routed slice with its tiles: func setup at SS
  -25.1 ps on slice route 9 (window into `g_lane[15]`, behind the tile's
  HB2 delay cell), -74.4 ps in the seventh release run (`in_valid_q` into `g_lane[1]`),
  -56.8 ps on slice route 8, -172.5 ps in release 1.0; the other five runs
  pass in each.
- Trial E (runs/tile_config_pins.rst): the tile's configuration pins packed
  at the south end of its west edge, next to the strip, gained 18 ps on the
  configuration at the slice's global route; not yet routed.
- The tile's window delay cells: three clock tree changes moved the hold
  misses but did not reduce the count (runs/tile_window_hold.rst).
- Trial H (runs/tile_hold_cells.rst), now the flow's default
  (`TILE_HOLD_CELLS=behind`; given empty, the flow keeps tile route 4's
  delay cells): the tile's hold delay cells behind its input buffers, sized
  down at the clock tree stage and again at global route (581 smaller).
  Its tile gives SIGNOFF PASS (setup +14.5 ps, hold +4.8 ps) and its
  Liberty views ask a median 25 ps less setup of the slice at the
  configuration and window pins. Sizing the cells on the routed tile
  instead stopped its detailed route on DRT-1231 and was taken out.
- The Liberty views differ from flat timing by more than the 10 ps or 3%
  tolerance on 35 of 100 boundary figures (seventh release run; 42 in the
  second, 52 on slice route 2): the views' setup and hold arcs carry no OCV derate, their
  earliest arrivals are their latest, and the tile's constraints ignore the
  slews that the slice gives its pins.
- Reach: the model at 6 clusters misses the reference paper's pre-FEC BER of
  3.8e-3 on every link from 5 to 60 km, by 3 to 5 times from 40 km up, with no
  link noise; the ideal filter of the paper's tap equation misses up to 35 km
  as well (doc/reach_table.inc).
- Release 1.0 (`v1.0`, 4e0262f) is not signed off: the slice's two pending
  items and flat timing (see Release).
- The integration notes still quote slice route 2 for the outline, the
  port timing, the clock table, power, IR drop and the scan chains; they
  are to follow the next full run of `make signoff`.
- `power_up_early`, the bench test that breaks the power-up reset order,
  passes from its 18 starts with the slice RTL of 174f08c; it stays out of
  the sign-off list, because the power-up order is still needed for the swap
  request, and the integration notes say so.
- The four-state run of the slice RTL compiles in Icarus in 30 to 40 minutes,
  because of the bit-level generate loops of the adders. It runs in
  `make signoff` only.

## Release

The ninth release run (runs/release_try9.rst) is `make signoff
SIGNOFF_FLAGS=--release` at 174f08c, in the clone of the eighth, whose tile
was up to date by content. The tile gave SIGNOFF PASS (setup +14.5 ps,
hold +4.8 ps); the slice ran from synthesis to GDS (22,193 own cells) and
its sign-off run passes slack, clocks, IR, LVS, routing and the function
checks and fails electrical on slew (112 pins); its DRC check, the
project's checks and flat timing had not ended when recorded. The run is
not tagged.

The eighth release run (runs/release_try8.rst) is `make signoff
SIGNOFF_FLAGS=--release` at 982e1f2 with the slice RTL of 15ebb21. Its
first attempt, at f28dc24, was stopped at global route: a `core_rst_n`
budget of 600 ps left no hold window behind the clock derates (hold
-3.9 ps at FF at the clock tree stage), and the slice configuration gave
that port no budget. The second attempt gave the tile SIGNOFF PASS and the
slice a clean global route, and had not finished when it was recorded; the
slice has no sign-off figure from it.

Release 1.0 is tagged `v1.0` at 4e0262f, and the design is not signed off.
The sixth release run (runs/release_try6.rst) is `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of 4e0262f, run once, end to
end, with no other sign-off run beside it; its two sign-off steps are the
`--release` runs of both levels. The tile gave SIGNOFF PASS. The slice
gave SIGNOFF FAIL with 27 checks passed and two failed, both on the pending
list: setup at SS (-42.1 ps, 103 endpoints) and slew (809 pins over
320 ps); hold (+0.69 ps at FF), routing, DRC, LVS, equivalence and the
record check passed. Of the project's checks, flat timing (func setup at
SS, -172.5 ps) and the Liberty check (43 of 100 figures) failed, both on
the pending list, and the rest passed (the bad-input tests with their one
listed miss); `make signoff` ended with exit code
2 after 20,390 s (5 h 40 min), no step stopped. What remains for a signed-off release:
the slice's setup and slew and flat timing (see Closed and open and
`signoff/pending`). Earlier tries: runs/release_try1.rst to
runs/release_try5.rst. The seventh release run (runs/release_try7.rst, 19bdd0e, the
flow of slice route 8) gave the tile SIGNOFF PASS and the slice SIGNOFF FAIL
on setup, hold, slew and port skew, all on the pending list, and ended
with exit code 2 after 20,383 s; its duplication stage copied no register
(worst register slack 108.2 ps over the 100 ps margin), so that build's
duplication table is empty. It is not tagged.

## Using it

The tools the project needs are those of the machine image: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

The test command, which CI runs through `.ci/run`:

    make test

It checks the model, regenerates the vectors and compares them, runs both
benches with their mutants and coverage through `signoff`, builds the tile
through placement, runs the early sign-off of both levels and the floorplan
check, four steps at a time. It took 9 min 35 s on a clean clone with an
empty HOME at commit 96b9a47, and about 10 minutes at e3dbe1a, each beside
other jobs on the same machine.

Other targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerate `tests/cases` from the model |
| `make bench` | both benches through `signoff` |
| `make tile-place` | tile from RTL to detailed placement in `build/tile` |
| `make tile-all` | tile to GDS, with its hand-off views and stage path table |
| `make tile-views-placed` | tile LEF and Liberty from the placed tile, for early slice work |
| `make slice-place` | slice to detailed placement in `build/slice` |
| `make slice-route` | slice to detailed route, on the routed tile's views |
| `make slice-final` | slice extracted at SS and FF and timed in both sign-off modes |
| `make slice-gds` | slice to GDS with the routed tiles |
| `make slice-views` | slice LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make flat-timing` | flat timing of the slice with its 16 tiles, from both sign-off runs |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt to GDS, full sign-off of each, then the project's own checks (hours) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars: the release run (5 h 40 min in the sixth release run) |
| `make checks-test` | feed each of the project's own checks a bad input and see it fail |

Stages rerun only when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches of the tile and the slice |
| `model/` | bit-exact model and vector generator |
| `tests/cases/` | generated vectors and floorplan check cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the stage scripts of each level |
| `scripts/` | floorplan check, layout picture, stage paths, scan shift, four-state, flat timing, block figures, supply source points |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
