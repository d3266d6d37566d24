Mafra-CDE slice integration notes
=================================

The slice is a hard block with no macros of its own to place, used eight times
on the DSP, four times per polarization. Each copy takes 48 samples per
``core_clk`` cycle at its south edge, returns 16 equalized lanes at its north
edge and carries 640 bits of the other polarization's traffic from its west
edge to its east edge. The function, the registers and the behaviour of each
reset are given in the specification and the interface specification. These
notes tell you what the DSP top must provide around the slice.

Figures marked with a run come from that run's record in ``runs/``. The tenth
release run (runs/release_try10.rst) took the slice of the ninth (RTL of
174f08c) from its detailed route through the slew repair and ECO stages of
e1a06c4, and signed off both levels with ``--release`` at faba94a: the tile
and the slice each give SIGNOFF PASS. The project's flat timing of the slice
with its tiles still misses setup by 11.0 ps at SS on one input port path
(section "Timing at the ports").


Outline and pins
----------------

The outline is a rectangle of 1,124.3 um by 212.8 um (tenth release run). Signals
use M1 to M7 inside the slice. M8 and M9 carry power only, and the chip may
route over the slice on M8 and above only where its own grid allows.

The ports lie on the edges of the plan; ``make handoff-check`` compares the
slice LEF with this table and with the port table of the interface
specification.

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

.. figure:: slice_pin_map.png
   :width: 100%

   Pin groups of the tenth release run by edge, drawn 6 um outside the outline:
   samples (blue, south), core clock and reset (red, south centre and west),
   outputs (green, north), pass-through (purple, west and east, top of the
   die), register port (orange, west) and scan (brown, west).

.. include:: slice_pin_map.inc

Sample *n* of ``in_data`` lies under the lanes that use it, and ``out_data``
of lane *j* lies above tile *j*. Bit *i* of ``pt_in_data`` and bit *i* of
``pt_out_data`` sit at the same height on the same layer (M4 or M6), so the
pass-through of two slices placed side by side lines up. The table and the figure are written by
``python3 scripts/slice_pin_map.py build/slice/views/cdeq_slice.lef`` from the
slice's LEF, which gives the exact position of every pin.


Timing at the ports
-------------------

Every budget is an input or output delay against the mean arrival of the
port's clock at the slice's registers, and every minimum delay is 0. In
``shift`` mode both clocks run at 4 ns and every timed port has a budget of
1.6 ns.

.. list-table:: Port budgets in ``func`` mode
   :header-rows: 1
   :widths: 12 38 16 34

   * - Edge
     - Ports
     - Clock
     - Budget
   * - south
     - ``in_valid``, ``in_data``
     - ``core_clk``
     - input delay 355 ps
   * - north
     - ``out_valid``, ``out_data``
     - ``core_clk``
     - output delay 400 ps
   * - west
     - ``pt_in_data``
     - ``core_clk``
     - input delay 445 ps
   * - east
     - ``pt_out_data``
     - ``core_clk``
     - output delay 445 ps
   * - west
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input delay 1.6 ns
   * - west
     - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output delay 1.6 ns
   * - south
     - ``core_rst_n``
     - ``core_clk``
     - input delay 355 ps, hold checked, to the core reset synchronizer's
       first stage
   * - west
     - ``cfg_rst_n``
     - none
     - at most 4.0 ns from the port to its synchronizer, no hold check
   * - west
     - ``scan_en``
     - none
     - held by case analysis, 0 in ``func`` and 1 in ``shift``
   * - west
     - ``scan_in``, ``scan_out``
     - chain's clock
     - timed in ``shift`` mode only

The slice is timed with a ``BUFx2_ASAP7_75t_R`` driving every data input, a
``BUFx8_ASAP7_75t_R`` driving each clock, and a load of 5 fF on every output.
Your drivers must be no weaker and your loads no heavier than these. The clock
pins' loads are in the clock table below.

In the tenth release run the slice's sign-off met every budget of this table
in both modes at SS, TT and FF, with a worst setup slack of +36.3 ps at SS
and a worst hold slack of +0.9 ps at FF. Its Liberty views are optimistic at
the inputs: the project's Liberty check, which compares them with flat
timing, found the slice view up to 42.7 ps optimistic in setup and up to
46.8 ps in hold at SS (29.1 ps and 29.0 ps at FF), and its output arrivals
within the tolerance (tenth release run), because the views' arcs carry no OCV derate, their
earliest arrival equals their latest, and the tile's constraint arcs are
scalar. Time the slice in the chip from its netlist and SPEF of the hand-off,
or add 43 ps of setup and 47 ps of hold margin at every slice input that you
time from the views.

The project's flat timing of the slice with its tiles reads the same
constraints, but there the mean clock arrival is taken over every register
of the flat design, the tiles' included, and lies later than the mean at
the slice's own registers in the clock table below. In the tenth release
run the input delay of ``pt_in_data[331]`` counted there from a tile
register clocked at 724.8 ps at SS, and that path to the pass-through's
first stage read -11.0 ps, where sign-off reads every setup path met. The
budgets of this table hold against the mean at the slice's own registers;
count them from that mean in the chip.

``out_data`` follows the input word that produced it by exactly 11 core
cycles, in every lane and every configuration (slice bench, workload run). The
pass-through has two register stages and no reset, so ``pt_out_data`` is
``pt_in_data`` two ``core_clk`` cycles later whenever ``core_clk`` runs, also
while this slice is in reset. Count these two cycles into the alignment of the
traffic that crosses the slice.


Clocking
--------

``core_clk`` (889 ps) enters at the middle of the south edge and ``cfg_clk``
(4 ns) at the west edge. The two are asynchronous to each other, and every
path between them is a crossing of the specification's crossing table. Each
clock must be free-running and must keep running while either reset is
asserted.

The table below is written by ``scripts/slice_clocking.py`` from the slice's
Liberty views and its sign-off report, here those of the tenth release run.
Run it again on a later run's views and report, and commit the result with
the run that made it:

::

    python3 scripts/slice_clocking.py --run "NAME OF THE RUN"

.. include:: slice_clocking.inc

The views hold no TT corner, so the TT rows give only the sign-off run's
arrival. Balance the chip's ``core_clk`` tree so that the eight slices' mean arrivals
match. The eight slices exchange data only through the MIMO equalizer and the
pass-through, whose budgets above are the interface.


Reset
-----

Both resets are active low, and each is synchronized inside the slice in its
own clock domain, so that it asserts and releases on an edge of its own clock.
``cfg_rst_n`` is asynchronous at its port. ``core_rst_n`` is a ``core_clk``
input with the budget of the table above, timed with setup and hold to the
first stage of the core reset synchronizer, and the slice's Liberty views
carry its setup and hold arcs. Every register that the reset clears
takes its reset value from the second edge after the port is sampled low, and
runs again from the second edge after it is sampled high (specification,
section "Resets").

Drive the resets as follows:

* Hold each reset low for at least three cycles of its own clock, with both
  clocks running.
* At power-up, hold ``core_rst_n`` low until ``cfg_rst_n`` has been low for
  three full ``cfg_clk`` cycles, counted from the first ``cfg_clk`` edge that
  samples it low. You may release ``cfg_rst_n`` before or after
  ``core_rst_n``. This rule covers power-up only: at any other time either
  reset may be asserted at any point of the other, and a core reset that
  starts after ``cfg_rst_n`` falls is recorded (specification, section "Core
  reset flag").
* Drive the ``core_rst_n`` of all eight slices from one ``core_clk``
  register, and time it as a ``core_clk`` path within the budget of the port
  table. Every slice then leaves reset on the same edge *r*, accepts its first
  word at *r* + 2 and delivers it at *r* + 12.
* Hold both resets inactive during scan shift.

The power-up order is needed because the core's swap request synchronizer and
``swap_ack`` have no reset. The cfg reset clears ``swap_req`` at the third
edge that samples it low, and the fall may take one more ``cfg_clk`` period
(the crossing bound) to reach the core. A core that runs before then can take
a request left over from the power-up state and copy an unknown shadow bank.

The bench test ``power_up`` applies this order with the shortest legal
timing: ``cfg_rst_n`` sampled low at ``cfg_clk`` edges 1 to 3 and released
for edge 4, and ``core_rst_n`` released 3 core cycles after ``cfg_clk`` edge 4.
It checks that the first access, presented while the port is closed, is
performed at edge *r* + 4 and reads ``STATUS`` as 0x4 (``CORE_RESET_SEEN``
alone), that the first output word comes at *r* + 12 with ``out_valid`` high,
that every word until the first swap is computed with the reset configuration
(all lanes 0), that no copy happens before software swaps, and that the first
configuration then becomes active. It passed from a zeroed start, from 16
random starts and from all ones (Verilator, ``+verilator+rand+reset+2`` with
seeds 1 to 16, and ``+verilator+rand+reset+1``). The same sequence and checks
open the sign-off runs ``held_swap_cfg_reset``, ``swap_after_cfg_reset`` and
``held_write_core_reset``, whose gate-level runs in sign-off start from random
states, so a full sign-off run repeats it on both netlists.

The bench test ``power_up_early`` breaks the order: ``cfg_rst_n`` stays high
until ``cfg_clk`` edge 3 and ``core_rst_n`` is released at core edge 4. From
the same 18 starts it passed every time: the first ``STATUS`` read returns 0x4.
The cfg side, running from its power-up state before its own reset, can echo
the core's reset flag, but the core ignores the echo for 26 ``core_clk``
cycles after its reset (specification, "Core reset flag"), and in this timing
the cfg reset has cleared the echo by then. That is read from the RTL, not
traced. The test is not in the sign-off list, because the order is still
needed for the swap request above. No copy of an unknown bank was seen in
these starts, so the copy hazard above is derived, not observed.


Power
-----

The slice's power pins are its M9 straps, which run north to south over the
whole die, three VDD and three VSS straps of 1.8 um every 50 um, each group
under one bump column. M8 straps run east to west beneath them. They reach
the M5 stripes of the slice's own rows through narrow via stacks, and the
tiles' M5 stripes through M7 and M6 straps laid over the tiles.

The slice is analysed with one VDD and one VSS bump every 50 um on each rail,
about 22 by 4 of each over the die, and each bump is modeled as a source over
a 16 um pad over its three M9 straps. The bump positions are written into the
sign-off configuration by ``scripts/power_sources.py``. The chip's bump plan
must give at least this.

.. list-table:: Workload power at TT (0.70 V, 25 C)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Run
   * - one tile
     - 18.63 mW
     - tile sign-off, tenth release run
   * - one slice, 16 tiles at 18.63 mW each and the top
     - 384.54 mW
     - slice sign-off, tenth release run
   * - of which the top's own cells
     - 86.41 mW
     - slice sign-off, tenth release run

The activity is that of the slice bench's workload run, a sustained stream of
dispersed 16QAM with ``in_valid`` always high, over 1,091.8 ns. Eight slices
therefore draw about 3.08 W on this workload.

Static IR drop is limited to 3% per rail at TT, 21 mV of 0.70 V, from the bumps
to the cells. The levels' drops add, so the limit is shared between them: 0.5%
for the tile and 2.5% for the slice. Both meet their shares.

.. list-table:: Static IR drop per level
   :header-rows: 1
   :widths: 14 16 28 42

   * - Level
     - Limit
     - Measured (VDD, VSS)
     - Fed at, run
   * - tile
     - 0.5% (3.5 mV)
     - 0.320%, 0.289%
     - where the slice's M6 straps, 5.4 um apart, cross the tile's M5 stripes,
       2.7 um apart (tile sign-off, tenth release run)
   * - slice
     - 2.5% (17.5 mV)
     - 2.47%, 2.33%
     - the bumps above, down to each tile's feed points and the top's own
       cells (slice sign-off, tenth release run)

Scan
----

The slice has 37 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and
numbered as in the specification, section "Modes, scan and clock gating".
Shift at 250 MHz with ``scan_en`` at 1 and both resets inactive. The scan
outputs are tied to 0 in the RTL, so build test patterns from the final
netlist, in which the flow has stitched the chains.

.. list-table:: Scan chains (tenth release run)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Contents
   * - 2 *t*, for *t* = 0 to 15
     - ``core_clk``
     - 1,213
     - one chain of tile *t*
   * - 2 *t* + 1
     - ``core_clk``
     - 1,212
     - the other chain of tile *t*
   * - 32 to 35
     - ``core_clk``
     - 602, 602, 604, 601
     - the slice's own ``core_clk`` flops
   * - 36
     - ``cfg_clk``
     - 217
     - the slice's own ``cfg_clk`` flops

The longest chain has 1,213 flops, so one load takes 4.85 us at 250 MHz. The
project's scan shift simulation passes a pattern through all 37 chains of the
tenth release run's slice netlist with its tile netlists.

``scan_in`` and ``scan_out`` have a budget of 1.6 ns in ``shift`` mode.
``scan_en`` is held by case analysis in both sign-off modes, so no sign-off
check times it. The slice drives it to every scan flop through a tree of
BUFx16f, and the project's flat timing times it in a mode of its own: with
an input delay of 1.6 ns against both clocks at 4 ns, it reaches every
scan flop of the slice and of the tiles with at least 856.0 ps to spare at
SS and meets hold by at least 323.7 ps at FF (tenth release run). Give
``scan_en`` that budget.


Reach
-----

The slice is built with six clusters per lane (specification, section
"Cluster count"). Reach depends on the cluster count, and the requirements
give no accuracy limit for it. The table below runs the bit-exact model at the
built count on links of 5 to 60 km and judges each against the pre-FEC
threshold of the reference paper (BER below 3.8e-3, hard-decision FEC with 7%
overhead, "FPGA Implementation of Complex Value-based Clustering Filter for
Chromatic Dispersion Compensation in Coherent Metro Links", section
"Clustering in complex plane").

For every length the model builds a dispersed 16QAM stream at 32 GBd and two
samples per symbol, quantized to 8 bits as the workload is, and takes the taps
of the paper's tap equation, cut to the length that the link's dispersion
spread allows (at most 33). It clusters the used folded taps, leaves the rest
at index 15, chooses the shifts that give the best SNR against the ideal
filter with the same taps, and counts bit errors after a least-squares gain.
The link adds no noise, so a length that passes here is not yet served on a
real link, but a length that fails is not.

.. include:: reach_table.inc

At six clusters no length from 5 to 60 km reaches the threshold, so this build
does not serve the DSP's links by this measure. From 40 km up the ideal filter
with the same taps passes and the clustered filter misses by a factor of
about 3 to 5, so the loss there is the clustering's. Up to 35 km even the ideal filter
misses, because the paper's tap equation, cut to so few taps, is a poor
equalizer. There the six clusters cost little (SNR of 25 dB or more against
the ideal filter), and a better tap design, which software can load into the
same registers, would decide the reach. Regenerate the table with
``python3 model/reach.py``.


Deviations from the requirements
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requirement
     - As built
   * - The pass-through shares M6 and M7 above the tiles with the window
       distribution.
     - The pass-through runs in a band of its own north of the tiles, which
       costs 34.56 um of the die's 212.8 um of height (design review, row 18).
   * - A top of about 12,000 cells.
     - About 7,100 cells synthesized (7,128) and 22,202 placed with the
       repeaters, port buffers and clock tree (tenth release run), under the
       24,000 ceiling (design review, row 20).


Hand-off
--------

The tile is built first, and the slice reads the tile's views. Every file below
is written under ``build/`` by the make target named.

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
delays and no driver is counted into the arcs. The mode constraints source
``/opt/signoff/sdc.tcl`` for the mean clock arrival, so the chip reads the
written SDC once its target exists.
