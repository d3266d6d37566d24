Trial E: the tile's configuration pins at the south end of its west edge
========================================================================

A trial of the tile and the slice, judged at the slice's global route. The
tile flow ran to GDS and views at its default six threads, and the slice
flow to global route at its default eight, each in a build folder of its
own, beside the fourth release run. The change stands behind
``TILE_CONFIG_PINS=south`` (``flow/tile/pins.tcl``, ``flow/tile/tile.mk``);
unset, the pins stage writes a database byte for byte equal to the release
run's. Not taken into the flow yet: see the end.

The picture is the trial tile (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``): the configuration registers (olive) now
stand along the lower part of the west edge.

.. image:: tile_trialE.png
   :width: 40%

Cause
-----

After the ECO stage's setup swaps the worst slice paths are configuration
paths (``runs/slice_eco_setup.rst``): -42.1 ps at SS into
``g_lane[14].u_tile/act_coef[91]``, whose pin stands at 108.7 um of the
tile's 112.6 um west edge. The configuration comes along the south strip
and rises in the channel west of each tile to its pin, so a pin high on the
edge adds up to about 100 um to the last repeater span (118.6 ps of wire).

Change
------

The tile's 171 configuration pins are packed on M4 at five tracks
(0.24 um) from the south end of the west edge, after ``scan_in[0]``;
``scan_out[0]``, ``scan_en`` and ``scan_in[1]`` stand at the middle and
``scan_out[1]`` at the north end, so each scan chain still starts and ends
on that edge in its own half. The pins span 2.5 to 43.3 um (were 3.1 to
113.8 um).

Figures
-------

Tile, the flow's final report on its extracted layout:

=========================  ======================  ===================
Figure                     tile route 4            trial E
=========================  ======================  ===================
setup at SS                +9.6 ps                 +2.3 ps (``act_index_q[51]``
                                                   to a cluster sum)
hold at FF                 +6.3 ps                 +6.5 ps
HB delay cells             1,036                   925
window pins' setup         worst 18.8 ps, median   worst 17.4 ps, median
constraint at SS           -24.1 ps                -29.8 ps
=========================  ======================  ===================

Slice at global route, before repair (global route parasitics, slow corner):

=========================  ======================  ===================
Figure                     slice route 6           trial E
=========================  ======================  ===================
setup, worst               -127.6 ps (window)      -153.7 ps (window)
setup, TNS                 -11,750 ps              -10,784 ps
configuration, worst       -60.9 ps                -42.8 ps
window, worst              -127.6 ps               -153.7 ps
in_data, worst             -41.6 ps                +16.3 ps
pass-through, worst        +270.1 ps               +270.8 ps
overflow                   0                       0
wire length                2,213,239 um            2,180,438 um
M6 demand                  52.68%                  53.43%
own cells after repair     20,702                  20,744
=========================  ======================  ===================

The configuration gains 18 ps and the total negative slack 8%. The worst
window path moves to ``g_lane[14].u_tile/win_data[25]``, whose setup
constraint in the new tile view is +5.4 ps where it was -37.8 ps (its hold
constraint fell from 66.1 to 28.4 ps): the tile's placement and clock tree
changed around that pin, while the window pins' constraints as a whole
moved the other way (median -24.1 to -29.8 ps). The tile's own setup
margin falls from +9.6 to +2.3 ps, as the configuration registers now feed
the clusters from the edge's lower half.

Not taken yet: a routed run of the trial is the next judge (its detailed
route needs about 31 GB and could not run beside the release run), and the
tile's window constraints, which move by tens of picoseconds from pin to
pin with each new tile placement, would need the tile's window capture
clocking fixed first (the open item on the tile's window delay cells).
