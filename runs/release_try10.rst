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
run again. The clone was checked out at 04dacb2 for the stage and then at
later commits that change documents and run records alone.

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
  (``slew_buffer76179``, the second ``scan_en`` buffer); 266 nets lost their
  wires for the incremental route.

Detailed route of the changed nets, at twelve threads: 2,153 violations
after iteration 0 (about 35 minutes, 27 to 29 GB), 907 after iteration 1,
5 after iteration 3 and 0 after the fourth; 73 min in all, peak 29.5 GB.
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

``make signoff SIGNOFF_FLAGS="--release --record"`` started at 21:27 in the
same clone at faba94a, which takes the slew row off the pending list; every
slice stage up to ``5_2_eco.odb`` was up to date by content.

What is open
------------

The slice's names, GDS and views, both levels' sign-off with ``--release
--record`` and the project's checks, under way when recorded.
