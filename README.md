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

![Routed tile](runs/tile_route3.png)

The design is not signed off. The RTL is frozen at commit 497caf4. The tile is
routed to GDS, and its full sign-off run passes every check but the static IR
drop. The slice is floorplanned with the pass-through in a band north of the
tiles, placed, clock-tree built and globally routed; its detailed route has
not converged, so it has had no full sign-off run yet.

## Targets and results

Figures are from the run records in `runs/`, at the commit named. The tile's
sign-off figures come from the run recorded in `runs/signoff.csv`.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, tile | 889 ps, slack >= 0 | +15.7 ps (sign-off, extracted) | tile route 3, f4c833a |
| Hold at SS and FF, tile | >= 0 | +7.3 ps worst corner (sign-off) | tile route 3, f4c833a |
| Core clock, setup at SS, slice | 889 ps, slack >= 0 | -363.9 ps at global route (scan ports), pass-through about -60 ps; +12.2 ps placed with ideal clocks | slice route 1, 57d6cc8 |
| Hold, slice | >= 0 | -250.8 ps at FF at global route (tile 0 window pins, placed tile views) | slice route 1, 57d6cc8 |
| Flat timing, slice with 16 tiles | slack >= 0 | func setup -451.9 ps into the tiles and hold +12.2 ps at SS, hold -14.8 ps at FF; shift hold -122.1 ps at SS inside the slice; slice parasitics estimated from global route | flat timing 1, d2f0e97 |
| Throughput | 16 samples per cycle | 16.000 (slice bench, workload) | slice bench, 8f45b50 |
| Latency | constant, <= 11 cycles | 11 (slice bench, workload) | slice bench, 8f45b50 |
| Bit-exact against the model | every word | all workload, limits, random and swap vectors match | both benches, 8f45b50 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, ddd4516 |
| Tile cells | about 26,000 | 26,527 synthesized, 27,992 routed | tile route 3, 738a777 |
| Slice own cells | 12,000 (limit 24,000) | 19,457 placed, 22,433 after the clock tree and hold repair | slice route 1, 57d6cc8 |
| Tile outline | 1:2, 58% starting utilization | 56.268 x 112.590 um core, 58.0% at the start, 62.8% routed | tile route 3, 738a777 |
| Channels between tiles | <= 10 um | 9.828 um | slice route 1, 57d6cc8 |
| SLVT share | <= 28% at each level | tile 25.8%, slice 5.1% (placed) | tile route 3, slice route 1 |
| Static IR drop, tile | <= 0.5% per rail (its share of 3%) | 0.917% VDD, 0.930% VSS (fed at the slice's via stacks) | tile sign-off, f4c833a |
| Static IR drop, slice | <= 2.5% per rail | not measured (no routed slice) | |
| Router DRC | 0 | tile 0; slice 21,082 after the first of two iterations | tile route 3, slice route 1 |
| DRC and LVS decks, tile | clean | pass | tile sign-off, f4c833a |
| Global route overflow, slice | 0 | 0 (84,902 before the pass-through band) | slice route 1, 57d6cc8 |
| Power, tile | | 18.46 mW on the workload | tile sign-off, f4c833a |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact model and its vectors, the RTL of both levels (frozen), both
testbenches (all runs pass), mutants and coverage at both levels, the
constraints of both modes at both levels, the tile from RTL to GDS with its
hand-off views, its stage path table and a full sign-off run, the early
sign-off run of both levels, and the floorplan check. The project's own
checks (scan shift, four-state, flat timing and block figures) are written
and each is seen to fail on a bad input. Scan shift passes on the routed tile
(chains of 1,213 and 1,212 flops) and the placed slice (37 chains), the
four-state run passes on the slice RTL and on the placed slice's netlist, and
block figures pass on the routed tile.

Open, each with its figure and cause in `signoff/pending` or the run records:

- Tile static IR drop of 0.92% against its 0.5% share. Fed only where the
  slice's M8 straps (10.8 um apart) reach the M5 stripes, about half of the
  drop lies along the stripes between the stacks. With straps every 5.4 um a
  scratch run reads 0.445% and 0.550% (runs/tile_ir.rst).
- The slice's detailed route: 21,082 violations after its first iteration,
  mostly on M4, where the band's pins and the strip's top rows take every
  track that global routing lifted its adjustment from. No full sign-off run,
  extracted timing, IR drop, DRC or LVS of the slice yet, and no slice views.
- The slice was built on the placed tile's views. It has to be rebuilt on the
  routed tile's views, which also sets its clock tree against the tiles'
  insertion delay.
- Flat timing of the slice with the routed tiles misses setup by 451.9 ps into
  the tiles at SS. The slice was balanced against the placed tile's views,
  which have no clock tree, and the window path meets the tile's hold delay
  cells with a slow edge (runs/flat_timing.rst).
- The slice's floorplan change (pass-through band) is reviewed, and rows 14 to
  20 of the design review are open or partly fixed.
- The four-state run compiles the full slice in Icarus in 30 to 40 minutes,
  because of the bit-level generate loops of the adders. It runs in
  `make signoff` only.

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
check, four steps at a time. It took 11 min 51 s on a clean clone at commit
d4953bd.

Other targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerate `tests/cases` from the model |
| `make bench` | both benches through `signoff` |
| `make tile-place` | tile from RTL to detailed placement in `build/tile` |
| `make tile-all` | tile to GDS, with its hand-off views and stage path table |
| `make tile-views-placed` | tile LEF and Liberty from the placed tile, for early slice work |
| `make slice-place` | slice to detailed placement in `build/slice` |
| `make slice-gds` | slice to GDS with the routed tiles |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt to GDS, full sign-off of each, then the project's own checks (hours) |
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
