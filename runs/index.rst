Run records
===========

Each row is one run of the flow that decided something. Slack is at the SS
corner (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty on core_clk,
in picoseconds. At placement the clocks are ideal and the parasitics are
estimated from placement. Cells count every placed instance except taps and
fill. The record of each run is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `Cluster count <cluster_count.rst>`_
     - tile
     - synthesis, scan swap
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 26,527 (6 clusters)
     - 3,672
   * - `Tile placement 1 <tile_place.rst>`_
     - tile
     - detailed placement
     - -29.0
     - -233.2
     - +8.0
     - not routed
     - not routed
     - 26,392
     - not recorded
   * - `Tile placement 2 <tile_place.rst>`_
     - tile
     - detailed placement
     - -14.4
     - -58.1
     - not read
     - not routed
     - not routed
     - 26,398
     - 3,768
   * - `Slice placement 1 <slice_place.rst>`_
     - slice
     - detailed placement
     - -267.8
     - -2,309.4
     - not read
     - not routed
     - not routed
     - 21,864 own, 16 tiles
     - not recorded
   * - `Slice placement 2 <slice_place.rst>`_
     - slice
     - detailed placement, trial global route
     - +5.7
     - 0.0
     - not read
     - 84,902 (3 iterations, not converged)
     - not routed
     - 21,864 own, 16 tiles
     - not recorded
   * - `Slice congestion <slice_congestion.rst>`_
     - slice
     - global route (scratch copies)
     - -588 (p0, at global route)
     - not read
     - not read
     - 84,902 (committed), 93 (p0)
     - not routed
     - 21,398 own (p0)
     - not recorded
   * - `Tile route 1 <tile_route.rst>`_
     - tile
     - detailed route (two iterations), GDS
     - -2.9
     - -2.9
     - +6.3 (FF)
     - 0
     - 1,543 (router)
     - 27,915
     - 3,972
   * - `Slice route 1 <slice_route.rst>`_
     - slice
     - detailed route, first iteration
     - -61.5 (pass-through, at global route)
     - -9,472.5 (scan ports included)
     - -250.8 (FF, tile 0 window pins)
     - 0
     - 21,082 (router, first iteration)
     - 22,327 own, 16 tiles
     - not recorded
   * - `Tile route 2 <tile_route2.rst>`_
     - tile
     - GDS, views, sign-off run
     - +8.5
     - 0.0
     - +4.2 (FF)
     - 0
     - 0 (router)
     - 27,978
     - 3,978
   * - `Tile route 3 <tile_route3.rst>`_
     - tile
     - GDS, views, full sign-off run (all checks pass but IR drop)
     - +15.6 (sign-off +15.7)
     - 0.0
     - +7.2 (FF; sign-off +7.3)
     - 0
     - 0 (router and DRC deck)
     - 27,992
     - 3,979 (sign-off 3,942)
   * - `Slice long wires <slice_long_nets.rst>`_
     - slice
     - global route, two scratch runs
     - -173.6 and -482.2
     - -42,650 and -153,308
     - -16.0 and -33.4 (FF)
     - 105,242 and 17,071
     - not routed
     - 23,223 and 23,390
     - not read
   * - `Slice route 3 <slice_route3.rst>`_
     - slice
     - detailed route, stopped unconverged (2,012 violations at iteration 8)
     - -691.4 (global route)
     - -293,987 (global route)
     - -4.6 (FF, global route)
     - 89
     - 2,012 (router, west pin corner)
     - 22,467
     - not read
   * - `Tile window hold <tile_window_hold.rst>`_
     - tile
     - clock tree stage, three scratch trees
     - -12.0 to -30.8
     - not read
     - -10.2 to +6.8 (FF)
     - not routed
     - not routed
     - 1,021 to 1,190 HB4
     - not read
   * - `Tile route 4 <tile_route4.rst>`_
     - tile
     - GDS, views, full sign-off run (SIGNOFF PASS)
     - +9.6 (sign-off +12.0)
     - 0.0
     - +6.3 (FF; sign-off +6.4)
     - 0
     - 0 (router and DRC deck)
     - 27,990
     - 3,942 (sign-off)
   * - `Flat timing 1 <flat_timing.rst>`_
     - slice with 16 tiles
     - flat timing, slice at global route
     - -451.9 (into the tiles)
     - -214,800.6
     - -14.8 (FF, func)
     - 0 (slice)
     - not routed (slice)
     - 470,232 instances
     - not recorded
   * - `Tile IR drop <tile_ir.rst>`_
     - tile
     - sign-off ir check, feed points at the slice's stacks
     - not timed
     - not timed
     - not timed
     - not routed here
     - not read
     - 27,992
     - 3,942
   * - `Slice route 2 <slice_route2.rst>`_
     - slice
     - GDS, views, full sign-off run (routed tile's views)
     - -382.6 (sign-off, extracted)
     - -409,807.5
     - -30.9 (FF, func; sign-off)
     - 211
     - 0 (router)
     - 23,223 (own)
     - not recorded
   * - `Flat timing 2 <flat_timing2.rst>`_
     - slice with 16 tiles
     - flat timing, both levels routed and extracted
     - -566.9 (into the tiles)
     - not recorded
     - -22.3 (FF, func)
     - 211 (slice)
     - 0 (router, both levels)
     - 471,128 instances
     - not recorded
   * - `Slice IR grid <slice_ir_grid.rst>`_
     - slice
     - sign-off ir check on scratch copies of slice route 2
     - not timed
     - not timed
     - not timed
     - not routed here
     - not read
     - 23,223 (own)
     - not recorded
   * - `Slice route 4 <slice_route4.rst>`_
     - slice
     - GDS, full sign-off run (not recorded), tile route 4's views
     - -458.6 (sign-off, extracted)
     - not recorded
     - -8.0 (FF, func and shift; sign-off)
     - 96
     - 0 (router)
     - 22,214 (own, after global route)
     - not recorded
   * - `Slice route 5 <slice_route5.rst>`_
     - slice
     - detailed route clean; ECO stage stopped in its incremental route
     - -215.2 (extracted, ECO stage)
     - -77,039
     - -15.1 (FF, extracted, before swaps)
     - 0
     - 0 (router)
     - 22,063 (own, after global route)
     - not recorded
   * - `Release, first try <release_try1.rst>`_
     - tile and slice
     - make signoff from a fresh clone; tile SIGNOFF PASS, slice stopped at its ECO stage
     - tile +12.0 (sign-off)
     - not recorded
     - tile +6.4 (sign-off)
     - 0 (slice)
     - 0 (router, both levels)
     - not recorded
     - not recorded
   * - `Slice route 6, trials <slice_route6.rst>`_
     - slice
     - global route, three trials of the wire estimate and input register copies
     - -127.6 (trial B, global route parasitics)
     - -11,750
     - +10.0 (FF, after the repair at global route)
     - 0
     - not routed
     - 20,702 (own, after global route)
     - not recorded
   * - `Slice ECO stage, patches <slice_eco_patches.rst>`_
     - slice
     - ECO stage rerun on the second release run's routed database
     - -215.2 (extracted, ECO stage, unchanged)
     - -77,039
     - -15.1 (FF, before swaps); 153 swaps
     - 0
     - 67,318 patches kept (0 before the fix)
     - 22,063 (own)
     - not recorded
   * - `Release, second try <release_try2.rst>`_
     - tile and slice
     - make signoff from a fresh clone of 0cacde8; tile SIGNOFF PASS (and --release), slice SIGNOFF OPEN
     - slice -231.5 (sign-off); flat -386.8
     - not recorded
     - slice +0.1 (sign-off)
     - 0 (slice)
     - 0 (router); slice routing, DRC and LVS checks fail (patches)
     - 22,063 (slice own, after global route)
     - not recorded
   * - `Slice route 6, trial B routed <slice_route6.rst>`_
     - slice
     - detailed route clean, ECO stage (no sign-off)
     - -116.2 (extracted, ECO stage)
     - -15,134
     - -21.1 (FF, before swaps); -10.6 after 266 swaps
     - 0
     - 0 (router)
     - 20,702 (own)
     - not recorded
   * - `Slice route 6, ECO stage with setup swaps <slice_eco_setup.rst>`_
     - slice
     - ECO stage (945 setup and 266 hold swaps), GDS, partial sign-off run (SIGNOFF FAIL: slack; slew open)
     - -42.1 (sign-off, 121 endpoints)
     - -395.9 (final report)
     - -0.28 (FF, sign-off, one endpoint)
     - 0
     - 0 (router); routing and LVS checks pass
     - 20,702 (own)
     - 4,664.2
   * - `Slice route 7, trials D and D2 <slice_route7.rst>`_
     - slice
     - global route, copies of the active bank at the quarter points (not taken)
     - -404.4 (D), -402.2 (D2), global route parasitics
     - -182,187 (D)
     - +10.0 (FF, D, after the repair at global route)
     - 8 (D), 5 (D2)
     - not routed
     - 22,354 (own, D)
     - not recorded
   * - `Release, fourth try <release_try4.rst>`_
     - tile and slice
     - make signoff from a fresh clone of 786395c; tile SIGNOFF PASS (and --release), slice SIGNOFF OPEN
     - slice -42.1 (SS, sign-off)
     - not recorded
     - slice -0.28 (FF, sign-off)
     - 0 (slice)
     - 0 (router, both levels)
     - 20,702 (slice own)
     - 4,664.2 (slice)
   * - `Slice ECO, clock leaf swaps <slice_eco_hold_clock.rst>`_
     - slice
     - ECO stage rerun on slice route 6 with leaf swaps; sign-off with --only, flat timing
     - -42.1 (SS, sign-off); flat -172.5
     - not recorded
     - +0.69 (FF, sign-off)
     - 0 (slice route 6)
     - not rerun
     - 20,702 (slice own)
     - not recorded
   * - `Trial E, tile configuration pins <tile_config_pins.rst>`_
     - tile and slice
     - tile to GDS, slice to global route
     - tile +2.3 (flow); slice -153.7 (global route parasitics)
     - slice -10,784
     - tile +6.5 (FF, flow)
     - 0 (slice global route)
     - tile 0 (router)
     - 20,744 (slice own)
     - not recorded
   * - `Trial H, tile hold cells behind the input buffers <tile_hold_cells.rst>`_
     - tile, slice timed with it
     - tile to views (H1, H2); slice route 6 retimed
     - tile +13.9 (H2, sign-off with ``--only``); slice -38.0 (sign-off with ``--only``); flat -100.7
     - slice -407.0; flat -23,271
     - tile +6.4 (FF, sign-off with ``--only``)
     - not rerun
     - tile 0 (router)
     - 27,985 (tile, ECO stage)
     - not recorded
   * - `Trial H, slice to global route on its views <tile_hold_cells.rst>`_
     - tile, slice
     - tile rebuilt from the RTL; slice to global route, with 10 and with 50 congestion iterations
     - slice -346.6 (10 iterations, 1 overflow); -133.2 (50, clean; global route parasitics)
     - slice -101,937; -5,292
     - slice +5.3 (FF, 50 iterations, before hold repair)
     - 1 (10 iterations); 0 (50)
     - not routed
     - 20,583 (slice own, after hold repair)
     - not recorded
   * - `Tile, delay cells sized at global route <tile_hold_cells.rst>`_
     - tile
     - RTL to GDS and views with ``TILE_HOLD_CELLS=behind`` (581 delay cells smaller at global route); full sign-off
     - +2.1 (global route); +16.2 (routed, extracted); +14.5 (sign-off, SIGNOFF PASS)
     - 0.0
     - +4.8 (FF, sign-off)
     - 0
     - 0 (router); DRC deck passed
     - 27,985 (logic cells at global route)
     - 3,942.8
   * - `Slice route 8 <slice_route8.rst>`_
     - slice
     - detailed route on trial H's views, ECO stage on the new tile's views (swaps aimed at 10 and at 25 ps), routed repair; sign-off; built by hand from stages in separate folders
     - -2.2 (sign-off, swaps at 25 ps, 1 endpoint); -4.9 (swaps at 10 ps); -202.3 (routed repair); flat -56.8
     - -2.2; -67.0; -2,459 (sign-off)
     - -3.6 (FF, shift); -0.04 (FF, func)
     - 0
     - 0 (router, route and routed repair)
     - 20,583 (slice own); 21,098 with the routed repair
     - not recorded
   * - `Release, fifth try <release_try5.rst>`_
     - tile and slice
     - make signoff from a fresh clone of cea1ae2; tile SIGNOFF PASS (and --release); slice --release SIGNOFF FAIL on the two pending items, its plain sign-off step stopped by the out-of-memory killer
     - slice -42.1 (SS, sign-off with --release)
     - slice -334.2 (sign-off)
     - slice +0.69 (FF, sign-off with --release)
     - 0 (slice)
     - 0 (router, both levels); DRC deck passed (slice)
     - 20,702 (slice own)
     - 4,664.2 (slice)
   * - `Release, sixth try <release_try6.rst>`_
     - tile and slice
     - make signoff SIGNOFF_FLAGS=--release from a fresh clone of 4e0262f, run once end to end; tile SIGNOFF PASS; slice SIGNOFF FAIL on the two pending items; exit code 2 after 20,390 s; tagged v1.0, not signed off
     - slice -42.1 (SS, sign-off with --release); flat -172.5
     - slice -334.2 (sign-off)
     - slice +0.69 (FF, sign-off with --release)
     - 0 (slice)
     - 0 (router, both levels); DRC deck passed (both levels)
     - 20,703 (slice, placed cells in sign-off)
     - 4,664.2 (slice)
   * - `Release, seventh try <release_try7.rst>`_
     - tile and slice
     - make signoff SIGNOFF_FLAGS=--release from a fresh clone of 19bdd0e (slice route 8's settings), run once end to end; tile SIGNOFF PASS; slice SIGNOFF FAIL on setup, hold, slew and port skew; the ECO stage of the next commit, by hand on this slice and on slice route 8's (trials W and U)
     - slice -24.7 (SS, sign-off with --release); trial W -20.3, trial U +6.7; flat -74.4
     - slice -78.8 (sign-off)
     - slice -3.2 (FF); trial W -2.85, trial U +0.23
     - 0 (slice)
     - 0 (router, both levels); DRC deck passed (both levels)
     - 20,690 (slice own, ECO stage)
     - 4,634.6 (slice)
   * - `Slice port skew, trial Z <slice_port_skew.rst>`_
     - slice
     - the ECO stage with port skew swaps, by hand on the seventh release run's routed slice; sign-off with --only
     - -20.3 (SS, func)
     - not recorded
     - -2.85 (FF)
     - 0 (slice)
     - not run
     - not counted (swaps only, no cell added)
     - not recorded
   * - `Slice port skew, trial Z2 <slice_port_skew.rst>`_
     - slice
     - trial Z with the port skew limit at 20 ps (the flow's); sign-off with --only
     - -20.3 (SS, func)
     - not recorded
     - +0.28 (FF)
     - 0 (slice)
     - not run
     - not counted (swaps only, no cell added)
     - not recorded
   * - `Slice route 9 <slice_route9.rst>`_
     - slice
     - trials Y2 to Y4 from the seventh release run's placement input: pass-through input buffers as repeaters, window and configuration repeaters planned, configuration held to M4 to M7; Y4 routed, ECO stage, sign-off with --only, flat timing
     - +11.3 (sign-off, SS); global route -35.9 (release 7 -87.9); flat -25.1
     - -217.9 (Y4, global route)
     - +2.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 22,225 (slice own, after the ECO stage)
     - not recorded
   * - `Release, eighth try <release_try8.rst>`_
     - tile and slice
     - make signoff SIGNOFF_FLAGS=--release with the core reset record and core_rst_n on core_clk (15ebb21); first attempt at f28dc24 stopped at global route (core_rst_n budget of 600 ps left no hold window); second attempt at 982e1f2 through global route when recorded; tile SIGNOFF PASS in both
     - slice global route -33.8 (after hold repair); clock tree +6.1
     - -780.3 (global route)
     - +10.0 (FF, global route)
     - 0 (slice)
     - not reached
     - 22,236 (slice own, global route)
     - not recorded
   * - `Slice route 10 <slice_route10.rst>`_
     - slice
     - trial W: global route of 982e1f2 on the eighth release run's clock tree database with the window chains' nets held to M4 to M7; not routed
     - -24.2 (global route, before repair; release run 8 -35.4)
     - -84.0 (global route)
     - +9.8 (FF, global route)
     - 0
     - not routed
     - 22,300 (slice own, global route)
     - not recorded
   * - `Release, ninth try <release_try9.rst>`_
     - tile and slice
     - make signoff SIGNOFF_FLAGS=--release at 174f08c (core reset flag's echo count) in the eighth run's clone, tile up to date by content; tile SIGNOFF PASS; slice SIGNOFF FAIL on electrical (slew, 112 pins) and record (figures moved from slice route 6's); slack, clocks, ir, lvs, drc and routing pass; flat timing -29.7 ps at SS func
     - slice sign-off +11.5; global route +47.4
     - 0.0 (sign-off)
     - +1.1 (FF, sign-off)
     - 0 (slice)
     - sign-off routing, drc and lvs pass
     - 22,193 (slice own, ECO stage)
     - 5,230.5 (slice, sign-off)
   * - `Release, tenth try <release_try10.rst>`_
     - tile and slice
     - the ninth run's routed slice through the slew repair stage (125 drivers sized, 8 nets split, changed nets routed again) and the ECO stage of e1a06c4 (75 ps setup target at the tiles' inputs, one swap for slew); tile and slice SIGNOFF PASS with --release at faba94a; flat timing -11.0 ps at SS func on pt_in_data[331]
     - slice sign-off +36.3
     - 0.0 (sign-off)
     - +0.9 (FF, sign-off)
     - 0 (slice, incremental route)
     - sign-off routing, drc and lvs pass
     - 22,202 (slice, sign-off)
     - 5,235.4 (slice, sign-off)
