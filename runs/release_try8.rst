Eighth release run: the core reset record and core_rst_n on core_clk
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in one clone, at the flow of slice
route 9 as defaults (planned window chains, configuration held to M4 to M7,
BUFx16f pass-through input buffers, port skew swaps in the ECO stage) and
the slice RTL and constraints of 15ebb21 (core reset flag echoed from
``core_reset_flag_held``, ``core_rst_n`` timed as a ``core_clk`` input). This
record holds what the run had done when the commit that adds it was made:
the tile signed off, and the slice through global route, with detailed route
under way. Detailed route, the ECO stage, the slice's sign-off and the
project's late checks had not run then, so this record gives no sign-off
figure of the slice.

.. image:: release_try8.png
   :width: 100%

The picture is the slice of the second attempt below at global route
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` on
``5_1_global_route.odb``).

Tile
----

The clone was made at 9b8c13c and ``make tile-all`` started at 03:38. The
tile's inputs are the same at every later commit of this run, so the tile
was built once. It took 2 h 3 min, against 62 min in the seventh run: the
slice's function checks (mutants) ran beside it for 25 minutes, and its
detailed route spent six more iterations on 3 violations before it reached
0. Its ``--release`` sign-off ran twice, once in each attempt below, and
gave SIGNOFF PASS both times with the seventh run's figures: setup
+14.5 ps, hold +4.8 ps, 26,527 synthesized cells, cell area 3,942.8 um2,
18.633 mW.

First attempt, f28dc24, stopped at global route
-----------------------------------------------

``make signoff`` started at 05:41:50 at f28dc24, with ``core_rst_n`` given
an input delay of 600 ps. Two findings stopped it during global route at
06:47:

- At the clock tree stage, hold repair stopped at -3.9 ps at FF on
  ``u_core_reset_sync.stage1_q/D``, the only endpoint left, and setup at SS
  on the same path was at -0.6 ps behind the HB3 that repair had added
  (placement parasitics). The budget counts from the mean clock arrival:
  in the path reports the reference was clocked at 477.7 ps (early) and
  the first stage at 547.5 ps (late) at FF, so hold needs some 80 ps of
  path at FF, while at SS the reference at 796.3 ps (late) and the first
  stage at 686.9 ps (early) left 132 ps of path for 600 ps outside. No
  repair could meet both.
- A dry run of CI at f28dc24 failed in the slice's early sign-off: the sdc
  check found no ``[[timing.port]]`` budget for ``core_rst_n`` in the
  slice's configuration (``fail input_delay/func: core_rst_n``).

The clock tree stage and global route were run again by hand from this
attempt's placement with an input delay of 355 ps, the sample inputs'
budget on the same edge: hold repair met hold (+10.0 ps at FF on placement
parasitics). 982e1f2 sets 355 ps in the SDC and gives ``core_rst_n`` its
``[[timing.port]]`` budget of [0, 0.355] ns in ``signoff/cdeq_slice.toml``;
the slice's early sign-off then passes sdc (23 of 23 items), and a CI dry
run of 982e1f2 (fresh clone, empty HOME, ``.ci/run``) passed.

Second attempt, 982e1f2
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` started again at 06:48:39 in the
same clone at 982e1f2. The tile was up to date by content; every slice stage
ran again, since the SDC is an input of each. Figures from the stage logs
and ``reports/global_route.rpt``:

=============================  =============  ============================
Stage                          time           figures
=============================  =============  ============================
synthesis to detailed          25 min         placement 893 s; the
placement                                     duplication stage copied 18
                                              ``in_data_q`` registers (worst
                                              slack before 61.2 ps, under
                                              its 100 ps margin; the seventh
                                              run copied none)
clock tree (eight threads)     1,028 s        setup at SS +6.1 ps, hold
                                              +34.0 ps at SS and +9.3 ps at
                                              FF, all met (``core_rst_n``
                                              included); 22,201 own cells,
                                              4.5% SLVT
global route                   3,823 s        overflow 0 (global route
                                              itself 59 min); before repair
                                              setup at SS -35.4 ps, after
                                              hold repair -33.8 ps, hold
                                              +33.2 ps at SS and +10.0 ps at
                                              FF; 22,236 own cells
detailed route (twelve         started 08:33
threads)
=============================  =============  ============================

Worst setup slack by class at global route, SS, before repair: window
-33.6 ps (``g_lane[0].u_tile/win_data[443]``), sample input -35.4 ps (to
``in_data_q[319]`` copy 10, which the duplication stage placed three
BUFx16f wire repeaters from the port, behind the port's HB3 delay cell),
pass-through stages +274.1 ps, ``pt_in`` +72.1 ps, ``pt_out`` +130.5 ps,
``out_data`` +218.7 ps, configuration +114.0 ps. Slice route 9 (trial Y4)
read -35.9 ps at the same stage and met setup after routing and the ECO
stage. The slew list of the report is led by window repeater inputs
(worst 473.6 ps at ``window_repeater80836/A``) and the wire repeaters of
the sample input copies.

Trial beside it: the window held to M4 to M7
--------------------------------------------

Global route from this attempt's clock tree database, by hand, with the
window repeaters' nets typed as clock nets while routed, as the
pass-through and configuration nets are (11,943 nets held, against
6,677): it was still removing overflow in its extra iterations when this
record was written, and gave no figure.

What is open
------------

- The slice's detailed route, ECO stage, sign-off, flat timing and the
  rest of the project's checks for the layout of 982e1f2: not run to the
  end in this run.
- The setup, hold and port skew rows were taken off the pending list at
  15ebb21, on slice route 9's figures in sign-off with ``--only``; no full
  run has shown them yet.
