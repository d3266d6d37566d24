Slice route 7, trial D: copies of the active bank at the quarter points
======================================================================

Two trials of the duplication, placement, clock tree and global route stages,
from slice route 6's global placement database (the database that
``make slice-place`` builds from the committed scripts, on the tile views of
the release runs), four threads. It copies every register of the active
configuration bank twice, once for each half of the row, as design review
row 16 plans. Judged at global route, it was not taken into the flow: the
stage makes the copies only where ``SLICE_ACTIVE_COPIES`` is 1
(``flow/slice/duplicate.tcl``), and ``flow/slice/repeaters.tcl`` builds the
configuration chains outwards from each copy.

The picture is trial D at global route (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``): tiles grey, the pass-through stages purple,
the configuration orange and the input port registers blue. The two orange
wedges under the channels between tiles 3 and 4 and between tiles 11 and 12
are the copies.

.. image:: slice_route7_trialD.png
   :width: 100%

Cause
-----

After slice route 6's ECO stage with setup swaps (``runs/slice_eco_setup.rst``)
the worst paths that remain are configuration paths. In the final report at
SS::

    u_config.active_coef[91]/QN (SDFHx1, SLVT)                 91.0
    _4915_/Y (INVx11)                                          23.6
    config_repeater78961 (BUFx12f), x 629.6 um   wire 31.4    39.2
    config_repeater78960 (BUFx12f), x 769.0 um   wire 112.8   65.5   slew 343 at A
    config_repeater78959 (BUFx12f), x 901.6 um   wire 59.3    49.5
    config_repeater78958 (BUFx12f), x 1043.0 um  wire 66.1    44.7
    g_lane[14].u_tile/act_coef[91]               wire 118.6          slew 358
    slack                                                    -42.1

The active bank sits in the middle of the strip, so each configuration bit
reaches the outer tiles through four repeater spans of about 140 um, and the
tile's configuration pins are spread over its whole west edge
(``act_coef[91]`` at 108.7 um of 112.6 um), so the last span also rises
almost the tile's height in the channel.

Change
------

The duplication stage copies each active bank register (171 of them) twice:
one copy takes the tile pins of lanes 0 to 7, the other those of lanes 8 to
15, each placed at the centroid of its pins in the south strip. The copies
share the original's D, clock and scan enable nets; the original keeps its
hold loop in the bank. The placement stage's repeater chains then run
outwards from each copy, so that no tile is more than two spans away.

Figures at global route
-----------------------

=============================  ==========================  =====================
Figure                         slice route 6, trial B       trial D
=============================  ==========================  =====================
setup at SS, worst             -127.6 ps (window)           -404.4 ps (window)
setup at SS, TNS               -11,750 ps                   -182,187 ps
configuration, worst           -60.9 ps                     +69.6 ps
window, worst                  -127.6 ps                    -404.4 ps
pass-through, worst            +270.1 ps                    +276.9 ps
overflow                       0                            8
wire length                    2,213,239 um                 2,479,302 um
M2 demand                      15.92%                       22.57%
M6 demand                      52.68%                       41.74%
own cells                      20,702                       22,354
duplication (placement est.)   5 input register copies      5 input register
                                                            copies; 342 active
                                                            bank copies, worst
                                                            bank slack 27.8 ps
                                                            before, 307.7 after
=============================  ==========================  =====================

The copies close the configuration class (-60.9 to +69.6 ps), but the
window class falls by 277 ps. Its worst path, ``in_data_q[347]`` to
``g_lane[0].u_tile/win_data[347]``, reads spans of 358.7 and 296.3 ps and a
slew of 497 ps at the pin; other window pins reach 742 ps of slew. The wire
length grows by 12%, demand on M2 by 42%, and the router's layer assignment
moves window wires from M6 to M2 and M4. The copies stand packed at the top
of the strip under the two channels (the picture), where the window wires of
every tile pass along the strip and rise into the tiles.

Trial D2 spread each half's 171 copies and their inverters over a box of
40 x 7.3 um at the strip's top, at a third of its area, instead of one point
(the copies' placement in ``flow/slice/duplicate.tcl`` now does this). At
global route: window -402.2 ps, configuration -1.7 ps, overflow 5, wire
length 2,478,342 um, M2 demand 22.09%, M6 41.67%. Spreading the copies
changed neither the wire length nor the layers: the cost is not the crowding
at the quarter points but the strip's extra wires (each bit's D net now runs
from the bank to both quarter points beside the chains), which push the
window wires off M6.

Not taken. A further attempt would copy only the bits whose routed paths
miss, chosen from a measurement that includes the configuration chains, or
move the tile's configuration pins towards the strip (a tile change).

Default path
------------

With ``SLICE_ACTIVE_COPIES`` unset, the duplication and placement stages
give slice route 6's figures again: a rerun from the same global placement
read the same register slacks (worst 71.3 ps, 5 copies of 5 registers), the
same 19,099 own cells after placement, and a placement timing report equal
to slice route 6's line for line.

To repeat the trial: set ``SLICE_ACTIVE_COPIES=1`` in the environment of
``make slice-global-route`` with a build folder of its own.
