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
done when the last commit that changes it was made, at 17:56: the tile
signed off, and the slice routed, through the ECO stage and its sign-off
run. The
project's early checks ran beside the slice's sign-off; they, flat timing
and the late checks had not ended, so this record gives no figure of them.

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
slice sign-off (``--release``,     17:56       drc passed (3 of 3, 6,548 s); record failed: cell area 5,230.5 um2 against 4,664.2 recorded, 780 excepted endpoints against 782, power 384.62 mW against 373.89 mW, each outside its tolerance of the figures recorded in signoff/ from an earlier run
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
tree), and the same counts in shift mode. drc passed (3 of 3, 6,548 s); record failed: cell area 5,230.5 um2 against 4,664.2 recorded, 780 excepted endpoints against 782, power 384.62 mW against 373.89 mW, each outside its tolerance of the figures recorded in signoff/ from an earlier run.

What is open
------------

- The project's early and late checks and flat timing for this layout:
  not ended when recorded. Each slice stage writes its database with the hash of its
  inputs, so the same clone's ``make signoff`` takes up from the last
  database written.
- Slew: 112 pins at SS, from the classes traced above (pending row
  ``slew``); none of the ECO stage's steps repairs slew.
