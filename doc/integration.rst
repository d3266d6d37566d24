Mafra-CDE slice integration notes
=================================

The slice is a hard block with no macros, placed eight times on the chip, four
times per polarization. Each copy takes 48 samples per ``core_clk`` cycle at its
south edge, returns 16 equalized lanes at its north edge and carries 640 bits of
the other polarization's traffic from its west edge to its east edge. Its
outline is 1,124.3 um by 212.8 um in the current floorplan, with the
pass-through in a band along the north edge, and the slice LEF gives the real
one. The function, the registers and the reset
behaviour are given in the specification and the interface specification.


Hand-off
--------

The tile is built first, and the slice reads the tile's views. Every file below
is written under ``build/`` by the make target named. Timing, area, cell
counts, drop and chain lengths come from the run records, and these notes quote
none of them.

.. list-table:: Hand-off items
   :header-rows: 1
   :widths: 26 12 20 42

   * - Item
     - Level
     - Make target
     - File
   * - GDS
     - tile, slice
     - ``make tile-gds``, ``make slice-gds``
     - ``build/tile/final.gds``, ``build/slice/final.gds``
   * - abstract (LEF), Liberty at SS and FF (and TT for power at the tile)
     - tile
     - ``make tile-views``
     - ``build/tile/views/cdeq_tile.lef``, ``cdeq_tile_ss.lib``,
       ``cdeq_tile_ff.lib``, ``cdeq_tile_tt.lib``
   * - abstract (LEF), Liberty at SS and FF
     - slice
     - ``make slice-views``
     - ``build/slice/views/cdeq_slice.lef``, ``cdeq_slice_ss.lib``,
       ``cdeq_slice_ff.lib``
   * - netlist, SPEF, SDC
     - tile, slice
     - ``make tile-views``, ``make slice-views``
     - ``cdeq_tile.v``, ``.spef``, ``.sdc`` and ``cdeq_slice.v``, ``.spef``,
       ``.sdc`` in the same folders
   * - per-stage path table
     - tile
     - ``make tile-stage-paths``
     - ``build/tile/reports/stage_paths.tsv``
   * - duplication table
     - slice
     - ``make slice-place``
     - ``build/slice/reports/duplication.tsv``

``make handoff`` copies all of them into ``build/handoff``. Each Liberty view
is written in a session with only its corner loaded and from constraints
without driving cells, so that the fast view carries fast clock-to-output
delays and no driver is counted into the arcs. The slice's views need a slice
routed to the end, which no run has reached yet. The mode constraints source
``/opt/signoff/sdc.tcl`` for the mean clock arrival, so the chip reads the
written SDC once its target exists.


Connecting the slice
--------------------

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - south
     - ``in_valid`` and ``in_data``, sample *n* under the lanes that use it,
       ``core_clk`` and ``core_rst_n`` at the center
   * - north
     - ``out_data``, lane *j* above tile *j*, and ``out_valid`` above tile 0
   * - west
     - ``pt_in_data``, the register port (``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``), ``cfg_clk``,
       ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``pt_out_data``

The LEF gives the position and layer of every pin. Signals use M1 to M7 inside
the slice, and M8 and M9 carry power only.

``out_data`` follows the input word that produced it by exactly 11 core cycles,
in every lane and every configuration. The eight slices stay aligned by cycle
as long as they receive their words on the same edges and leave the core reset
on the same edge.

The pass-through has two register stages and no reset. ``pt_out_data`` is
``pt_in_data`` two ``core_clk`` cycles later whenever ``core_clk`` runs, also
while this slice is in reset, so the chip counts these two cycles into the
alignment of the traffic that crosses the slice.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` (889 ps) and ``cfg_clk`` (4 ns) are asynchronous to each other.
Both resets are asynchronous at the ports and are synchronized inside the
slice, so they assert and release on an edge of their own clock.

* Keep both clocks running while either reset is asserted.
* Hold each reset low for at least three cycles of its own clock.
* Release the ``core_rst_n`` of all eight slices from one ``core_clk`` edge,
  and time that release as a ``core_clk`` path to the first stage of every
  slice's core reset synchronizer, so that it meets that flop's setup. Every
  slice then leaves reset on the same edge *r* and accepts its first word at
  *r* + 2.
* At power-up, assert both resets and release ``core_rst_n`` together with
  ``cfg_rst_n`` or later. The core's request synchronizer has no reset, so a
  core that runs before the cfg reset has cleared the swap request can copy an
  unknown shadow bank.
* Hold both resets inactive during scan shift.

After power-up the register port reads ``CORE_RESET_SEEN`` at 1, and software
loads a configuration as the interface specification, section "Loading a
configuration", describes.


Timing at the ports
-------------------

Every budget is an input or output delay against the mean arrival of the
port's clock at the slice's registers, and every minimum delay is 0. In
``shift`` mode both clocks run at 4 ns and every timed port has a budget of
1.6 ns.

.. list-table:: Port budgets in ``func`` mode
   :header-rows: 1
   :widths: 40 18 42

   * - Ports
     - Clock
     - Budget
   * - ``in_valid``, ``in_data``
     - ``core_clk``
     - input delay 355 ps
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - output delay 400 ps
   * - ``pt_in_data``
     - ``core_clk``
     - input delay 445 ps
   * - ``pt_out_data``
     - ``core_clk``
     - output delay 445 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input delay 1.6 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output delay 1.6 ns
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 4.0 ns from the port to its synchronizer, no hold check
   * - ``scan_en``
     - none
     - held by case analysis, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - timed in ``shift`` mode only

The slice is timed with a ``BUFx2_ASAP7_75t_R`` driving every data input, a
``BUFx8_ASAP7_75t_R`` driving each clock, and a load of 5 fF on every output.
The chip's drivers and loads must be no weaker and no heavier than these.


Power
-----

The slice's power pins are its M9 straps, which run north to south over the
whole die with one VDD and one VSS strap every 50 um. M8 straps run east to
west beneath them and reach the M5 stripes of the tiles and of the slice's own
rows through narrow via stacks.

The slice is analysed with one VDD and one VSS bump every 50 um on each rail,
about 22 by 4 of each over the die, and each bump is modeled as a source over
a 16 um pad on its M9 strap. The chip's bump plan must give at least
this.

Static IR drop is limited to 3% per rail at TT, 21 mV of 0.70 V, from the bumps
to the cells. The levels' drops add, so the limit is shared between them.

.. list-table:: IR-drop split
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Limit
     - Fed at
   * - tile
     - 0.5% (3.5 mV)
     - the points where the slice's M8 straps land on its M5 stripes
   * - slice
     - 2.5% (17.5 mV)
     - the bumps, down to each tile's feed points and the top's own cells


Scan
----

The slice has 37 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and
numbered as in the specification, section "Modes, scan and clock gating".
Chains 0 to 35 shift on ``core_clk`` and chain 36 on ``cfg_clk``. Shift at
250 MHz with
``scan_en`` at 1 and both resets inactive. The scan outputs are tied to 0 in
the RTL, so test patterns are built from the netlist, in which the flow has
stitched the chains. The scan-stitch stage of each level reports the number of
flops on every chain in its log, and the run records give the lengths.


Still open
----------

* Sign-off has not yet been run at either level, so no view has signed-off
  figures yet. The figures will come from the run records.
* The tile views come from the placed tile, and the routed tile's views are
  not yet written.
* The slice views, the netlists, GDS, SPEF, the written SDC and the per-stage
  path table have no make target yet.
