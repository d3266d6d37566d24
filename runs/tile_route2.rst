Tile route 2: clean detailed route
==================================

The second pass of the tile, from synthesis through placement, clock tree,
repair, global and detailed routing, an ECO stage, extraction, GDS and the
hand-off views, six threads. It followed tile route 1, whose detailed route
left 1,543 violations after two iterations and was still at 1,268 after the
third.

.. image:: tile_route2.png
   :width: 200

Cause
-----

The router's report of route 1 put the markers at the south edge, where the
528 window pins enter. Of 1,543 markers, 752 lay in the southern 16 um of the
112.6 um core, and the band from 4 to 12 um held 512 of them, nine times the
density of the rest. By layer, M2 held 536, M3 522 and M4 339. Typical lines::

    violation type: Lef58EolKeepOut
        srcs: inst:g_tap\[13\].u_tap.lower_q\[14\]$_DFF_P_ net:net1974
        bbox = (7.3850, 7.7040) - (7.4140, 7.7220) on Layer M2

The cell rows there were full. At placement the rows from 2 to 8 um were 84%
used against 59% for the tile, because the port buffers were added after global
placement and dropped into the rows along the pins. Hold repair then put its
delay cells on the window inputs, and the band from 4 to 12 um rose to 92 to
97%, with 475 of the 972 hold cells and 405 of the 703 input buffers in it:

.. list-table::
   :header-rows: 1

   * - Rows (um)
     - Placed
     - After hold repair
     - Flops
     - Hold cells
     - Input buffers
   * - 2 to 4
     - 96%
     - 97%
     - 140
     - 97
     - 43
   * - 4 to 8
     - 84%
     - 97%
     - 269
     - 268
     - 79
   * - 8 to 12
     - 69%
     - 92%
     - 296
     - 207
     - 326
   * - 12 to 16
     - 67%
     - 74%
     - 128
     - 32
     - 104

The global router had left M2 and M3 half full (50.2% and 46.3%) with M4 and
M5 at 21.0% and 11.0%, so the detailed router met most of its work on the two
lower layers, where the ASAP7 end-of-line rules bind hardest.

Two more faults showed in the logs. Timing-driven global placement read a worst
slack of -10 ns, which came from the scan enable, unbuffered until the scan
stitch and reaching 2,425 flops, so the net weights went to the wrong paths. The 17 slew violations of route 1
(about 325 ps against 320) were all on one net of 122 loads, driven by a
BUFx10 that the placer's repair had added.

Fix
---

Every change went into the flow scripts, and the run restarted from synthesis
because the placement density lives in the flow settings:

- The port buffers are placed with the other cells (``buffer_ports`` moved
  ahead of ``global_placement``), and the placement is timed with ``scan_en``
  held at 0. The placer's worst slack then read -0.6 ns.
- The placement density went from 0.68 to 0.62 (the placer raised it to 0.64
  for the buffered netlist).
- Flops, clock gates and hold delay cells keep one free site on each side at
  every legalization (``tile_pad_cells``).
- Hold repair leaves at least 20 ps of setup slack on every path it delays.
- Global routing takes 0.5 of M2, 0.4 of M3, 0.2 of M4 and 0.15 of M5 in place
  of a flat 0.25.
- Slew and capacitance repair keep a 10% margin, at placement and after hold
  repair.
- A new ECO stage times the routed tile with its extracted parasitics and
  repairs what misses by threshold swaps, which keep every pin shape, so no
  wire is routed again.

The global router then moved wire from M2 and M3 to M4 and M5::

    Layer         Resource        Demand        Usage (%)
    M2              113668         67380           59.28%
    M3              180565         97336           53.91%
    M4              180921         55236           30.53%
    M5              194336         28769           14.80%
    [INFO GRT-0018] Total wirelength: 190096 um

and the detailed router converged in five iterations::

    [INFO DRT-0199]   Number of violations = 6149.
    [INFO DRT-0199]   Number of violations = 801.
    [INFO DRT-0199]   Number of violations = 386.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:41:03, elapsed time = 00:32:47

A first ECO inserted three hold buffers and routed again. Its router stopped
in its third iteration, 25 minutes in, on a pin it could no longer reach::

    [ERROR DRT-1231] Pin u_accumulate.partial_sum_q_q\[0\]$_DFF_P_/SI does not have access point

The ECO stage now swaps threshold flavours instead, and took two swaps::

    eco: input201 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, g_tap[9].u_tap.lower_q[13]$_DFF_P_/D 4.3 -> 6.9 ps
    eco: g_cluster[3].u_cluster.cluster_sum_i_q[6]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, g_cluster[0].u_cluster.real_sum_q[15]$_DFF_P_/SI 5.2 -> 14.1 ps

Results
-------

Timing is from the sign-off constraints of each mode with the extracted
parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Placement WNS / TNS (SS)
     - -14.4 / -58.1
     - +3.4 / 0
   * - Rows at 4 to 8 um after hold repair
     - 97%
     - 90%
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 1,543 (two iterations)
     - 0 (five iterations, 32 min 47 s)
   * - Wire length, vias
     - 150,453 um, 310,802
     - 146,309 um, 289,185
   * - func setup SS / FF
     - -2.9 / +81.7
     - +8.5 / +83.7
   * - func hold SS / FF
     - +24.9 / +6.3
     - +22.3 / +4.2
   * - shift setup SS / FF
     - +2,047.7 / +2,128.1
     - +2,070.5 / +2,158.0
   * - shift hold SS / FF
     - +36.8 / +13.2
     - +35.4 / +5.8
   * - Slew violations (320 ps)
     - 17
     - 0
   * - Cells, SLVT
     - 27,915, 25.8%
     - 27,978, 25.8%
   * - Cell area, utilization
     - 3,972 um2, 63%
     - 3,978 um2, 63%

The worst hold path at FF is ``win_valid`` into ``valid_q[2]`` (+4.2 ps), whose
flop is clocked 34 ps after the mean of the tree and whose two cells are
already RVT, so the ECO had no swap for it. It stays under the 6 ps that flat
timing of the slice needs.

Sign-off
--------

The first full run of the sign-off command on this database stopped at equiv,
because Yosys refused the netlist::

    ERROR: Cannot add cell `\fanout_scan_en_0_0' because a signal with the same
    name was already created

The scan enable tree names each buffer and its output net alike. The ECO stage
now renames the 273 nets that share a cell's name. The second full run gave::

    SIGNOFF FAIL cdeq_tile (not signed off): 26 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - fail: ``port_buffers`` on ``scan_out[0]`` and ``scan_out[1]``
   * - record
     - error: ``runs/signoff.csv`` has no row for ``cdeq_tile``
   * - slack
     - pass, setup +11.5 ps (func, SS), hold +5.4 ps
   * - clocks
     - pass, port registers within 20.7 ps of the mean at SS (limit 44.5)
   * - drc
     - pass, 0 markers on 36 of the 72 windows (10,729 in rules that stock blocks break)
   * - lvs, routing, grid, placement
     - pass, 0 opens and 0 shorts
   * - ir
     - pass, 0.43% on VSS and 0.36% on VDD (limit 0.5%)
   * - power
     - pass, 18.45 mW at TT on the workload
   * - bench, gatesim, equiv, rtl, mutants, coverage
     - pass

Moving ``buffer_ports`` ahead of the scan stitch left the scan outputs without
a buffer, because they are tied low until the stitch. Tile route 3 buffers
them in the stitch stage. The record row is written by a run with ``--record``.

Not checked: the IR drop was fed over all 11 M5 stripe pins of each rail, not
at the slice's M8 straps alone, and the drc deck ran on half of the windows.
