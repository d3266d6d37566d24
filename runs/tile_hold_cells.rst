Trial H: the tile's hold delay cells behind its input buffers, sized down
=========================================================================

A trial of the tile, routed and extracted, and timed with the slice of
slice route 6 (with the ECO stage's setup and clock leaf swaps) in the
slice's sign-off and in flat timing. The tile flow ran from its clock tree
stage on the placed database of tile route 4, in a build folder of its own,
at four to six threads beside the fifth release run. The change stands
behind ``TILE_HOLD_CELLS=behind`` (``flow/tile/cts.tcl``,
``flow/tile/corners.tcl``, ``flow/tile/tile.mk``); unset, the clock tree
stage writes a database byte for byte equal to tile route 4's (rerun at six
threads on the release run's placed database, compared with ``cmp``). Not
taken into the flow yet: see the end. No picture: the change moves single
cells and shows nothing at the scale of the tile.

Cause
-----

Flat timing of slice route 6 with its tiles misses setup at SS by 172.5 ps
on ``u_config.active_coef[91]`` into ``g_lane[14].u_tile/act_coef_q[91]``
(runs/slice_eco_hold_clock.rst). Inside the tile the pin drove an HB4
delay cell first and the input buffer after it::

     39.0   24.0  110.8 1269.4 v config_repeater78958/Y (BUFx12f_ASAP7_75t_SL)
      0.5   42.4  332.1 1601.5 v g_lane[14].u_tile/hold1941/Y (HB4xp67_ASAP7_75t_R)
      3.2   21.0   37.4 1638.9 v g_lane[14].u_tile/input91/Y (BUFx2_ASAP7_75t_L)

The slice's last span reaches the pin with about 360 ps of slew, and an HB
cell's delay grows with its input slew far more than a buffer's (HB4 at SS:
85 ps at 40 ps of input slew and 0.72 fF, 157 ps at 160 ps). A survey of
tile route 4's hold cells (``scripts/hold_cell_survey.tcl``, summarized by
``scripts/hold_cell_summary.py``) also shows that hold repair took HB4 for
almost every miss, also where it left far more hold slack than the margin::

    source         master   cells hold FF min setup SS min
    act_coef       HB4xp67     96        22.3         44.9
    act_index      HB4xp67     68        14.8         44.9
    internal       HB4xp67    363        30.3        566.2
    win_data       HB4xp67    494        13.7          9.6
    total 1036: HB1xp67 5, HB4xp67 1031

The Liberty view does not show the first effect: its constraint arcs are
scalar, taken at the SDC's input transition (the pending ``handoff_liberty``
item), so the slice's sign-off reads the same path at -42.1 ps.

Change
------

In the clock tree stage, after hold repair and the trim of unneeded cells:

1. ``tile_hold_behind_input_buffers``: where an input pin drives one HB cell
   and that cell drives one buffer, the two trade places in the netlist. The
   buffer goes to the delay cell's place at the pin and drives the wire
   across the tile; the delay cell goes to the centre of its loads. A BUFx2
   there becomes a BUFx4f: in the first version of the trial (H1) the BUFx2
   gave 88 ps of slew over 16 fF and the HB3 behind it 129 ps in flat
   timing. 696 cells moved.
2. ``tile_size_hold``: each HB cell takes the smallest flavour (HB1 to HB4)
   that keeps its path's hold slack at 10 ps at both corners, on placement
   parasitics. 696 cells made smaller.

A first variant left the delay cell at the pin, behind the buffer, so that
it drove the wire across the tile: at global route setup at SS read
-61.5 ps before repair and -53.3 ps after it, on window inputs, since an HB
cell is a weak driver. It was not routed.

The global route stage's hold repair and its mends then work as before (two
mends, against five in tile route 4). In H1 the stage also tried the sizing
after its own hold repair; the session stopped with EST-0104 (inconsistent
parasitics state), and the stage was left as it is.

Figures
-------

Tile, the flow's reports and a sign-off run with ``--only
slack,parasitics,electrical,clocks`` on each database (all four pass for
both trials):

==========================  ===============  ===============  ===============
Figure                      tile route 4     trial H1         trial H2
==========================  ===============  ===============  ===============
setup at SS, flow, global   -34.4 / -3.6     -22.6 / -5.1     +1.2 / -2.0
route before / after repair
setup at SS, flow, ECO      +9.6 ps          +1.5 ps          +13.4 ps
hold at FF, flow, ECO       +4.9 ps          +7.1 ps          +6.4 ps
setup / hold, sign-off      +12.0 / +6.4 ps  +4.5 / +7.3 ps   +13.9 / +6.4 ps
router violations           0                0                0
logic cells (ECO stage)     27,989           not recorded     27,985
HB cells                    1,036            1,069            1,060
HB4 / HB3 / HB2 / HB1       1,031/0/0/5      367/350/54/298   363/355/54/288
==========================  ===============  ===============  ===============

H2's hold cells by the pin behind them (survey on its extracted layout)::

    source         master   cells hold FF min setup SS min
    act_coef       HB3xp67     19        15.1         83.9
    act_coef       HB4xp67     77        21.1         72.0
    act_index      HB3xp67     10        14.1        100.8
    act_index      HB4xp67     58        12.6         67.8
    internal       HB1xp67    283        11.5        656.5
    internal       HB2xp67     45        15.6        587.9
    internal       HB4xp67     28        53.3        587.2
    win_data       HB3xp67    323        13.7         14.1
    win_data       HB4xp67    192        10.2         13.4

Slice of slice route 6 with the ECO stage's swaps (431cd22), unchanged,
timed with each tile: the slice's sign-off with ``--only slack`` on the
trial tile's Liberty views, and ``scripts/flat_timing.sh`` on the trial
tile's sign-off netlist and parasitics:

==========================  ===============  ===============  ===============
Figure                      tile route 4     trial H1         trial H2
==========================  ===============  ===============  ===============
slice sign-off, setup at    -42.1 ps, 103    -56.9 ps, 24     -38.0 ps, 39
SS, endpoints missing       endpoints        endpoints        endpoints
slice sign-off, setup TNS   -334.2 ps        -437.2 ps        -407.0 ps
slice sign-off, worst pin   act_coef[91],    win_data[77],    win_data[77],
                            g_lane[14]       g_lane[15]       g_lane[15]
flat timing, func setup SS  -172.5 ps        -114.9 ps        -100.7 ps
flat timing, func TNS SS    -96,075 ps       -17,739 ps       -23,271 ps
flat timing, func hold FF   +6.2 ps          +7.2 ps          +6.3 ps
==========================  ===============  ===============  ===============

H2's worst flat path is the configuration path of the cause; the slice's
span and the pin's buffer now take 189.8 ps and the HB4 behind it
107.9 ps, 72 ps less than the HB4 and BUFx2 before::

     39.6   24.1  110.9 1269.9 v config_repeater78958/Y (BUFx12f_ASAP7_75t_SL)
      3.3   26.4  189.8 1459.7 v g_lane[14].u_tile/input91/Y (BUFx4f_ASAP7_75t_L)
      0.6   31.6  107.9 1567.5 v g_lane[14].u_tile/hold1941/Y (HB4xp67_ASAP7_75t_R)

In H2's flat timing, func hold at SS is +18.5 ps and func setup at FF
+101.8 ps; the shift and ``scan_en`` runs at SS pass (setup +1,051.0 and
+802.8 ps, hold +18.5 ps). The two FF runs of those modes were stopped to
leave the cores to the release run, and have not been read for H2.

What it shows, and what is open
-------------------------------

- Flat timing gains 72 ps on the worst path and three quarters of its TNS,
  because the slice's slow edge now meets a buffer. The slice's sign-off
  gains little (-42.1 to -38.0 ps): its Liberty view takes every pin at the
  SDC's sharp input transition, where the delay cell at the pin was the
  cheaper order, and for pins with a long wire inside the tile the delay
  cell now sees that wire's slew (``win_data[77]`` of the view: setup
  -39.7 ps in tile route 4, +15.5 ps in H1, -13.7 ps in H2).
- The sizing runs on placement parasitics with a 10 ps margin, so 77 of the
  96 ``act_coef`` cells stay HB4 although they keep 21 ps or more of hold at
  FF once routed, where an HB3 would keep about 13. Sizing them on the
  routed parasitics needs a re-route of their nets in the ECO stage.
- The slice was not rebuilt on the trial tile: its repeaters and swaps were
  made for tile route 4's views. Taking the change means a new tile route,
  a new slice route on its views, and a full sign-off of both; neither
  level's sign-off has read a trial database in full.

The slice on the trial tile's views, to global route
----------------------------------------------------

A later run, from a fresh clone of 4e0262f in build folders of its own,
beside the sixth release run (runs/release_try6.rst), which built the
default flow at the same time. The tile ran from the RTL with
``TILE_HOLD_CELLS=behind`` at its default six threads and repeated H2
exactly: flow setup at SS +13.4 ps, hold at FF +6.4 ps, HB4 / HB3 / HB2 /
HB1 363 / 355 / 54 / 288. The slice flow then ran on its views to global
route (``make slice-global-route``), at four threads and again at eight;
the two global route databases give the same report, line for line. The
release run's slice, on tile route 4's views, is the reference; it repeats
slice route 6.

==============================  ==================  ==================
Figure (slow corner)            release run,        trial H tile's
                                tile route 4 views  views
==============================  ==================  ==================
placement, worst setup          +14.8 ps            +33.5 ps
clock tree stage, worst setup   -38.4 ps            -19.8 ps
global route overflow           0                   1 (M7)
global route run time           32 min 20 s         6 min 15 s
M2 / M3 / M6 / M7 demand        15.9 / 8.8 /        20.4 / 13.2 /
                                52.7 / 4.2%         40.9 / 2.0%
wire length                     2,213,239 um        2,294,688 um
setup before repair, worst      -127.6 ps           -346.6 ps
setup before repair, TNS        -11,750 ps          -101,937 ps
window, worst                   -127.6 ps           -346.6 ps
configuration, worst            -60.9 ps            -251.8 ps
setup at FF, worst              +141.6 ps           -53.0 ps
==============================  ==================  ==================

The trial tile is better for the slice up to the clock tree, and far worse
once globally routed. The window path to ``g_lane[15].u_tile/win_data[16]``
shows where (global route parasitics, slow corner, delay of each stage)::

                                release      trial
    in_data_q[256]/QN             108.6      110.3
    _7099_/Y (INVx11)              45.8       42.1
    wire80847 / wire80720 (BUFx16f) 60.1      146.7
    wire80846 / wire80719          106.0      282.9
    wire80845 / wire80718          100.0      253.1
    win_data[16] (tile pin)         37.7      163.7   slew 118.6 / 491.5
    tile's setup constraint         13.3       35.2

The same repeaters drive spans two to three times slower, and the tile's
constraint grows with the slew that reaches it. The router's report ends
differently: the release run's route clears its overflow in the extra
iterations and takes 32 minutes; the trial's keeps one overflow on M7
(``config_wire78350`` and ``config_wire78334`` at 25.65, 162.45 um, just
below the band) and stops after six, with a fifth less demand on M6 and
twice as much on M7's neighbours below. The stage routes with
``-resistance_aware`` and ``-critical_nets_percentage 10``; the trial's
layer usage reads as if that assignment had not been applied, which
would follow if the router left it out for a route that kept overflow.
To test that reading, the same stage ran again on the same clock tree
database with 50 congestion iterations in place of 10
(``SLICE_GRT_ITERATIONS=50``, a setting of ``flow/slice/global_route.tcl``
whose default stays 10), at four threads:

==============================  ==================  ==================
Figure (slow corner)            trial H, 10         trial H, 50
                                iterations          iterations
==============================  ==================  ==================
global route overflow           1 (M7)              0
global route run time           6 min 15 s          32 min 41 s
M2 / M3 / M6 / M7 demand        20.4 / 13.2 /       16.3 / 9.1 /
                                40.9 / 2.0%         52.2 / 4.0%
wire length                     2,294,688 um        2,216,913 um
setup before repair, worst      -346.6 ps           -133.2 ps
setup before repair, TNS        -101,937 ps         -5,292 ps
window, worst                   -346.6 ps           -133.2 ps
                                                    (``g_lane[15]``,
                                                    ``win_data[112]``)
configuration, worst            -251.8 ps           -30.6 ps
in_data, worst                  -54.5 ps            -52.6 ps
setup at FF, worst              -53.0 ps            +129.1 ps
==============================  ==================  ==================

With its overflow cleared the route takes as long as the release run's and
puts the same share on M6, and timing returns: against the release run's
global route (tile route 4's views, -127.6 ps, TNS -11,750 ps,
configuration -60.9 ps), the trial tile gives the slice 45% of the TNS and
half the configuration miss, and a worst window path 5.6 ps worse.

What it shows:

- One overflow left at the slice's global route takes the
  resistance-aware layer assignment's gain with it (the strip's spans on
  M2 and M3, 200 ps more on the worst path). The stage's ten congestion
  iterations cleared the release run's route but not this one; a route
  that keeps overflow must not go on to detailed routing, and the stage
  should allow more iterations. Not yet changed in the flow: the default
  stays 10, which the release run's route needs as it is.
- The trial tile is a gain for the slice at global route once both routes
  are clean. Taking it needs the slice's detailed route and ECO stage on
  these views (about 31 GB, which could not run beside the release run),
  then full sign-off of both levels.

The delay cells sized again on the routed tile
----------------------------------------------

The 77 ``act_coef`` cells left HB4 above keep 21 ps or more of hold at FF
once routed. A survey on this run's trial tile (its ECO stage's database
and extracted parasitics, ``tile_size_hold`` run in a session of its own
and nothing written) found, for a margin of 10 ps and of 6 ps at both
corners:

==========================  ===============  ===============  ===============
Figure                      as routed        margin 10 ps     margin 6 ps
==========================  ===============  ===============  ===============
cells made smaller          --               445              642
HB4 / HB3 / HB2 / HB1       363/355/54/288   197/244/203/416  104/220/238/498
setup at SS, worst          +13.4 ps         +17.7 ps         +17.7 ps
hold at FF, worst           +6.4 ps          +6.4 ps          +6.0 ps
==========================  ===============  ===============  ===============

These figures keep the routed wires' parasitics on the resized cells'
nets; a smaller cell changes only its pins.

The ECO stage did this for a while under ``TILE_HOLD_CELLS=behind``
(``tile_eco_size_hold``, since taken out of ``flow/tile/eco.tcl``), at the
10 ps margin: fillers out, the cells resized in place (each smaller flavour
is narrower, and keeps its origin), the wires of the 445 cells' nets
removed, an incremental global route, the detailed route, fillers again.
It did not work. In two runs the router's first iteration left 2,301
violations and its second 471, and in its third it stopped on DRT-1231 (a
pin without an access point) on
``g_cluster[3].u_cluster.product_q_q[11]/SI`` and
``u_accumulate.partial_sum_q_q[0]/SI``. The stage then removed the wires
of such a pin's net and routed again, as the help of the sign-off command
advises for this error, but the first of these nets had already lost its
wires as a resized cell's net, so the stage stopped. A run between those
two was stopped by the memory guard (a script that stops trial runs when
less than 5 GB is free) as the release run's sign-off started.

The delay cells sized at global route
-------------------------------------

The sizing moved from the routed tile to the end of the global route stage
(``flow/tile/global_route.tcl``, under ``TILE_HOLD_CELLS=behind``, which is
now part of that stage's input hash): after repair, the delay cells are
sized with ``tile_size_hold`` at the 10 ps margin on the global route
parasitics, inside an incremental global route, and the detailed route
that follows routes their nets with the rest. No cell moves, since each
only shrinks in place. The tile was rebuilt from the RTL with
``TILE_HOLD_CELLS=behind`` at six threads (``make tile-all``), and its
stages up to repair at global route repeat trial H's exactly (the same
figures, the same 363/355/54/288 delay cells):

==============================  ==================  ==================
Figure                          trial H             trial H, sized at
                                                    global route
==============================  ==================  ==================
cells made smaller              --                  581
HB4 / HB3 / HB2 / HB1           363/355/54/288      117/244/306/393
setup at SS, global route       -2.0 ps             +2.1 ps
detailed route violations       0                   0
setup at SS, routed, extracted  +13.4 ps            +16.2 ps
hold at FF, routed, extracted   --                  +3.3 ps, +5.3 ps
                                                    after 20 swaps
sign-off (``--only`` for        setup +13.9 ps,     SIGNOFF PASS, 27
trial H; full run here)         hold +6.4 ps        passed: setup
                                                    +14.5 ps, hold
                                                    +4.8 ps, 18.63 mW
==============================  ==================  ==================

The tile's LEF is byte for byte trial H's, so the slice's floorplan,
placement and routes on trial H's views stand for this tile too. Its
Liberty views ask less of the slice at every configuration and window pin.
Against trial H's views (the larger of the rise and fall figures of each
pin's scalar setup and hold constraint, ``scripts/lib_constraint_diff.py``
on the two SS and the two FF views):

=======================  ===========================  ===========================
Pins                     setup constraint at SS,      hold constraint at SS,
                         change (min / median / max)  change (min / median / max)
=======================  ===========================  ===========================
``act_*`` (171)          -28.3 / -25.4 / +2.0 ps      -2.0 / +17.1 / +22.0 ps
``win_data`` (528)       -60.9 / -23.9 / +3.0 ps      -3.4 / +20.1 / +81.8 ps
=======================  ===========================  ===========================

At FF the setup constraints fall by a median of 11.6 ps (configuration)
and 10.1 ps (window), and the hold constraints rise by 11.5 and 11.0 ps.
Against tile route 4's views (the release run's), the setup constraints
fall by a median of 28.8 ps (configuration) and 47.1 ps (window). The
slice pays the rise in hold constraints only where its own wires are
short, and its boundary paths into the tiles run through the strip's
repeater chains.

The slice's ECO stage on this tile's views, over trial H's slice route,
and its sign-off are in runs/slice_route8.rst. ``TILE_HOLD_CELLS=behind``
is now the flow's default (``flow/tile/tile.mk``); given empty, the flow
keeps repair's delay cells as tile route 4 had them.
