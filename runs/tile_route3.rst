Tile route 3: scan output buffers and hold at the window
========================================================

Three passes from the scan stitch of tile route 2, six threads, to clear the
two faults that its sign-off run found and the one hold path that its ECO
could not mend. The third pass is the hand-off database.

.. image:: tile_route3.png
   :width: 200

Scan output buffers
-------------------

Tile route 2 placed the port buffers ahead of global placement, where the scan
outputs are still tied low, so ``buffer_ports`` gave them none. The sign-off
command then failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The stitch stage now puts a BUFx2 between the last flop of each chain and its
scan output. The port keeps its net, and the flop and its other loads move to
a new one.

Hold repair with the small delay cells first
--------------------------------------------

Every hold cell of tile route 2 was an HB4 (1,030 of them), which costs 114 to
116 ps at SS on a window input. The first pass let the repair take HB1 and HB2
alone before HB3 and HB4. It used 1,462 HB2 cells, against 1,030 HB4, and the
window inputs came out worse::

    global_route: after repair, global route parasitics
    slow   setup WNS    -52.0 TNS    -281.1  hold WNS     11.9 TNS       0.0
    fast   setup WNS     76.7 TNS       0.0  hold WNS     -5.9 TNS      -5.9

The pass was stopped at the start of the detailed route, and the repair went
back to taking all four delay cells at once.

The window valid path
---------------------

The second pass (scan output buffers only) reached global route at -0.3 ps of
setup and -7.2 ps of hold at FF, on ``win_valid`` into ``valid_q[2]``. That
flop is clocked 21 ps after the mean of the tree at FF, and ``win_valid`` also
drives the enables of the capture clock gates, which are among the worst setup
paths. Hold repair left the endpoint (RSZ-0064), and the ECO had no slower
flavour for the two RVT cells on the path. The global route stage now puts HB1 delay
cells ahead of the first load pin on each path still under 10 ps of hold, where
that pin has 60 ps of setup slack for each cell. The second pass was stopped in
its first router iteration, and the third took six cells::

    global_route: delay cell hold_mend_0 ahead of _25435_/B
    global_route: delay cell hold_mend_1 ahead of _25435_/B
    global_route: delay cell hold_mend_2 ahead of u_center.sample_q[7]$_DFF_P_/D
    global_route: delay cell hold_mend_3 ahead of g_tap[2].u_tap.lower_q[13]$_DFF_P_/D
    global_route: delay cell hold_mend_4 ahead of u_center.sample_q[11]$_DFF_P_/D
    global_route: delay cell hold_mend_5 ahead of g_tap[2].u_tap.lower_q[15]$_DFF_P_/D
    global_route: after repair, global route parasitics
    slow   setup WNS     -0.3 TNS      -0.3  hold WNS     22.9 TNS       0.0
    fast   setup WNS     79.8 TNS       0.0  hold WNS     10.0 TNS       0.0

Results
-------

The third pass routed clean in five iterations (6,351, 715, 404, 7 and 0
violations, 38 min 6 s), and its ECO took one threshold swap::

    eco: g_cluster[3].u_cluster.cluster_sum_i_q[6]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, g_cluster[0].u_cluster.real_sum_q[15]$_DFF_P_/SI 5.5 -> 14.4 ps

Timing is from the sign-off constraints of each mode with the extracted
parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Detailed route violations
     - 0
     - 0
   * - Wire length, vias
     - 146,309 um, 289,185
     - 146,728 um, 288,828
   * - func setup SS / FF
     - +8.5 / +83.7
     - +15.6 / +88.4
   * - func hold SS / FF
     - +22.3 / +4.2
     - +20.9 / +7.2
   * - shift setup SS / FF
     - +2,070.5 / +2,158.0
     - +2,067.3 / +2,149.1
   * - shift hold SS / FF
     - +35.4 / +5.8
     - +35.0 / +11.6
   * - Slew violations (320 ps)
     - 0
     - 0
   * - Hold cells
     - 1,030 HB4, 25 BUFx2
     - 1,042 HB4, 22 BUFx2, 6 HB1
   * - Cells, SLVT
     - 27,978, 25.8%
     - 27,992, 25.8%
   * - Cell area, utilization
     - 3,978 um2, 63%
     - 3,979 um2, 63%

The worst setup path is still a window input into a capture flop through an
HB4 and the input buffer, and the worst hold path at FF is ``win_data[238]``
(+7.2 ps). The rows from 4 to 12 um are 88 to 90% used after hold repair, and
they routed clean.

Worst path of each pipeline stage at SS, written by ``scripts/stage_paths.tcl``
(delay from the launching clock pin, or from the tile pin for stage 2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Delay (ps)
     - Slack (ps)
     - Startpoint
   * - 2
     - 529
     - 190.5
     - 15.7
     - ``win_data[459]``
   * - 3
     - 305
     - 652.7
     - 159.3
     - ``g_tap[16].u_tap.lower_q[8]``
   * - 4
     - 289
     - 762.5
     - 33.3
     - ``act_index_q[25]``
   * - 5
     - 169
     - 549.0
     - 254.5
     - ``g_cluster[0].u_cluster.partial_sum_i_q[3]``
   * - 6
     - 133
     - 706.9
     - 97.5
     - ``act_sum_shift_q[1]``
   * - 7
     - 433
     - 717.9
     - 105.2
     - ``act_coef_q[3]``
   * - 8
     - 241
     - 543.5
     - 253.1
     - ``g_cluster[1].u_cluster.real_sum_q[3]``
   * - 9
     - 87
     - 511.1
     - 317.0
     - ``g_cluster[1].u_cluster.product_q_q[1]``
   * - 10
     - 47
     - 570.8
     - 246.0
     - ``u_accumulate.partial_sum_i_q[2]``
   * - 11
     - 21
     - 722.5
     - 98.0
     - ``act_out_shift_q[0]``

Sign-off
--------

The full run of the sign-off command on the hand-off database, both modes,
every corner, drc and lvs included::

    SIGNOFF FAIL cdeq_tile (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - record
     - error: ``runs/signoff.csv`` has no row for ``cdeq_tile``
   * - slack
     - pass, setup +15.7 ps (func SS, ``win_data[459]``), hold +7.3 ps (FF, ``win_data[238]``)
   * - clocks
     - pass, port registers within 24.2 ps of the mean at SS (limit 44.5), clock slew 45.8 ps at TT
   * - electrical
     - pass, worst slew 275.7 ps at SS against 320, every port buffered
   * - drc
     - pass, 0 markers on 36 of the 72 windows (10,730 in rules that stock blocks break)
   * - lvs, routing, grid, placement
     - pass, 0 opens and 0 shorts in 28,526 signal nets
   * - ir
     - pass, 0.43% on VSS and 0.37% on VDD (limit 0.5%)
   * - power
     - pass, 18.46 mW at TT on the workload
   * - bench, gatesim, equiv, rtl, mutants, coverage, crossings
     - pass

The record check needs a row of this run's figures in ``runs/signoff.csv``,
which a run with ``--record`` writes.

Not checked: the IR drop was fed over all 11 M5 stripe pins of each rail, not
at the slice's M8 straps alone; the drc deck ran on half of the windows; equiv
and rtl compared with ``scan_en`` at 0 only, and leave the scan outputs out;
flat timing of the slice with this tile was not run.
