Slice first route
=================

The first pass of the slice through the clock tree, repair at SS and FF,
global and detailed routing, with the pass-through in its own band in the
north strip. The tiles are the placed tile's abstract and timing views (tile
placement 2), taken as a snapshot, so every figure at the tile boundary rests
on views without a clock tree. Six threads. Fill, extraction, the GDS and the
sign-off run follow the detailed route and are not recorded here.

.. image:: slice_route.png
   :width: 700

The tiles are light grey. The pass-through stages are in purple in the west
and east columns, with their repeaters in the band above the tiles, the
configuration in orange in the middle of the strip and the input port
registers in blue along it.

Floorplan
---------

The band is sized in the floorplan script from the 640 pass-through bits, one
on every M4 track and every second M6 track, which gives 23.76 um on the
placement grid. The die is 1,124.3 by 191.2 um. The south strip stays at
42.12 um, sized from the window distribution alone. The configuration now
runs along its top rows as well, and with its 172 nets the strip's signals
take 63% of the usable M4 and M6 tracks there, against the 50% that the
strip is sized for.

.. list-table::
   :header-rows: 1

   * - Region
     - Height (um)
     - Contents
   * - South strip
     - 42.12
     - input port registers, banks, configuration repeaters, clock trunk
   * - Tile row
     - 116.91
     - 16 tiles, channels of 9.828 um
   * - Output buffers
     - 6.2
     - output port buffers above each tile
   * - Pass-through band
     - 23.76
     - 640 bits on M4 and M6, pins on the same tracks at both edges

Global route
------------

The proposal's run p0 read -588 ps at global route. Its guides put 59% of the
pass-through length on M2, and every span on M2 took about 257 ps with a
far-end slew of 466 ps, against about 150 ps on M4::

    1   41.6   39.7  257.1  463.6 v pass_repeater61529/Y (BUFx16f_ASAP7_75t_L)
               465.9  154.2 1396.3 v u_pass_through.pt_stage2_q[423]$_DFF_P_/D

The router's layer assignment filled M4 and M6 in the band, which keep only
three quarters of their tracks under the platform's adjustment, and put the
rest on M2. With M4 and M6 given all their tracks, and M2 held back by 90% in
the band, 289 spans still ran entirely on M2, most of them in the die margin
above the core. Blocking M2 in the margins left 224 such spans inside the
band, and the resistance-aware mode changed little, because the pass-through
was not critical at placement. The router has no layer range for a signal
net. A clock net that reaches no clock pin gets the clock layers, so the
global route stage types the pass-through nets as clock while it routes them
(M4 to M7) and types them back before the database is written.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from p0
     - Overflow
     - Pass-through (ps)
     - Window (ps)
     - Configuration (ps)
   * - p0
     - none
     - 93
     - -588
     - -164
     - -40
   * - v2
     - M4 and M6 adjustment 0, M2 90% held in the band
     - 2
     - -610
     - -58
     - +87
   * - v10
     - v2 with M2 blocked in the die margins
     - 5
     - -262
     - -62
     - +93
   * - v3
     - resistance-aware, 30% critical nets
     - 85
     - -567
     - -163
     - -47
   * - v5
     - pass-through on the clock layers
     - 15,981
     - -47
     - -158
     - -42
   * - v11
     - v5 with M4 and M6 adjustment 0.1
     - 1,042
     - -48
     - -87
     - +15
   * - v8
     - v5 with M4 and M6 adjustment 0
     - 34
     - -48
     - -58
     - +87

These runs read the proposal's placed database with ideal clocks, one thread
each. In v8 the pass-through lies 68% on M4, 28% on M6 and 0.5% on M2. The
flow takes v8's settings. It also spaces the pass-through repeaters evenly,
six for each bit at most 160 um apart, in place of five under every third
channel, since the band leaves them free to stand anywhere along the row.

In the flow the global route of the placed and clock-treed slice ended with
no overflow, after the hold buffers that legalizing had moved far from their
paths were taken off (106 of them, in the west column's corner, where an
earlier route kept 95 overflow after 30 iterations)::

    Total         21452294       3580857           16.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2102798 um

.. image:: slice_route_congestion.png
   :width: 700

The picture shows the guides' demand against the tracks of each 0.57 um
cell, horizontal layers (M2, M4, M6) above and vertical ones (M3, M5, M7)
below, white empty, yellow half full, red full and purple over. It counts
tracks by pitch alone, so the tiles' own obstructions and the power straps
are left out. The band is about half full, and the strip's top rows and the
bank are the busiest.

Worst setup slack at global route, SS, with the clock tree built and no
repair at this stage:

.. list-table::
   :header-rows: 1

   * - Path class
     - p0 (ideal clocks)
     - This run
   * - Pass-through, stage 1 to stage 2
     - -588
     - -61.5
   * - Window, to the tiles' pins
     - -164
     - -177.2
   * - Configuration, to the tiles' pins
     - -40
     - -104.1
   * - Pass-through input
     - +337
     - -42.3
   * - Pass-through output
     - +241
     - +226.3
   * - Equalized output
     - +445
     - +101.2
   * - Sample input
     - +362
     - +60.1

The pass-through now loses about 60 ps to the derates on its clock, whose
two ends share only the trunk's root, and not to its wires. Repair at this
stage was left out: repair_design alone ran over ten minutes on the 24,000
nets without finishing its first pass, and every incremental route repeated
the overflow iterations.

Clock tree
----------

The tree builder alone spread the slice's registers over 150 to 340 ps along
the 1.1 mm row, whatever its buffers, distances and clustering, and with the
stock buffers its insertion reached 1.44 ns. The flow now builds a trunk of its own: a binary
tree of BUFx16f along the strip with equal branches, down to 16 taps, and a
branch from each end tap to the centroid of its column's pass-through flops.
The builder grows a local tree under each tap, and a chain of BUFx4 ahead of
each early local tree brings it to the latest tree's mean arrival. Every
tree but the first pass-through stage's is then set 20 ps later, so that
stage meets its port's hold with the port's delay cell alone, and the second
stage 30 ps later still, which the row crossing uses.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS, late (ps)
     - Spread of the slice's registers (ps)
     - Tile clock pins (ps)
   * - Tree builder alone, stock buffers
     - 1,252 to 1,436
     - 184
     - 964 to 1,299
   * - Tree builder alone, BUFx16f, 100 um between buffers
     - 486 to 678
     - 192
     - 284 to 419
   * - Trunk and local trees, balanced
     - 642 to 710
     - 68
     - 625 to 689

The 16 taps alone reach their registers within 9 ps of one another, and the
local trees set the rest: 32 flops under a tile took 440 ps, the bank's 360
took 495 to 550 ps and each column's 640 flops about 620 ps. Balancing took
222 BUFx4. The tiles' views give no insertion delay below the pin (their
shortest clock path is 0), so the tiles' pins are balanced to the slice's
registers. The flow reads the delay from the view, so the routed tile's views
will move the pins earlier by the tile's own tree.

The 5% derates on about 670 ps of insertion give each port register roughly
100 ps of hold to find at SS and 40 ps at FF, because a port's budget counts
from the mean arrival of one reference register and the timer removes no
common path between the two. The 1,408 sample and pass-through port buffers
are therefore HB4 delay cells. Hold repair still added 2,174 cells (SI paths
between local trees, the tiles' scan and window pins), and in the crowded
west column it put two HB3 beside HB4 on pass-through inputs that legalizing
then moved far away, so the global route stage takes off hold buffers on
paths that miss setup while their hold slack stays above 60 ps.

Detailed route
--------------

The router's first iteration ended with 21,082 violations, three fifths of
them on M4, where the band and the strip's top rows use nearly every track
that the global route was given::

    [INFO DRT-0199]   Number of violations = 21082.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    909     70    478     18   3849     39    116      4    349      7      8
    eolKeepOut           0   1326      0    749      0   3413      0    222      0    111      0     28
    Metal Spacing        6    304      0    742      0   1943      0     73      0    682      0      3

With no M4 and M6 adjustment the global route promises the detailed router
every track of those layers, and the pass-through pins sit on every M4 track
of the band. The next pass should give the band every second M4 track and
more M6, or keep a tenth of M4 back and widen the band to suit.

Placement, duplication and scan
-------------------------------

Placed timing at SS with ideal clocks was +12.2 ps (TNS 0) with 19,457 cells
of the slice's own and 5.1% SLVT. The configuration now gets one BUFx12f for
each pair of tiles (1,368 in all, against 2,736 with one a tile) and the
scan enable a tree of BUFx16f with 32 loads each (133 cells, against 273
with 16). No register missed slack after global placement, so the
duplication table (build/slice/reports/duplication.tsv) holds only its
header. With the setup uncertainty raised to 315 ps in a scratch copy of the
constraints, the stage split three registers on the new floorplan:

.. list-table::
   :header-rows: 1

   * - Register
     - Original fanout
     - Copies
     - Worst slack before (ps)
     - Worst slack after (ps)
   * - ``in_data_q[408]``
     - 16
     - 1
     - -0.9
     - +81.9
   * - ``u_config.active_coef[91]``
     - 17
     - 1
     - -1.7
     - +54.3
   * - ``u_config.active_out_shift[3]``
     - 16
     - 1
     - -27.9
     - +37.6

The placement stage now traces all 37 chains from each ``scan_out`` back to
its ``scan_in`` and stops on a chain that is open, starts elsewhere or mixes
clocks (build/slice/reports/scan_chains.txt). Chains 0 to 31 each pass one
tile on core_clk, chains 32 to 35 hold 600, 602, 602 and 600 core_clk flops
and chain 36 holds the 216 cfg_clk flops. No chain ends on a synchronizer's
first stage.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 8 min
     - +12.2 ps, 19,457 cells
   * - Clock tree and repair
     - 8 min 37 s
     - 2,174 hold cells, 22,433 cells; SS setup -130.8 ps, hold +17.3 ps; FF hold -11.9 ps
   * - Global route
     - 5 min 16 s
     - overflow 0, 2,102,798 um; SS setup -363.9 ps (scan ports), FF hold -250.8 ps (tile 0 window pins)
   * - Detailed route, iteration 0
     - 47 min 30 s
     - 21,082 violations, 2,051,917 um, 471,628 vias; iteration 1 still running when this record was written

Open
----

The tiles' views are still those of the placed tile, without a clock tree.
Their shortest clock path is 0 and their pins' setup and hold constraints
come from an ideal clock, so the window and configuration slack at the
tiles' pins (-177 and -104 ps at SS) and the hold at tile 0's window pins
(-251 ps at FF) read the views more than the slice. Both are read again with
the routed tile's views, which also move the tiles' pins earlier by the
tile's own tree.

The pass-through misses by about 60 ps at SS. Its wires are now on M4 and
M6, and the rest is the derate on the two ends' clocks, which share only the
trunk's root. A later pass can hang the two columns' taps from one common
branch or set the second stage later still, as far as the clock check allows
port registers to stand from the mean arrival.

The global route stage does no repair. Each of its repairs ran past ten
minutes on the 24,000 nets, so the next pass needs a repair limited to the
failing endpoints. Detailed routing was capped at its second iteration to
leave time for sign-off, so most of its violations will stand.

The configuration's 172 nets along the south strip take it to 63% of its
usable tracks, against the 50% that it is sized for, and go through the same
review as the band.

Not run: the routed tile's views, a converged detailed route, timing with
extracted parasitics, flat timing of the slice with the tiles' netlists, and
the slice's static IR drop.

The early sign-off run on the clock-tree database, with the same tile views
(``signoff run signoff/cdeq_slice.toml --early build/slice/4_1_cts.odb -D
tile_views=build/slice_views``), passed lock, placement, exceptions,
constrained and sdc (SIGNOFF PARTIAL). Also seen and not yet fixed: the hold
trim in the clock tree stage runs before legalization and removes nothing
there, and the floorplan check at slice level fails its settings items,
because the slice's ``config.mk`` holds only synthesis settings.
