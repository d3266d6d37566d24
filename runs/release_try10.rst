Tenth release run: slew repair on the routed slice
==================================================

The ninth release run (runs/release_try9.rst) left the slice's sign-off
failing on slew (112 pins over 320 ps at SS, on 57 nets) and flat timing
missing setup by 29.7 ps into ``g_lane[15]``'s configuration pins. This run
adds two stages' worth of repair at 04dacb2 and builds the slice again from
the ninth run's routed database, in the same clone:

- ``flow/slice/eco_slew.tcl`` (stage ``5_2_slew.odb``, between detailed
  route and the ECO stage) extracts the routed layout, sizes the inverter
  and buffer drivers of the nets with a pin over 290 ps at SS or FF, splits
  the nets over 320 ps that no size mends with one buffer, legalizes the
  changed cells alone and routes their nets again incrementally.
- ``flow/slice/eco.tcl`` gives the tiles' input pins a setup target of
  75 ps in its threshold swaps (the 25 ps of the other swaps and 50 ps for
  the tile view's optimism), and reports the slew that is left.

Every stage before ``5_2_slew.odb`` was up to date by content and was not
run again. The clone was at 04dacb2 for the slew stage, at e1a06c4 for the
ECO stage (its swap for slew added), and at faba94a (the slew row off the
pending list) for the names, GDS, views, sign-off runs and checks; the
commits between change documents and run records alone.

Time line
---------

``make slice-eco`` started at 19:48 in the clone of the ninth run, at
04dacb2, and again at 21:15 at e1a06c4 for the ECO stage alone. This record
holds what the run had done when the commit that last changes it was made.

Slew repair stage
-----------------

From ``reports/eco_slew.rpt`` and the stage log. On the extracted routed
layout (setup at SS -20.1 ps, hold at FF -9.3 ps before any swap; 22,193
own cells), 137 nets have a pin over 290 ps at SS or FF in the functional
mode:

- 125 drivers resized to the smallest size that meets 290 ps on the
  extracted wires: 74 pass-through INVx3 (to INVx4 to INVx8), 31 INVx1 and
  3 INVx2 at the heads of window chains, 10 INVx4 of the pass-through's
  first stage, 6 configuration repeaters (BUFx12f to BUFx16f or BUFx24)
  and the port buffer ``input1477`` (BUFx2 to BUFx3). Hold at each resized
  driver stays over 68 ps.
- 8 nets split by one buffer each: 6 configuration spans (BUFx12f, 68.5 to
  125.6 um from the driver, with its farthest load 137.1 to 191.6 um away)
  and 2 nets of the ``scan_en`` tree (BUFx16f; ``net72850``, which drives
  22 loads, gives 19 to the new buffer).
- 4 nets between 290 and 320 ps are left as they are: no size of their
  driver meets 290 ps (``config_wire67355``, 305.6 ps; the HB4 port delay
  cells' nets ``net257`` and ``net282``, 306.9 and 306.7 ps; ``net72865``,
  298.5 ps).
- Legalization moved no changed cell more than 25.7 um
  (``slew_buffer76179``, the buffer on the ``scan_en`` tree's ``net72850``);
  266 nets lost their
  wires for the incremental route.

Detailed route of the changed nets, at twelve threads: 2,153 violations
after iteration 0 (about 35 minutes, 27 to 29 GB), 907 after iteration 1,
901 after iteration 2, 5 after iteration 3 and 0 after the fourth; 73 min
in all, peak 29.5 GB.
No antenna violation. The stage wrote ``5_2_slew.odb`` in 4,736 s.

ECO stage
---------

The first ECO stage of this run (e1a06c4's swaps for slew not yet in it)
read, on its own extraction of ``5_2_slew.odb``: setup at SS -20.2 ps
(TNS -27.9), hold at FF -9.6 ps (TNS -30.2), 22,201 own cells. It made 61
threshold swaps for setup into the tiles (2 tile input pins left under the
75 ps target), 10 for setup, 36 for hold, 4 clock buffer swaps for hold and
63 for port skew (2,050 port registers from -19.7 to +35.2 ps of their mean
to -18.0 to +19.6 ps), and reported one pin left over the slew limit:
``pass_repeater64157/A`` at 322.6 ps, on a pass-through net that was not in
the slew stage's list (under 290 ps before it); why its slew rose in the
incremental route was not traced. The stage of e1a06c4, run again
(627 s), adds one swap for it (``_5203_``, INVx3 RVT to LVT: 322.6 to
288.9 ps) and reports no pin over 320 ps at SS or FF in the functional
mode. The shift mode needs no swap (hold at FF +10.6 ps).

.. image:: release_try10.png
   :width: 100%

The picture is the slice of this run after the ECO stage
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` on
``5_3_final.odb``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--release --record"`` was started at 21:27 in
the same clone at faba94a, which takes the slew row off the pending list.
It wrote the slice's names, GDS (``5_3_final.odb``), final timing reports
and views and assembled the hand-off, but signoff refuses ``--record``
with ``--release`` ("CI and releases compare figures with the record; write
it in a run of your own"), so the tile's sign-off stopped at once and the
target was stopped at 21:37 during the hand-off tables. The flow's final
report of the func mode reads setup +39.1 ps at SS and hold +2.7 ps at FF,
22,201 own cells, 5.1% SLVT.

The sign-off runs and the checks were then started by hand in the same
clone, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Run
     - started
     - result
   * - ``signoff run signoff/cdeq_slice.toml --release -j 8``
     - 21:38
     - SIGNOFF PASS, 29 passed (about 2 h)
   * - ``signoff run signoff/cdeq_slice.toml --only placement,power,routing,slack,exceptions,constrained,size,corners,parasitics --record -j 4``
       in a worktree of the same commit, reading the same build
     - 21:38
     - stopped at 21:52 by the machine's memory guard, which stops runs in
       that folder first
   * - the same with ``-j 2``
     - 22:06
     - SIGNOFF PARTIAL, 9 passed; 13 figures written to
       ``runs/signoff.csv`` at 23:05, copied into the clone before the
       release run's record check
   * - early project checks (``make signoff-checks``)
     - 21:40
     - all pass but ``handoff_liberty``
   * - flat timing and clock report (``CHECKS_STA_JOBS=3``)
     - 23:07
     - flat timing FAIL in 1 of 6 runs; clock report PASS
   * - ``signoff run signoff/cdeq_tile.toml --release -j 3 --out build/signoff/tile_release10``
     - 23:38
     - SIGNOFF PASS, 27 passed: setup +14.5 ps, hold +4.8 ps, 18.63 mW, IR 0.320% and 0.289%, record 15 of 15

Slice sign-off (``--release``): ``SIGNOFF PASS cdeq_slice: 29 passed; not
applicable: lock, frozen, antenna, rebuilt, faults``. Slack 30 of 30 (worst
setup +36.3 ps at SS, worst hold +0.9 ps at FF, both modes); electrical 13
of 13: no pin over the slew limit at SS, TT or FF in either mode (worst
306.7 ps at ``in_data_q[351]$_DFF_P_/D`` at SS, 292.9 ps at
``wire72869/A`` at TT); clocks 16 of 16 (core_clk port skew 23.2 ps at
SS against 44.45 ps); IR 2.47% and 2.33%; power 384.54 mW on the workload,
the 16 tiles at 18.63 mW each included; DRC 3 of 3 (6,049 s); LVS 7 of 7;
routing 6 of 6; bench 16 of 16; gatesim 24 of 24; mutants 2 of 2; coverage
3 of 3; record 17 of 17 against the figures written by the run above from
the same layout (cell area 5,235.4 um2, power 384.54 mW, setup +36.3 ps,
hold +0.9 ps, 780 excepted endpoints, 7,128 synthesized cells). ``lock`` is
not applicable in a clone outside the project's folder.

Project checks
--------------

Early checks (21:40 to 22:02):

- power-sources-check: both configurations match the grid.
- handoff-check: LEF checks and the tile view check pass;
  ``handoff_liberty`` fails with 38 of 100 figures off, the same figures
  as in the ninth run (slice view at SS: setup up to +42.7 ps optimistic at
  ``pt_in_data[639]``, hold up to +46.8 ps at ``in_data[0]``; tile view at
  SS: setup up to +36.4 ps at ``g_lane[15].u_tile/act_coef[95]``).
- floorplan-check: every check passes on the placed tile.
- scan-shift: SCAN PASS at both levels; the slice's own chains hold 602,
  602, 604, 601 and 217 flops.
- four-state: the slice RTL (its Icarus build of the ninth run reused, the
  inputs unchanged) and the slice netlist: no output X or Z after both
  resets.
- block-figures: PASS at both levels; the slice has 22,202 cells, 5.08%
  SLVT, 48.73% of the core.
- handoff-test: 12 of 12, 4 of 4 and 4 of 4.

Late checks (flat timing and clock report, 23:07 to 23:57; the
hand-off tables were written by ``make signoff`` before it was stopped):

- flat-timing: FAIL in 1 of 6 runs. Func at SS: setup -11.0 ps from
  ``pt_in_data[331]`` to ``u_pass_through.pt_stage1_q[331]``, whose input
  delay counts from ``g_lane[10].u_tile/g_cluster[1].u_cluster.product_i_q[19]``
  clocked at 724.8 ps: flat timing reads the same mode constraints, whose
  budgets count from the register nearest the mean clock arrival over all
  registers of the design it is given, here the tiles' 38,800 with the
  slice's own. The paths into the tiles meet at +12.0 ps (-29.7 ps in the
  ninth run), hold into the tiles +86.9 ps, out of the tiles +248.6 ps of
  setup and +49.4 ps of hold. Func at FF: setup +114.0 ps (the same
  ``pt_in_data[331]`` path), hold +6.0 ps (inside ``g_lane[11].u_tile``).
  Shift and ``scan_en`` pass at both corners; ``scan_en`` reaches every
  scan flop with at least 856.0 ps of setup at SS and 323.7 ps of hold at
  FF.
- clock-report: PASS at SS and FF. core_clk at SS: 41,209 registers,
  insertion 625.6 to 779.7 ps, mean 724.8 ps over all of them and 678.0 ps
  over the slice's own 2,409 in this flat session (the sign-off clock
  table gives 636.0 ps at the slice's own registers); cfg_clk 217 registers,
  116.3 to 121.2 ps.

What is open
------------

- Flat timing: see above; the pending row ``flat_timing`` gives the
  figure and its cause.
- The checks' own tests (``checks-test``) were not run on this build; they
  ran on the ninth's, with the one listed miss of the flat timing test.
- The run is not one ``make signoff`` from a clean build (see above).
