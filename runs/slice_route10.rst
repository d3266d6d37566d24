Slice route 10 at global route: the window chains held to M4 to M7
==================================================================

Trial W: the global route stage of 982e1f2, run by hand on the clock tree
database of the eighth release run's second attempt (runs/release_try8.rst),
with one change: the nets of the window repeaters (``window_repeater*``, pins
A and Y: from the input registers through the planned chains to the tiles'
``win_data`` and ``win_valid`` pins) are typed as clock nets while they are
routed, as the pass-through and configuration nets already are, so that the
router keeps them on M4 to M7. Two threads; nothing else changed. The same
database through the stage of 982e1f2 is the release run's own global
route, so the two differ in this change alone.

.. image:: slice_route10.png
   :width: 100%

The picture is trial W's global route database (``scripts/layout_boxes.tcl``
and ``scripts/layout_picture.py``).

Figures from each stage's ``reports/global_route.rpt`` and log, slow corner
on global route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 8 (982e1f2)
     - Trial W
   * - Nets held to the clock layers
     - 6,677
     - 11,943
   * - Overflow after the extra iterations
     - 0
     - 0
   * - Global route runtime
     - 59 min
     - 79 min
   * - Setup at SS before repair (ps)
     - -35.4, TNS -780.9
     - -24.2, TNS -84.0
   * - Setup at SS after hold repair (ps)
     - -33.8, TNS -780.3
     - -25.8, TNS -90.2
   * - Hold at FF after hold repair (ps)
     - +10.0
     - +9.8
   * - Window class, before repair (ps)
     - -33.6 (``g_lane[0].u_tile/win_data[443]``)
     - +103.4 (``g_lane[15].u_tile/win_valid``)
   * - Configuration class (ps)
     - +114.0
     - +66.3
   * - Sample input class (ps)
     - -35.4 (``in_data_q[319]`` copy 10)
     - -24.2 (``in_data_q[334]`` copy 9)
   * - Pins over the 320 ps slew limit
     - 187 (139 window repeater inputs)
     - 62 (21 window repeater inputs, 15 wire repeaters)
   * - Worst slew (ps)
     - 473.6 (``window_repeater80836/A``)
     - 426.8 (``wire84128/A``)
   * - Own cells after hold repair
     - 22,236
     - 22,300

M6 takes 61.9% of its resources in trial W against 51.6%, and the demand on
M2 and M3 falls from 442,927 to 198,970 and from 317,028 to 186,294. What is left at global route: the sample input class,
whose worst endpoints are copies of ``in_data_q`` that the duplication
stage made in this build (18 registers, worst slack before 61.2 ps under its
100 ps margin) and placed up to three BUFx16f wire repeaters from the port;
the wire repeaters and 21 window repeater inputs over the slew limit; the
``scan_in`` pins of the tiles and the second pass-through stage's scan
enables (8 pins).

The change goes into ``flow/slice/global_route.tcl``. It has not been
routed: the next full run routes it.
