Slice route 6: wire estimate and input register copies, judged at global route
==============================================================================

Three trials of the slice's placement and global route stages, on the tile
views that the second release run built (identical to tile route 4's), six
threads, each from the regions stage on. They change the wire model that
placement repairs against and let the duplication stage copy input port
registers before the window's loads are buffered. Trial B, taken into the
flow, was then detail-routed and run through the ECO stage (below). The picture is trial B's placement at global route (scripts
``layout_boxes.tcl`` and ``layout_picture.py``): tiles grey, the pass-through
stages purple, the configuration orange and the input port registers blue.

.. image:: slice_route6.png
   :width: 100%

Cause
-----

Slice route 5 missed setup at SS by 231.5 ps in sign-off, on the window
distribution into the far tiles. On its global route parasitics (the
database that the second release run rebuilt, identical figures) the worst
window path, ``in_data_q[258]`` to ``g_lane[15].u_tile/win_data[18]``, reads::

    in_data_q[258]/QN (SDFHx1)        177.4 slew   129.9 delay
    _7097_/Y (INVx11)                 129.8         59.0
    load_slew62423/A (BUFx16f)        325.3        104.5 wire
    wire62422/A (BUFx16f)             325.1        108.1 wire
    g_lane[15].u_tile/win_data[18]    336.8        111.9 wire
    slack                                         -155.3

Each span between repeaters loses 104 to 112 ps and reaches 325 to 337 ps of
slew. The spans were sized by repair at placement, which estimated signal
wires on M4 to M7 (about 16 ohm/um); global route lays the strip's long
spans partly on M2 and M3 (46 and 36 ohm/um). The configuration chains show
the same (spans of 54 to 129 ps, slews up to 389 ps, -97.1 ps to
``g_lane[1].u_tile/act_index[4]``).

Trials
------

- A: duplication with a margin of 250 ps on the input port and active
  configuration registers, wires still estimated on M4 to M7. At placement
  the worst of the 940 registers had 148.5 ps of slack (484 under 250 ps);
  the floorplan's allowance of 64 copies was used up in the first round.
  Placement slack +37.6 ps, 19,983 cells. Not taken further: copies of the
  active bank split the nets that the configuration repeater chains of the
  placement stage expect whole, and that stage then stopped on ODB-1200 in
  trial B's first attempt, so the active bank left the candidates.
- B: signal wires estimated with the platform's correlated average (32.3
  ohm/um, 0.173 fF/um), and the input port data registers (768) copied when
  under a margin of 100 ps, the worst first. Worst register slack 71.3 ps, 5
  copies; placement slack +14.8 ps with 19,099 cells.
- C: signal wires estimated on M2 and M3 alone, copies only below 0 ps. 185
  registers missed at placement (worst -86.2 ps) and 64 copies were made;
  placement slack -24.5 ps with 21,193 cells.

Results at global route (SS, global route parasitics, before hold repair)
-------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route 5
     - Trial B
     - Trial C
   * - Setup WNS / TNS (ps)
     - -155.3 / -55,044
     - -127.6 / -11,750
     - -246.7 / -39,880
   * - Window
     - -155.3
     - -127.6 (``g_lane[15].u_tile/win_data[13]``)
     - -246.7
   * - Configuration
     - -97.1
     - -60.9 (``g_lane[15].u_tile/act_index[41]``)
     - -238.4
   * - Input ports to their registers
     - +131.3
     - -41.6 (``in_data_q[303]`` copy 2)
     - +13.3
   * - Pass-through
     - +267.7
     - +270.1
     - +307.1
   * - Hold at FF after the repair at global route
     - +10.1
     - +10.0
     - +9.8
   * - Overflow
     - 0
     - 0
     - 1 (80 on M2 to M9 together)
   * - Own cells after hold repair
     - 22,063
     - 20,702
     - 24,093 (over the 24,000 limit)
   * - Global route stage (s)
     - 1,984
     - 1,967
     - 914

Trial B is taken into the flow (``setup.tcl``, ``duplicate.tcl``): it lowers
the worst window miss by 27.7 ps and the total by a factor of 4.7, the
configuration by 36.2 ps, with 1,361 fewer cells. Trial C's estimate is too
pessimistic for the short local wires, whose repair grew the slice past its
cell limit and spread the strip.

What trial B leaves
-------------------

- The window still misses at global route: its spans are 200 um long
  (``max_span`` of the placement stage), and at the platform's average a
  span of that length meets the slew limit in the estimate but not on M2.
  The worst path above has three such spans into tile 15.
- The copy of ``in_data_q[303]`` misses its input budget (-41.6 ps before
  repair): its data net runs from the port past the original to the centroid
  of the far tiles, through the port's hold buffer (82 ps at SS), and its
  local clock tree clocks it 73 ps before the original. A copy needs its
  data net buffered for that run or a place nearer the port.
- Trial B's figures come from its first run; a rerun from the committed
  scripts, for the picture, repeated the placement figures (71.3 ps, 5
  copies, 19,099 cells).

Detailed route and ECO stage of trial B
---------------------------------------

From trial B's global route database, at eight threads (1629a82's ECO stage,
extraction in its own session). The first detailed route was stopped by the
kernel's out-of-memory killer in its second iteration, beside the release
run's flat timing (two sessions of 7 GB) and a scratch sign-off run; the
second ran alone with the release run's last checks.

- Detailed route: 13,587, 2,578, 1,903, 73, 7, 7, 0 violations in seven
  iterations, 5,310 s.
- ECO stage, extracted: setup at SS -116.2 ps (TNS -15,134 ps; slice route
  5: -215.2 ps, TNS -77,039 ps), worst ``in_data_q[253]`` to
  ``g_lane[15].u_tile/win_data[13]``, then the configuration
  (``u_config.active_coef[91]`` to ``g_lane[14].u_tile/act_coef[91]``,
  -109.0 ps). Hold at FF -21.1 ps before its swaps (TNS -1,233.7 ps), 266
  threshold swaps, 136 endpoints still under 6 ps; its report after the
  swaps reads -10.6 ps at ``in_data_q[579]``, all of them input port
  registers.
- Own cells 20,702, SLVT 5.1%.

The names, final report, GDS and sign-off stages were not run on it in this
record.
