Slice route 8: the tile's delay cells behind its input buffers, routed and signed off
=====================================================================================

The slice detail-routed and signed off on the views of the tile with its
hold delay cells behind the input buffers and sized down
(``TILE_HOLD_CELLS=behind``, runs/tile_hold_cells.rst). The picture is the
final database of the ECO stage's swaps (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``): tiles grey, the pass-through stages purple,
the configuration orange and the input port registers blue.

.. image:: slice_route8.png
   :width: 100%

How it was built
----------------

This is a trial put together from stages run in separate folders, not a
rebuild by ``make signoff``, and it says so wherever it matters:

- Floorplan to global route: the slice flow of 4e0262f on the views of
  trial H (the tile's delay cells moved and sized at its clock tree stage
  only), with ``SLICE_GRT_ITERATIONS=50``, eight threads. Global route: no
  overflow, setup at SS -133.2 ps (TNS -5,292 ps), configuration -30.6 ps
  (runs/tile_hold_cells.rst).
- Detailed route: ``flow/slice/route.tcl`` of 4e0262f, eight threads,
  7,098 s (beside the tile's flow and route), 0 violations after seven
  iterations (13,664, 2,619, 1,902, 86 after the first four).
- The tile: rebuilt from the RTL at b24a700's flow with
  ``TILE_HOLD_CELLS=behind``, where the delay cells are also sized again at
  global route (581 smaller). Its LEF is byte for byte trial H's, so the
  slice's floorplan, placement and routes stand for it; its Liberty views
  ask a median 25 ps less setup at the configuration and window pins. Tile
  sign-off: SIGNOFF PASS, 27 checks (setup +14.5 ps, hold +4.8 ps).
- The ECO stage (``flow/slice/eco.tcl``) and the names stage on the routed
  slice with this tile's views, then the slice's GDS with this tile's GDS,
  streamed as ``make slice-gds`` does.

A clean checkout's ``make signoff`` with these settings places and routes
the slice on the new tile's views from the start, so it will not give
these figures exactly.

The ECO stage's swaps
---------------------

The ECO stage's own timing (its extraction, both corners): setup at SS
-89.6 ps and TNS -3,575 ps before the swaps (slice route 6: -116.2 ps and
-15,134 ps), then 355 setup swaps (route 6: 945), 302 hold swaps and 34
clock leaf swaps; 20,583 own cells, 6.1% SLVT. After the swaps the stage
reads setup at SS -7.2 ps (``pt_in_data[357]`` to the first pass-through
stage) with the window paths at the swaps' 10 ps target.

Sign-off, ``signoff run signoff/cdeq_slice.toml -j 8`` on this database
(the full run was stopped by the memory guard during its routing and DRC
checks, when a flat timing run and the next ECO trial were started beside
it; the figures below had been written by then):

=====================================  ==============================  ==============================
Figure                                 slice route 6, sixth release    slice route 8, ECO swaps
                                       run (4e0262f)
=====================================  ==============================  ==============================
setup at SS, func                      -42.1 ps, 103 endpoints          -4.9 ps, 41 endpoints, TNS
                                       (``active_coef[91]`` to          -67.0 ps (``in_data_q[242]`` to
                                       ``g_lane[14]``)                  ``g_lane[15].u_tile/win_data[2]``)
hold at FF, func                       +0.69 ps                         -0.04 ps, 1 endpoint
                                                                        (``in_data[224]``)
hold, shift                            passes                           -3.6 ps at FF (2 endpoints), -0.6
                                                                        ps at TT, ``scan_in[32]`` to
                                                                        ``in_data_q[8]/SI``
slew over 320 ps, SS, func             809 pins, worst 483.5 ps         842 pins, worst 449.5 ps
                                                                        (``g_lane[0].u_tile/win_data[441]``)
=====================================  ==============================  ==============================

The swaps aimed at 10 ps met that target in the stage's own timing, and
sign-off read 15 ps less on the same window paths. The stage was run again
on the same routed database with the setup swaps aimed at 25 ps
(``flow/slice/eco.tcl`` of this commit): 640 setup swaps in three passes
(634, 6, 0), 302 hold swaps and 35 clock leaf swaps. Full sign-off,
``signoff run signoff/cdeq_slice.toml -j 8``, on that database (with the
pending list of 587a6b6):

- setup at SS in func: -2.2 ps on one of 16,455 endpoints,
  ``pt_in_data[357]`` to ``u_pass_through.pt_stage1_q[357]`` (an input port
  path of the pass-through); TT and FF pass;
- hold: unchanged, -0.04 ps at FF in func (``in_data[224]``), -0.6 ps at TT
  and -3.6 ps at FF in shift (``scan_in[32]`` to ``in_data_q[8]/SI``, whose
  path holds one HB3 cell and the input buffer; the ECO stage times only
  the functional mode);
- slew at SS in func: 833 pins over, worst 449.5 ps at
  ``g_lane[0].u_tile/win_data[441]``;
- passed: size, structure, crossings, design, placement, bench, grid,
  parasitics, corners, rtl, equiv, gatesim, power, macros, coverage, clocks
  (16 of 16), constrained, exceptions, sdc, lvs, mutants, ir;
- routing: 5 of 7 items; 3 M4 ``Lef58EolKeepOut`` and 1 M4
  ``Lef58SpacingEndOfLine`` between nets ``_0107_`` and ``in_data_q[552]``
  at 547.207, 53.0 um, which the detailed route's own check had left at 0
  violations. The swaps move no wire, so they come from the detailed
  route;
- DRC deck (3,314 s, 498 of 2,486 windows): 2 M4.S.2 spacing markers at
  547.19 and 547.23, 53.00 um, the point of the routing misses;
- levels: fails, because the tile's GDS was judged by a sign-off run in
  another folder, not by one under this run's build folder (an artefact of
  the hand-built trial);
- record: fails against ``runs/signoff.csv`` on setup (expected) and on
  power, 77.8 mW against the recorded 373.89 mW; the cause of the power
  difference was not looked into (the tile's power in the slice's figure is
  what its Liberty view states).

Verdict: SIGNOFF FAIL, 23 passed; failed routing, drc, slack, levels,
record; open electrical.

Flat timing
-----------

``scripts/flat_timing.sh`` on the tile's sign-off run and the sign-off run
of the database with the swaps aimed at 25 ps (two jobs): five of six runs
pass. Func setup at SS fails at -56.8 ps (release 1.0: -172.5 ps); func
hold +18.8 ps at SS and +6.3 ps at FF; shift and ``scan_en`` pass at SS and
FF, 0 registers without a clock. The worst path at SS::

    in_data_q[441]/CLK                                   686.3  launch clock
    in_data_q[441]/QN (SDFHx1)                           801.8
    _6914_ (INVx11), wire81830, wire81829 (BUFx16f)     1079.9
    wire81828 (BUFx16f)                                 1225.0
    g_lane[0].u_tile/input552/Y (BUFx4f)                1446.8  last span and input buffer, 221.8 ps
    g_lane[0].u_tile/hold1714/Y (HB4xp67)               1553.6
    upper_q[9]/D, required                              1496.8  capture clock 651.7 ps after its edge
    slack                                                -56.8

The same pin, ``g_lane[0].u_tile/win_data[441]``, is the worst slew pin of
the sign-off run (449.5 ps).

The routed repair
-----------------

``flow/slice/eco_route.tcl`` (not a stage of the flow) ran on the ECO
stage's database alone on the machine: it opened the 4,584 planned nets
to repair, buffered 990 slew misses with 515 cells (and resized 6), its
setup repair reported no setup violation, and its incremental detailed
route took 84 minutes (peak 29.5 GB) and ended with 0 violations; 21,098
own cells. Sign-off on the result (stopped once its timing checks had
reported): slew 491 pins over at SS in func (worst 483.8 ps), but setup
at SS -202.3 ps on 123 endpoints (TNS -2,459 ps), worst
``u_config.active_coef[39]`` to ``g_lane[15].u_tile/act_coef[39]``::

    u_config.active_coef[39]/QN (SDFHx1)                 0.8021
    _4863_/Y (INVx11)                                    0.8655
    config_repeater78389/Y (BUFx12f)                     0.9224
    wire86243/Y (BUFx3), 70.5 fF, slew 311.7 ps          1.0316
    config_repeater78388/Y (BUFx12f)                     1.1750
    wire86196/Y (BUFx3), 47.1 fF                         1.2600
    config_repeater78387/Y (BUFx12f)                     1.3390
    wire86174/Y (BUFx3), 51.6 fF                         1.4205
    config_repeater78386/Y (BUFx12f)                     1.5595
    g_lane[15].u_tile/act_coef[39]                       1.5948
    slack                                               -0.2023

Repair put a BUFx3 behind each configuration repeater, next to it, so
that the weak cell drives the long span. The setup repair that followed in
the same session saw no miss to mend; its new nets had no extracted
parasitics there, which is the likely reason (not checked). Not taken into
the flow. Its hold: -0.8 ps at FF in func, -4.3 ps in shift.

What is left
------------

- Setup at SS: one endpoint at -2.2 ps, an input port path of the
  pass-through.
- Hold: -0.04 ps in func and -3.6 ps in shift at FF, on input port paths;
  the ECO stage needs the shift mode and the sign-off's view of the input
  port paths.
- Slew: 833 pins; the routed repair as it stands costs setup.
- Routing and DRC: 4 end-of-line spacing misses and 2 M4 spacing markers at
  one point.
- The power figure's drop from 373.89 to 77.8 mW, not yet explained.
- Flat timing: -56.8 ps on the window of lane 0.
- The whole of this is to be rebuilt by ``make signoff`` from the flow of
  this commit, which places and routes the slice on the new tile's views
  from the start.
