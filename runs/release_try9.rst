Ninth release run: the core reset record of 174f08c
===================================================

``make signoff SIGNOFF_FLAGS=--release`` in the clone of the eighth release
run (runs/release_try8.rst), checked out at 174f08c: the slice RTL with the
core reset flag's echo count, and the flow of slice route 10 as defaults
(the window chains' nets held to M4 to M7 at global route). The tile's
inputs are the same as in the eighth run, so its stages were up to date by
content and it was not built again; its ``--release`` sign-off ran again.
Every slice stage ran from synthesis, since the RTL is an input of each.

A first attempt at ce4fce2 (the slice RTL of 15ebb21) was started at
10:07:10 and stopped at 10:23 during global route, once the core reset
record needed the RTL change of 174f08c; it gave no figure.

.. image:: release_try9.png
   :width: 100%

The picture is the slice of this run at global route
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` on
``5_1_global_route.odb``).

Time line
---------

``make signoff`` started at 10:26:45. This record holds what the run had
done at 17:56: the tile signed off, and the slice routed, through the ECO
stage and its sign-off run. The project's early checks ran beside the
slice's sign-off and ended at 17:51. The late checks (hand-off tables,
flat timing, clock report, the checks' own tests) were stopped with the
session before they began; they ran on the same build from 19:05 the next
day, with ``make signoff-checks CHECK_TARGETS="handoff-doc flat-timing
clock-report checks-test" CHECKS_STA_JOBS=4`` in the same clone.

=================================  ==========  ==========================
Step                               ended       time
=================================  ==========  ==========================
tile                               10:26:45    up to date by content
tile sign-off (``--release``,      before      beside the slice's flow
four jobs)                         11:00
slice synthesis to placement       10:55:35    29 min
slice clock tree                   11:18:44    1,380 s
slice global route                 13:34:53    8,156 s
slice detailed route (twelve       15:47       7,931 s; 15,842, 2,890
threads)                                       and 1,777 violations after
                                               iterations 0 to 2, 0 at the
                                               end
slice ECO stage                    15:55       480 s
slice names, GDS, reports, views   16:03
slice sign-off (``--release``,     17:56       drc passed (3 of 3, 6,548 s); record failed: cell area 5,230.5 um2 against 4,664.2 recorded, 780 excepted endpoints against 782, power 384.62 mW against 373.89 mW, setup slack +11.5 ps against -42.1 ps recorded, each outside its tolerance of the figures that runs/signoff.csv holds from slice route 6
eight jobs)
=================================  ==========  ==========================

Slice stages
------------

Figures from the stage logs and ``reports/global_route.rpt``:

=============================  =============  ============================
Stage                          time           figures
=============================  =============  ============================
synthesis                      54 s
placement                      1,043 s        the duplication stage copied
                                              no register (worst register
                                              slack 127.6 ps, over its
                                              100 ps margin); setup +7.8 ps;
                                              20,248 own cells, 4.5% SLVT
clock tree                     1,380 s        setup at SS +0.7 ps, hold
                                              +32.5 ps at SS and +9.0 ps at
                                              FF; 21,868 own cells
global route                   8,156 s        overflow 0 after 10 extra
                                              iterations (global route
                                              itself 1 h 58 min); before
                                              repair setup at SS +44.0 ps,
                                              hold at FF -6.9 ps on 325
                                              endpoints; after hold repair
                                              (325 buffers, 836 s) setup
                                              +47.4 ps, hold +32.3 ps at SS
                                              and +10.0 ps at FF; 22,193
                                              own cells
detailed route (twelve         7,931 s        0 violations at the end;
threads)                                      peak 26.5 GB
ECO stage                      480 s          on extracted parasitics:
                                              before its swaps setup at SS
                                              -20.1 ps (TNS -27.8), hold at
                                              FF -9.3 ps (TNS -30.2); 9
                                              threshold swaps for setup, 33
                                              for hold, 4 clock buffer
                                              swaps for hold, 63 for port
                                              skew (2,050 port registers
                                              from -20.0 to +35.2 ps of the
                                              mean to -18.3 to +19.8 ps);
                                              shift mode 0 swaps. The
                                              final report then reads setup
                                              +11.5 ps at SS and hold
                                              +2.9 ps at FF
=============================  =============  ============================

Worst setup slack by class at global route, SS, before repair:
pass-through stages +252.0 ps, window +117.3 ps
(``g_lane[14].u_tile/win_data[76]``), configuration +59.4 ps
(``g_lane[15].u_tile/act_coef[35]``), ``pt_in`` +81.8 ps, ``pt_out``
+120.4 ps, ``out_data`` +203.3 ps, sample input +129.9 ps. The worst path
after repair is the core reset into ``g_lane[15].u_tile/core_rst_n``
(+47.4 ps). Every class meets setup at global route, against -35.4 ps in
the eighth run and -24.2 ps in slice route 10's trial W, whose sample input
misses came from the duplication stage's copies; this build has none.

Global route leaves 101 pins over the 320 ps slew limit (187 in the eighth
run, 62 in trial W), read from the report's slew list and traced in the
global route database:

- 36 inputs of the ``scan_en`` fanout tree (``fanout_net1450_*``, BUFx16f,
  behind the port's BUFx12 ``input1450`` and BUFx16f wire repeaters), worst
  404.4 ps;
- 21 wire repeater inputs (``wire*``) on chains from scan ports and tile
  scan outputs to the slice's scan pins, such as ``scan_in[30]`` behind
  ``input1474`` (worst 503.6 ps at ``wire74516/A``) and the chain from
  ``g_lane[14].u_tile`` through six repeaters (``wire74788/A``,
  500.4 ps);
- 25 window repeater inputs and 12 inverter outputs at the heads of the
  window chains of the outermost samples (``in_data_q[20]`` to ``[29]``
  and ``[736]`` to ``[747]``): the register's ``QN`` drives an INVx1, and
  the INVx1 drives the two chains of that sample, one of them up to 63 um
  away (``_7415_``, ``in_data_q[29]``, 348.2 ps at its output);
- 6 tile ``scan_in`` pins (tiles 2, 9, 11, 12, 14 and 15) and one gate
  input (``_8079_/A1``).

Tile sign-off
-------------

``signoff run signoff/cdeq_tile.toml --release``: SIGNOFF PASS, 27 checks,
with the figures of the eighth and seventh runs: setup +14.5 ps, hold
+4.8 ps, 26,527 synthesized cells, cell area 3,942.8 um2, 18.633 mW.


Slice sign-off
--------------

``signoff run signoff/cdeq_slice.toml --release`` in this run:
``SIGNOFF FAIL cdeq_slice (not signed off): 27 passed; failed: electrical, record``. Passed: size, structure, equiv, design, crossings,
placement, rtl, bench (16 of 16), power (385 mW, the tiles included),
gatesim (24 of 24), parasitics, slack (30 of 30: worst setup +11.5 ps at
SS and worst hold +1.1 ps at FF, read from the run's ``setup.rpt`` and
``hold.rpt`` of each mode and corner), corners, coverage, grid, macros,
mutants, lvs, clocks (16 of 16, port skew included), constrained,
exceptions, sdc (23 of 23), ir (2 of 2: 2.47% and 2.33% of drop from
the IR logs, against 2.5%) and routing (6 of 6). Failed: electrical, on the slew pending row
alone: 112 pins over 320 ps at SS in func (worst 434.0 ps at
``window_repeater68596/A``, the head of ``in_data_q[20]``'s window chain),
17 at TT and 18 at FF (worst ``fanout_net1450_0_72/A``, the ``scan_en``
tree), and the same counts in shift mode. drc passed (3 of 3, 6,548 s); record failed: cell area 5,230.5 um2 against 4,664.2 recorded, 780 excepted endpoints against 782, power 384.62 mW against 373.89 mW, setup slack +11.5 ps against -42.1 ps recorded, each outside its tolerance of the figures that runs/signoff.csv holds from slice route 6.

Project checks
--------------

Early checks (``checks_early.log``, 16:06:43 to 17:51):

- power-sources-check: both configurations' power sources match the grid
  (441 VDD and 462 VSS tile feed points).
- handoff-check: the LEF checks pass at both levels (slice 2,526 pins,
  1,124.334 x 212.76 um, 86.7 um2 under the locked die area; tile 730 pins,
  58.428 x 116.91 um), and so does the tile view check. ``handoff_liberty``
  fails, as its pending row says: 38 of 100 figures of the Liberty views
  differ from flat timing by more than the tolerance. At SS the slice view's
  setup figures are 7 of 7 off (worst +42.7 ps optimistic, ``pt_in_data[639]``)
  and its hold figures 5 of 7 (worst +46.8 ps, ``in_data[0]``); the tile
  view's setup figures 7 of 8 (worst +36.4 ps,
  ``g_lane[15].u_tile/act_coef[95]``). At FF: slice setup +29.1 ps and hold
  +29.0 ps, tile setup +25.0 ps.
- floorplan-check: every check passes on the placed tile (two scan chains,
  1,213 and 1,212 flops).
- scan-shift: tile, 2 chains, pattern back after 1,213 and 1,212 cycles;
  slice, 37 chains (the 32 of the tiles and its own of 602, 602, 604, 601 and
  217 flops), 41,426 flops, every pattern back; SCAN PASS at both levels.
- four-state: the slice RTL (Icarus compile 4,564 s) and the slice netlist
  with the tiles' netlists: no output X or Z after both resets, STATUS 100
  and then 000 after the swap.
- block-figures: PASS at both levels. Tile 27,986 cells, 25.77% SLVT,
  62.81% of the core; slice 22,194 cells, 4.82% SLVT, 48.73% of the core,
  15 channels of 9.828 um.
- handoff-test: LEF test 12 of 12, tile view test 4 of 4, Liberty test 4 of 4.

Late checks (``make signoff-checks``, from 19:05:06):

- handoff-doc: the tables of the integration notes written from this run
  (10 stages, no duplicated register).
- flat-timing: FAIL in 1 of 6 runs. Func at SS: setup -29.7 ps (TNS
  -307.8 ps) from ``u_config.active_coef[82]`` through
  ``g_lane[15].u_tile/act_coef[82]`` to the tile's ``act_coef_q[82]``: the
  register's inverter, four configuration repeaters (BUFx12f, 43.6, 151.5,
  110.4 and 140.2 ps), the tile's input buffer (112.4 ps) and its HB3 hold
  cell (79.4 ps). Hold at SS +18.3 ps, setup out of the tiles +249.7 ps.
  Func at FF: setup +115.1 ps, hold +6.0 ps (inside ``g_lane[11].u_tile``,
  ``valid_q[9]`` to a scan input). Shift and scan_en pass at both corners.
  The slice's sign-off, through the tile's Liberty view, read every setup
  path met (worst +11.5 ps), so flat timing reads this endpoint at least
  41.2 ps worse than the view does, within the 51 ps that the pending row
  ``handoff_liberty`` gives.
- clock-report: PASS at SS and FF. core_clk at SS: 41,209 registers,
  insertion 625.4 to 778.6 ps (2,409 in the slice, 655.6 to 703.3 ps);
  cfg_clk 217 registers, 116.3 to 121.2 ps.
- checks-test (19:47:25 to 20:57): scan shift test 8 of 8, four state test
  5 of 5, flat timing test 13 of 14, clock report test 6 of 6, block figures
  test 6 of 6, doc tables test all passed, power sources test 4 of 4. The
  flat timing test's one miss is its case ``signed_off_levels``, which
  expects flat timing to pass on this run's sign-off folders and reads the
  -29.7 ps above.

Slew traced in sign-off
-----------------------

The 112 pins at SS lie on 57 nets (read with OpenSTA on sign-off's layout
and SS parasitics): 24 INVx1 at the heads of the window chains of
``in_data_q[18]`` to ``[30]`` and ``[736]`` to ``[751]`` and one INVx2
(``in_data_q[58]``), 23 pass-through INVx3 on spans of about 140 um (M6 and
M7, ``pass_wire*``), one BUFx2 port buffer (``input1477`` to
``g_lane[2].u_tile/scan_in[0]``), 6 configuration repeater spans behind
BUFx12f (three loads each, 263 um of M6 and M7 on ``config_wire67523``),
and 2 nets of the ``scan_en`` tree behind BUFx16f (``net72850``, 22 loads
on 112 um mostly of M2 and M3; ``net74512``, one load 163 um away).
Resized one at a time on the same parasitics, the next larger inverter or
buffer that meets 290 ps mends the first 49 (INVx1 to INVx2, INVx3 to
INVx4 to INVx8, BUFx2 to BUFx3); BUFx24 leaves the other 8 at 309 to
364 ps, since their wires, not their drivers, take the time. The same
slews at TT and FF on those 8 nets show it too. The flow's own extraction
of the routed database gave the same figures.

What is open
------------

- Slew: 112 pins at SS (pending row ``slew``); the slew repair stage of the
  tenth release run (runs/release_try10.rst) acts on the nets traced above.
- Flat timing into the tiles at SS: -29.7 ps (pending row ``flat_timing``).
- Record: the figures of runs/signoff.csv are from slice route 6, and need
  a run with ``--record`` on the layout that is released.
