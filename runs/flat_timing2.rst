Flat timing 2
=============

The first flat timing of the routed slice: both levels' final netlists and
extracted parasitics as the sign-off runs wrote them (tile route 3, rebuilt
for this pass from an empty build folder; slice route 2, ``build/signoff/tile`` and
``build/signoff/slice``), each tile copy with the tile's SPEF, in OpenSTA with
the sign-off SDC of each mode (``make flat-timing``, ``scripts/flat_timing.sh``,
two sessions at a time, 252 to 393 s each, 471,128 instances). The shift
mode's constraints were those of commit f72bc30, before the crossing bounds
were added to them.

Results
-------

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup into tiles
     - Hold into tiles
     - Setup out of tiles
     - Hold out of tiles
     - Setup, all paths
     - Hold, all paths
   * - func, SS
     - -566.9
     - +132.4
     - +249.7
     - +78.4
     - -566.9
     - +14.6
   * - func, FF
     - -184.2
     - +48.1
     - +347.0
     - +34.6
     - -184.2
     - -22.3
   * - shift, SS
     - +1,073.6
     - +67.4
     - +1,206.2
     - +89.7
     - +1,073.6
     - -151.2
   * - shift, FF
     - +1,374.0
     - -0.5
     - +1,541.6
     - +36.2
     - +1,374.0
     - -144.7

Worst paths
-----------

- func, SS, setup into the tiles, -566.9 ps: ``in_data_q[262]`` through the
  wire repeaters ``wire67535`` and ``wire67534`` (410.5 ps for the second span)
  into tile 0, where the hold delay cell ``hold2282`` (HB4) behind the window
  pin takes 505.1 ps with the slow edge that reaches it, to
  ``u_center.sample_q[6]``. The slice alone reads -377.3 ps at that pin; the
  rest is the HB4's delay at an input slew beyond its view's table.
- func, FF, setup into the tiles, -184.2 ps: ``u_config.active_coef[51]`` to
  tile 1's ``act_coef_q[51]``.
- func, FF, hold, -22.3 ps: ``in_valid`` to ``in_valid_q`` inside the slice,
  as in the slice's own sign-off run (-30.9 ps there).
- shift, SS and FF, hold, -151.2 and -144.7 ps: ``swap_req`` to the swap
  request synchronizer and the shadow bank to the staging bank inside the
  slice, the crossings that the shift constraints did not yet bound.
- shift, FF, hold into the tiles, -0.5 ps: ``scan_in[0]`` to tile 0's
  ``act_index_q[1]``, the first flop of its chain.

Against flat timing 1 (slice at global route on the placed tile's views),
hold into the tiles now passes in the functional mode (+132.4 ps at SS,
+48.1 ps at FF, against +44.0 and +6.7), since the slice's tree is balanced
against the routed tile's insertion. Setup into the tiles is worse (-566.9
against -451.9 ps): the repeaters on the strip's long wires are spaced for
the placement estimate, and the tile's window delay cells turn their slow
edges into delay.

Not read in this run: the 3,096 drivers without parasitics that the
annotation report lists (the tiles' clock load cells among them).
