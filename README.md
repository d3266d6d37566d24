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

![Routed slice](runs/slice_route2.png)

The design is not signed off. The RTL is frozen at commit 497caf4. The tile is
routed to GDS, and its full sign-off run passes every check but the static IR
drop. The slice is routed to GDS on the routed tile's views (slice route 2,
no router violations) and has had a full sign-off run: it misses setup by
382.6 ps at SS, hold in both modes, slew, port skew and IR drop, each listed
in `signoff/pending` with its cause.

## Targets and results

Figures are from the run records in `runs/`, at the commit named. The
sign-off figures of both levels come from the runs recorded in
`runs/signoff.csv`: the tile's at f4c833a (rerun this pass with the same
result), the slice's at d52540c (SIGNOFF OPEN).

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, tile | 889 ps, slack >= 0 | +15.7 ps (sign-off, extracted) | tile route 3, f4c833a |
| Hold at SS and FF, tile | >= 0 | +7.3 ps worst corner (sign-off) | tile route 3, f4c833a |
| Core clock, setup at SS, slice | 889 ps, slack >= 0 | -382.6 ps (sign-off, extracted; pass-through stage 2 and the west tiles' pins behind long wire spans) | slice route 2, aacbf29 (sign-off d52540c) |
| Hold, slice | >= 0 | -30.9 ps at FF (in_valid into in_valid_q; functional and shift modes), -7.4 ps at TT (pt_in_data[42]) | slice sign-off (recorded), d52540c |
| Flat timing, slice with 16 tiles | slack >= 0 | func setup -566.9 ps into the tiles at SS, -184.2 ps at FF; func hold +14.6 ps at SS, -22.3 ps at FF; shift hold -151.2 ps at SS; both levels routed and extracted | flat timing 2, f72bc30 |
| Throughput | 16 samples per cycle | 16.000 (slice bench, workload) | slice bench, 8f45b50 |
| Latency | constant, <= 11 cycles | 11 (slice bench, workload) | slice bench, 8f45b50 |
| Bit-exact against the model | every word | all workload, limits, random and swap vectors match | both benches, 8f45b50 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, ddd4516 |
| Tile cells | about 26,000 | 26,527 synthesized, 27,992 routed | tile route 3, 738a777 |
| Slice own cells | 12,000 (limit 24,000) | 19,475 placed, 23,223 routed | slice route 2, aacbf29 (sign-off d52540c) |
| Tile outline | 1:2, 58% starting utilization | 56.268 x 112.590 um core, 58.0% at the start, 62.8% routed | tile route 3, 738a777 |
| Channels between tiles | <= 10 um | 9.828 um | slice route 2 (block figures) |
| SLVT share | <= 28% at each level | tile 25.8%, slice 4.6% (routed) | tile route 3, slice route 2 |
| Static IR drop, tile | <= 0.5% per rail (its share of 3%) | 0.917% VDD, 0.930% VSS (fed at the slice's via stacks) | tile sign-off, f4c833a |
| Static IR drop, slice | <= 2.5% per rail | 7.36% VDD, 7.87% VSS at the 50 um bumps (worst in the tiles' middle rows) | slice sign-off (recorded), d52540c |
| Router DRC | 0 | tile 0; slice 0 (six iterations, 48 min) | tile route 3, slice route 2 |
| DRC and LVS decks, tile | clean | pass | tile sign-off, f4c833a |
| Global route overflow, slice | 0 | 211 (band's west end), detailed route clean | slice route 2, aacbf29 (sign-off d52540c) |
| Power, tile | | 18.46 mW on the workload | tile sign-off, f4c833a |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact model and its vectors, the RTL of both levels (frozen), both
testbenches (all runs pass), mutants and coverage at both levels, the
constraints of both modes at both levels, the tile from RTL to GDS with its
hand-off views, its stage path table and a full sign-off run, the slice from
RTL to GDS on the routed tile's views with its views and a full sign-off run,
flat timing of both routed levels, the early sign-off run of both levels, and
the floorplan check. The project's own checks (scan shift, four-state, flat
timing and block figures) are each seen to fail on a bad input. Scan shift
passes on both final netlists (the tile's two chains of 1,213 and 1,212 flops;
the slice's 37 chains, 2,620 scan flops of its own), the four-state run passes
on the slice RTL and on the final slice netlist with the routed tiles, and
block figures pass at both levels (slice route 2). In the slice's sign-off run
(slice route 2) lock, size, equivalence, structure, crossings, design, RTL,
placement, bench, parasitics, corners, gate-level simulation, coverage, grid,
power, macros, constraints, exceptions, SDC, LVS, mutants and routing pass.

Open, each with its figure and cause in `signoff/pending` or the run records:

- Slice setup: -382.6 ps at SS (3,511 endpoints), slew over 320 ps on 4,288
  pins. The repeaters on the strip's long wires (window, configuration, core
  reset) and the pass-through's spans stand too far apart for the layers that
  global route gives them, and repair at global route is off: it made no
  progress in 25 minutes (runs/slice_route2.rst). Flat timing reads -566.9 ps
  into the tiles, where the tile's window delay cells meet the slow edges.
- Slice hold: -30.9 ps at FF (in_valid) and -7.4 ps at TT (pt_in_data[42]),
  in both modes. The shift mode's cfg_clk to core_clk crossings (-151.2 ps as
  single-cycle paths) now have the functional mode's bounds and pass.
- Slice port skew: 57 to 71 ps against 44.45 ps on up to 13 input port
  registers.
- Slice static IR drop of 7.4% and 7.9% against 2.5%: the tiles draw about
  2.7 W/mm2 through M8 straps of 0.544 um every 10.8 um and M9 straps of 1.6 um
  every 50 um. Both layers carry no signals, so they can be widened; a scratch
  copy with 3.6 um and 8 um straps reads 4.25% and 5.04%, the rest in the
  tiles' middle rows (runs/slice_route2.rst).
- Tile static IR drop of 0.92% against its 0.5% share (runs/tile_ir.rst).
- Global route overflow of 211 at the band's west end (detailed route clean).
- Design review rows 15, 16 and 18 to 20 are open or partly fixed; rows 14
  and 17 (band and strip sizing) are fixed.
- The four-state run of the slice RTL compiles in Icarus in 30 to 40 minutes,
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
check, four steps at a time. It took 7 min 53 s on a clean clone with an
empty HOME at commit 5301ac6.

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
