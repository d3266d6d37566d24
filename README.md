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

![Slice of the tenth release run](runs/release_try10.png)

The tile RTL is frozen at commit 497caf4 and the slice RTL last changed at
174f08c (the core reset record, specification "Core reset flag"). Both
levels are signed off: in the tenth release run (runs/release_try10.rst)
the tile and the slice each give SIGNOFF PASS with `--release` at faba94a,
the slice's figures recorded in `runs/signoff.csv` by a run of its own on
the same layout. That run took the ninth release run's routed slice
(runs/release_try9.rst, `make signoff` at 174f08c) through the slew repair
stage (`flow/slice/eco_slew.tcl`, 04dacb2) and the ECO stage of e1a06c4:
no pin over the slew limit (112 in the ninth), setup +36.3 ps at SS, hold
+0.9 ps at FF. Of the project's own checks, flat timing of the slice with
its 16 tiles misses setup by 11.0 ps at SS on one input port path whose
budget flat timing counts from a later reference than sign-off does, and
the Liberty check finds 38 of 100 boundary figures of the views out of its
tolerance; both are in `signoff/pending` with their causes, and the rest
pass.

## Targets and results

Figures are from the tenth release run (runs/release_try10.rst: the ninth
release run's build at 174f08c, its slice taken on from detailed route by
the slew repair and ECO stages of e1a06c4, both levels' `--release`
sign-off runs and the project's checks at faba94a) unless a row names
another run; stages that the tenth run did not repeat give the ninth's
figures (runs/release_try9.rst).
The tile's figures repeat those of every release run since tile route 4
with the hold delay cells behind its input buffers (runs/tile_hold_cells.rst).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, tile | 889 ps, slack >= 0 | +14.5 ps (sign-off, SIGNOFF PASS) | tenth release run |
| Hold at SS and FF, tile | >= 0 | +4.8 ps at FF, the worst corner | tenth release run |
| Core clock, setup at SS, slice | 889 ps, slack >= 0 | +36.3 ps in sign-off (SIGNOFF PASS); +47.4 ps at global route (ninth) | tenth release run |
| Hold, slice | >= 0 | +0.9 ps at FF, both modes | tenth release run |
| core_clk port skew, slice | <= 5% of the period (44.45 ps) | 23.2 ps at SS | tenth release run |
| Slew, slice | <= 320 ps | 0 pins over at SS, TT and FF in both modes (worst 306.7 ps at `in_data_q[351]$_DFF_P_/D` at SS); 112 at SS in the ninth | tenth release run |
| Flat timing, slice with 16 tiles | slack >= 0 | func setup at SS -11.0 ps (`pt_in_data[331]` to the pass-through's first stage, budget counted from a tile register's clock); into the tiles +12.0 ps (-29.7 ps in the ninth); func at FF (setup +114.0 ps, hold +6.0 ps), shift and `scan_en` pass at SS and FF | tenth release run |
| Liberty views against flat timing | within 10 ps or 3% | 38 of 100 figures outside (slice inputs up to 42.7 ps optimistic in setup and 46.8 ps in hold at SS) | tenth release run |
| Throughput | 16 samples per cycle | 16.000 (slice bench, workload) | slice bench, 8f45b50 |
| Latency | constant, <= 11 cycles | 11 (slice bench, workload) | slice bench, 8f45b50 |
| Bit-exact against the model | every word | all workload, limits, random and swap vectors match | both benches; slice bench 16 of 16 and gate-level 24 of 24 in the tenth release run's sign-off |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, ddd4516 |
| Tile cells | about 26,000 | 26,527 synthesized, 27,986 placed | tenth release run |
| Slice own cells | 12,000 (limit 24,000) | 7,128 synthesized, 22,202 placed with repeaters, port buffers and clock tree | tenth release run |
| Tile outline | 1:2, 58% starting utilization | 56.268 x 112.590 um core, 57.96% at the start, 62.81% routed; die 6,830.8 um2 against the 6,831 um2 goal | tenth release run |
| Slice outline | die area at most 239,300 um2 | 1,124.334 x 212.76 um, 239,213.3 um2 | tenth release run |
| Channels between tiles | <= 10 um | 9.828 um | tenth release run (block figures) |
| SLVT share | <= 28% at each level | tile 25.77%, slice 5.08% | tenth release run |
| Static IR drop, tile | <= 0.5% per rail (its share of 3%) | 0.320% VDD, 0.289% VSS (fed where the slice's M6 straps cross its stripes) | tenth release run |
| Static IR drop, slice | <= 2.5% per rail | 2.47% VDD, 2.33% VSS | tenth release run |
| Router DRC | 0 | tile 0; slice 0 (full route 7,931 s at twelve threads in the ninth, the slew stage's incremental route 73 min in the tenth) | ninth and tenth release runs |
| Routing, DRC and LVS checks | clean | pass at both levels | tenth release run |
| Global route overflow, slice | 0 | 0 after 10 extra iterations | ninth release run |
| Power at TT on the workload | | tile 18.63 mW; slice 384.54 mW with its 16 tiles | tenth release run |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact model and its vectors, the RTL of both levels (the tile's frozen,
the slice's as of 174f08c), both testbenches (all runs pass, the slice's
with directed runs for every case of design review row 12, for the core
reset record and for the power-up order), mutants and coverage at both
levels, the constraints of both modes at both levels, and both levels from
RTL to GDS with SIGNOFF PASS in the tenth release run: setup, hold, slew,
port skew, IR drop, DRC, LVS, routing, equivalence, power and the record of
the main figures. The project's own checks (scan shift, four-state, flat
timing with its `scan_en` mode, the clock report, block figures, the supply
source check and the hand-off checks) are each seen to fail on a bad input.
`make handoff` writes GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS
and FF and the SDC of each mode for both levels, with the stage path and
duplication tables.

Open, each with its figure and cause in `signoff/pending` or the run records:

- Flat timing of the routed slice with its tiles: func setup at SS -11.0 ps
  from `pt_in_data[331]` to the pass-through's first stage. Flat timing
  counts the input budget from the mean clock arrival over every register
  of the flat design, the tiles' included (a tile register at 724.8 ps),
  where sign-off counts it from the slice's own registers and reads the
  path met. The paths into the tiles, -29.7 ps in the ninth release run,
  meet at +12.0 ps with the ECO stage's 75 ps target at the tiles' inputs.
- The Liberty views differ from flat timing by more than the 10 ps or 3%
  tolerance on 38 of 100 boundary figures: their setup and hold arcs carry
  no OCV derate, their earliest arrivals are their latest, and the tile's
  constraints ignore the slews that the slice gives its pins. The
  integration notes give the margins to add, or to time the slice from its
  netlist and SPEF.
- The tenth release run is not one `make signoff` from a clean build: it
  took the ninth's build on from detailed route, and its sign-off runs, the
  run that wrote the record (`--only` with `--record`, which signoff does
  not take together with `--release`) and the project's checks were
  started by hand, as runs/release_try10.rst lists. A clean `make signoff
  SIGNOFF_FLAGS=--release` from synthesis at this commit has not run; the
  ninth took 7 h 30 min to its slice sign-off, and the slew repair stage
  adds 79 min.
- Reach: the model at 6 clusters misses the reference paper's pre-FEC BER of
  3.8e-3 on every link from 5 to 60 km, by 3 to 5 times from 40 km up, with no
  link noise; the ideal filter of the paper's tap equation misses up to 35 km
  as well (doc/reach_table.inc).
- `power_up_early`, the bench test that breaks the power-up reset order,
  passes from its 18 starts; it stays out of the sign-off list, because the
  power-up order is still needed for the swap request, and the integration
  notes say so.
- The four-state run of the slice RTL compiles in Icarus in over an hour
  (4,564 s in the ninth release run), because of the bit-level generate
  loops of the adders. It runs in `make signoff` only.
- Release 1.0 (`v1.0`, 4e0262f) is not signed off (see Release).

## Release

The tenth release run (runs/release_try10.rst) signs off both levels with
`--release` at faba94a: tile SIGNOFF PASS and slice SIGNOFF PASS (29 checks
passed). It is the ninth release run's build (runs/release_try9.rst,
`make signoff SIGNOFF_FLAGS=--release` at 174f08c, whose slice failed on
slew and on the record), with the slice taken on from its detailed route by
the slew repair stage and the ECO stage of e1a06c4; every earlier stage was
up to date by content. It is not tagged.

Release 1.0 is tagged `v1.0` at 4e0262f (sixth release run,
runs/release_try6.rst): tile SIGNOFF PASS, slice SIGNOFF FAIL on setup at
SS (-42.1 ps on 103 endpoints) and slew (809 pins). Earlier tries are in
runs/release_try1.rst to runs/release_try9.rst.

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

`flow/slice/eco_route.tcl` is no stage: a routed slew and setup repair run
by hand on slice route 8's database at 226ae33 (runs/slice_route8.rst),
whose setup cost kept it out of the flow; it stays outside the build and
CI. The slew repair stage `flow/slice/eco_slew.tcl` took its place.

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
