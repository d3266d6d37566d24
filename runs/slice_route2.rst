Slice route 2: routed tile views, band and strip from free tracks
=================================================================

The second pass of the slice, the first on the routed tile's hand-off views
(tile route 3, rebuilt from a clean build folder with the same figures:
setup +15.6 ps at SS, hold +20.9 ps at SS and +7.2 ps at FF, 0 router
violations). Eight threads to global route, fourteen for detailed route.
Flow at commit aacbf29 (the global route stage ran with its repair off, which
that commit makes the default).

.. image:: slice_route2.png
   :width: 700

The tiles are light grey. The pass-through stages are in purple at the west
and east ends of the band, with their repeaters in grey columns in the band,
the configuration in orange in the middle of the strip and the input port
registers in blue along the south edge.

Floorplan
---------

The first detailed route (slice route 1) ended its first iteration with
21,082 violations, three fifths of them on M4, where the band put a bit on
every M4 track and the strip's signals took 63% of its usable tracks. Two
counts set the new floorplan:

- The band: the rails' stacks under each slice M5 stripe block two M4 tracks
  at every rail, so only 483 of the band's 724 M4 tracks run free along the
  core, against 520 of 544 on M6. The band is sized so that the 640 bits take
  two thirds of the free tracks, and the pins sit on free tracks only. The
  power grid stage now runs before the pin stage, which reads its shapes.
- The strip: sized with the 172 configuration nets in, at 50% of its usable
  tracks, in place of the window distribution alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Pass-through band
     - 23.76 um, every M4 and every second M6 track
     - 34.56 um, 640 bits on 1,003 free tracks (64%)
   * - South strip
     - 42.12 um, 63% with the configuration
     - 52.92 um, 49% of 1,526 usable tracks (power grid script)
   * - Die
     - 1,124.3 x 191.2 um
     - 1,124.3 x 212.8 um
   * - Global route adjustment, band
     - M4 and M6 0
     - M4 and M6 0.2
   * - Global route adjustment, elsewhere
     - M4 and M6 0, others 0.25
     - M2 0.4, M3 0.3, others 0.25

The bump sources of the sign-off configuration are unchanged: the bump rows
stay at 25, 75, 125 and 175 um and the M9 straps at the same x.

Clock tree
----------

The routed tile's views give an insertion delay of 169.5 ps (shortest clock
path at SS). The first two tree runs of this pass balanced the local trees
to 830 ps and left their means 218.7 ps apart, with tiles 0 and 15 clocked
220 ps before the rest: the balancing added the view's insertion once to the
mean of any tree that held a tile pin, and the tree that serves tile 0 also
serves the 640 first-stage pass-through flops. Each tile pin now counts with
the insertion on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - Local trees before balancing (ps)
     - 443.4 to 830.0
     - 443.4 to 660.8
   * - Balance buffers, spread of the trees' means
     - 402 BUFx4, 218.7 ps
     - 187 BUFx4, 52.9 ps
   * - Slice registers' clock at SS (ps)
     - 791.1 to 904.6
     - 634.1 to 721.5
   * - Tile clock pins at SS (ps), plus 169.5 inside
     - 457.0 to 696.5
     - 457.0 to 529.3

In the first run on the placed views the first level of the bank's and the
columns' local trees was one net to 32 branch buffers over about 50 um,
which reached them with 130 to 345 ps of slew at FF; legalizing those buffers
then moved some bank registers' clocks by up to 80 ps, and hold that repair
had left at +10 ps read -72.9 ps at FF. Hold is now repaired again after
legalizing. One tree run with 30 um between buffers ended with the same
balancing fault as above, so its effect on these nets was not read, and the
flow keeps 100 um; the slews at the branch buffers stay open. The hold trim
now runs after legalizing and took 465 buffers off paths that miss setup.

Placed timing and the tree, placement parasitics, ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF hold
     - Own cells
   * - Placed, ideal clocks
     - +25.5
     - not read
     - not read
     - 19,475
   * - Tree, before repair
     - -76.7
     - -60.4
     - -85.5
     - 20,264
   * - Tree, after repair
     - -3.4
     - +10.5
     - +2.0
     - 23,229

Global route
------------

The flow's scan port budgets now bind hold only. With a setup bound of 0 ps
at the 889 ps functional period, the repair at global route spent its passes
on ``scan_out`` paths 414 ps short of a bound that only the shift mode sets,
at 4,000 ps. The repair itself (setup, then hold, with an incremental route)
was still at its first iteration on 3,109 failing endpoints after 25
minutes, so the stage now leaves it off by default and this pass went on
without it.

.. image:: slice_route2_congestion.png
   :width: 700

The picture shows the guides' demand against the tracks of each 0.57 um
cell, horizontal layers (M2, M4, M6) above and vertical ones (M3, M5, M7)
below: white under a quarter, pale yellow under half, yellow under three
quarters, red full and purple over (scripts/congestion_picture.py; it counts
tracks by pitch alone, so the supply shapes and the tiles' obstructions are
left out). The band is under half full; the busy cells are at its two ends,
where the 640 bits turn down into the columns, at the bank in the middle of
the strip and in the channels.

::

    M4             3453923       1543665           44.69%             3 /  0 / 91
    M6             3473311        826532           23.80%             3 /  0 / 100
    Total         21660377       3855326           17.80%             7 /  2 / 211
    [INFO GRT-0018] Total wirelength: 2268845 um

The overflow of 211 lies at the band's west end, where the ``pt_in_data``
nets turn down to the first stage.

Worst setup slack by class at global route, SS, no repair at this stage:

.. list-table::
   :header-rows: 1

   * - Path class
     - Route 1 (placed tile views)
     - Route 2 (routed tile views)
   * - Pass-through, stage 1 to stage 2
     - -61.5
     - -127.4
   * - Window, to the tiles' pins
     - -177.2
     - -420.2
   * - Configuration, to the tiles' pins
     - -104.1
     - -323.0
   * - Pass-through input
     - -42.3
     - -233.2
   * - Pass-through output
     - +226.3
     - +195.4
   * - Equalized output
     - +101.2
     - +263.2
   * - Sample input
     - +60.1
     - -25.6

The whole slice read -504.7 ps at SS (TNS -302,039 ps) and -246.0 ps at FF,
and hold +24.3 ps at SS and -3.1 ps at FF. The worst paths run from the
strip to tile 0 through wire repeaters that stand too far apart for the
wires that global route gave them: on the window path to
``g_lane[0].u_tile/win_data[262]`` the slews at the repeaters' inputs are
304, 826 and 545 ps and the three wires take 92, 274 and 181 ps; the core
reset to tile 0 (-504.7 ps) and the configuration to tile 0 (-323.0 ps,
four BUFx12f with 330 to 383 ps of slew at their inputs) look the same. The
placement estimate of these wires, with M4 to M7 resistance, read -3.4 ps for
the whole slice. The next pass needs repeaters spaced for the layers that
the router gives (or those layers held for them), and a repair at global
route that runs in bounded time.

Detailed route
--------------

Fourteen threads. The router converged in six iterations, 48 min 8 s, with
no antenna violation (``check_antennas``)::

    iteration   0      1      2     3    4    5
    violations  8,753  1,398  1,021  23   1    0
    Total wire length = 2196127 um.

The first iteration's 8,753 violations (against 21,082 in route 1) lay on
M2 to M4 (M4: 826 shorts, 582 end-of-line keep-outs, 508 spacing, against
3,849, 3,413 and 1,943 in route 1); where on the die they lay was not read.

A new stage after the route (``flow/slice/final_names.tcl``, database
``5_3_final.odb``) renames the 315 nets that share a name with a cell. The
balancing buffers of the clock tree and their nets get one name from
``insert_buffer``, and the sign-off command's Yosys read of the netlist
stopped on the first of them (``clock_balance71394``). Only names change.

The stage databases of this pass were built with the flow constraints of
commit aacbf29, in which the scan ports had only a hold bound. Commit f72bc30
restores their 0 ps setup bounds, which sign-off's ``sdc`` check needs, and
sets their setup false in the flow alone, which gives the flow the same
timing graph; the stages' input hashes were written again for it rather than
the stages being run again.

Extracted timing
----------------

``make slice-final`` (OpenRCX at each corner, each sign-off mode on its own),
ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, SS
     - -382.6
     - -409,807.5
     - +10.7
     - 0.0
   * - func, FF
     - -143.3
     - -11,008.0
     - -35.1
     - -3,843.1
   * - shift, SS
     - +1,111.0
     - 0.0
     - -151.2
     - -5,796.2
   * - shift, FF
     - +1,453.6
     - 0.0
     - -144.7
     - -16,806.6

Worst functional endpoints at SS: the pass-through's second stage
(``pt_stage2_q[510]``, -382.6), the configuration and window pins of tiles 0
and 1 (-380.3, -377.3) and the core reset into tile 0 (-371.2), all behind the
long wire spans described above. The shift-mode hold misses are the
``cfg_clk`` to ``core_clk`` paths into the swap request synchronizer and the
staging bank (``swap_req`` to ``u_swap_req_sync.stage1_q``, -151.2 ps;
``shadow_index[3]`` to ``staging_index[3]``), which the shift mode times
because both clocks run at 4,000 ps there.

Cells: 23,223 of the slice's own, 4.6% SLVT.

Sign-off
--------

The recorded run is ``signoff run signoff/cdeq_slice.toml --record`` at
commit d52540c, fourteen cores, on ``5_3_final.odb`` and ``final.gds`` with
the tile's views and GDS (1,894 s for the DRC deck, most of the run)::

    SIGNOFF OPEN cdeq_slice (not signed off): 24 passed; open: ir, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` (setup -382.6 ps, hold -30.9 ps,
372.23 mW, 34,962 timed endpoints, 32 exceptions). The run before it, at ten
cores without the shift crossing bounds and without the pending rows, gave
the same checks, with the shift mode's hold at SS failing as below:

- pass: lock, size, equiv, structure, crossings (after the tiles' scan inputs
  got a static entry, below), design, rtl, placement, bench, parasitics,
  corners, gatesim, coverage, grid, power (372.23 mW, each tile counted with
  the 18.46 mW of its own run), macros, constrained, exceptions, sdc, lvs
  (metal and vias traced to the cells' pins; the kit has no LVS deck), mutants,
  routing, drc (498 of the die's 2,486 windows; 134,227 markers in 16 rules
  that stock blocks break too are not judged), goals;
- fail: slack, electrical, clocks, ir, each with its rows in
  ``signoff/pending``, so the recorded run reads them open; record (no row
  yet for the slice in ``runs/signoff.csv`` in that run; the recorded run
  wrote it);
- open: levels, because the tile's own run is open on its IR drop.

.. list-table:: Failing items
   :header-rows: 1

   * - Check, item
     - Figure
     - Worst
   * - slack, setup/func/SS
     - -382.6 ps, 3,511 of 16,451 endpoints
     - ``pt_stage1_q[510]`` to ``pt_stage2_q[510]``
   * - slack, setup/func/TT and FF
     - -235.2 and -143.3 ps
     - ``pt_stage1_q[250]`` to ``pt_stage2_q[250]``
   * - slack, hold/func/TT and FF
     - -7.4 and -30.9 ps
     - ``pt_in_data[42]``; ``in_valid`` to ``in_valid_q``
   * - slack, hold/shift/SS, TT, FF
     - -151.2, -126.4, -144.7 ps before the shift crossing bounds; SS met and
       -7.4 and -30.9 ps at TT and FF after them (recorded run)
     - before: ``swap_req`` to the swap request synchronizer, shadow to
       staging bank; after: ``pt_in_data[42]`` and ``in_valid``, as in the
       functional mode
   * - electrical, slew (both modes, three corners)
     - 4,288 pins over 320 ps at SS in func
     - ``wire67534/A``, 768.5 ps
   * - clocks, port_skew/func (three corners)
     - 57.4 to 71.2 ps against 44.45 ps
     - ``in_valid_q``
   * - ir, drop/VDD and drop/VSS
     - 7.36% and 7.87% against 2.5%
     - middle rows of tiles 13 and 9

The first run stopped in ``equiv``: Yosys would not read the netlist, where a
balancing buffer and its net share a name (``clock_balance71394``); the
final names stage above fixed it. The next run failed ``crossings`` on 32
paths from ``scan_in`` ports to the tiles' ``scan_in`` pins, which the
functional mode sets false and which the tiles' Liberty views show only as
``core_clk`` pins. The configuration lists them as a static crossing in the
functional mode, with its reason.

The shift-mode hold misses are cfg_clk to core_clk paths that the shift
constraints timed as single-cycle paths, since both clocks run at 4,000 ps
there. The shift constraints now bound them as the functional mode does; a
run of the slack, sdc, exceptions and constrained checks alone with them
reads the shift mode's hold at SS met, and at TT and FF the same two input
paths as the functional mode (-7.4 and -30.9 ps); sdc, exceptions and
constrained pass.

IR drop. Voltages from the run's VDD map: the mean over the instances of
each 20 um row band is 0.680 to 0.698 V against 0.7 V, and the minimum falls
to 0.648 V in the middle rows of the tiles (y 100 to 120 um) and to 0.653 V
in the band. The tiles draw about 2.7 W/mm2 (18.46 mW over 58.4 x 116.9 um),
which the slice's M8 straps (0.544 um every 10.8 um) and M9 straps (1.6 um
every 50 um) carry 25 um to the bumps' straps. Neither layer carries signals,
so both straps can be widened without touching the routing; that is not
done yet.

A scratch study on a copy of the routed database, outside the flow: the
M8 straps widened from 0.544 to 3.6 um (each VDD strap downward and each VSS
strap upward, so that the 0.64 um gap of each pair stays and the stacks
still land inside) and the M9 straps from 1.6 to 8 um, with the same vias,
read by the sign-off command's ``ir`` check alone with the same sources:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Lowest VDD in the tiles' middle rows
   * - As routed (M8 0.544 um, M9 1.6 um)
     - 7.36%
     - 7.87%
     - 0.648 V
   * - Scratch (M8 3.6 um, M9 8 um)
     - 4.25%
     - 5.04%
     - 0.670 V

With the wider straps the mean voltage of every 20 um row band stays within
5.2 mV of 0.7 V, but the minimum in the tiles' middle rows (y 100 to 120 um)
is still 30 mV down. Wider straps are therefore needed and not enough: the
rest lies in the narrow stacks (one cut by two, limited so that they take at
most 10% of the M6 and M7 tracks over a tile) and the tile's own grid, which
carry the current of the tile's densest rows. Not built into the flow yet.
