Mafra-CDE equalizer slice
=========================

The slice removes chromatic dispersion from 16 adjacent output samples of one
polarization in every core cycle. At 1.125 GHz it carries 18 GS/s, and eight
slices, four per polarization, serve a 32 GBd dual-polarization 16QAM receiver
at two samples per symbol on metro links of up to about 60 km. The filter is
the clustered time-domain equalizer of "FPGA Implementation of Complex
Value-based Clustering Filter for Chromatic Dispersion Compensation in Coherent
Metro Links", section "Clustering in complex plane". Its 33 taps are folded
into 17 symmetric pairs, the pairs that share a coefficient are added into one
cluster sum, and each cluster takes one complex multiply. Software computes
the cluster map and the coefficients and loads them over the register port.

The design is built on ASAP7 in two levels. The top, ``cdeq_slice``, holds the
input port register, the distribution of each lane's 33-sample window, the
configuration banks, the register port and the 640-bit pass-through of the
other polarization's traffic. Sixteen copies of one hardened lane tile,
``cdeq_tile``, do the arithmetic. There are no memories. The ports, the
registers and the register protocol are given in the interface specification,
and the chip-level connection, power and hand-off in the integration notes.

.. list-table:: Levels and names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - module ``cdeq_slice``, sign-off configuration ``signoff/cdeq_slice.toml``
   * - Lane tile
     - module ``cdeq_tile``, instances ``g_lane[0..15].u_tile``, sign-off
       configuration ``signoff/cdeq_tile.toml``
   * - Clocks
     - ``core_clk`` (889 ps), ``cfg_clk`` (4 ns, asynchronous to ``core_clk``)
   * - Resets
     - ``core_rst_n``, active low, timed on ``core_clk`` at the slice port;
       ``cfg_rst_n``, active low, asynchronous at the slice port
   * - Modes
     - ``func`` and ``shift``
   * - Cluster count
     - ``NUM_CLUSTERS`` = 6, set by ``CDEQ_NUM_CLUSTERS`` in
       ``rtl/cdeq_defines.vh`` (legal from 6 to 9)
   * - Corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT (0.70 V, 25 C)
       for power
   * - Wrappers
     - ``cdeq_clock_gate`` (kit ICG), ``cdeq_sync2`` (two-flop synchronizer),
       ``cdeq_reset_sync`` (reset synchronizer)

Cluster count
-------------

``NUM_CLUSTERS`` sets most of the tile's area and the reach of the filter, but
not its throughput. The slice is built with six clusters per lane, because six
is the count whose tile comes nearest the planned 26,000 cells. The price is
reach. On the 58 km workload the six-cluster filter is 13.64 dB from the ideal
33-tap filter, 10.6 dB worse than the eight clusters that were planned, and
its 16QAM error vector is almost twice that of the ideal filter.

.. list-table:: Tile cells and workload accuracy against the cluster count
   :header-rows: 1
   :widths: 16 24 30 30

   * - Clusters
     - Tile cells
     - SNR against the ideal filter (dB)
     - EVM (%)
   * - 6 (built)
     - 26,581
     - 13.64
     - 25.05
   * - 7
     - 30,390
     - 16.11
     - 21.73
   * - 8
     - 34,281
     - 24.22
     - 16.24
   * - 9
     - 37,701
     - 25.07
     - 14.94

The cell counts come from trial synthesis with the flow's settings, after the
scan swap. The accuracy figures are printed by
``python3 model/gen_cases.py --report``, which runs the bit-exact model on the
dispersed 16QAM workload. The ideal unclustered filter gives an EVM of 13.75%
on the same samples. The RTL, the model and the benches take the count from
``rtl/cdeq_defines.vh``, so every width and address that depends on it is
written here in terms of ``NUM_CLUSTERS``.


Function
--------

Samples and windows
~~~~~~~~~~~~~~~~~~~

Every valid input word carries 48 complex samples, namely the 16 samples of
the slice's own lanes and 16 guard samples on each side. Sample *n* (0 to 47)
occupies ``in_data[16n+15:16n]``, with I in the low byte and Q in the high
byte, both 8-bit two's complement.

Lane *j* (0 to 15) works on the window *w*\ [0..32] with *w*\ [*k*] equal to
sample *j* + *k*, so its center tap *w*\ [16] is sample *j* + 16. Lane 0 uses
samples 0 to 32 and lane 15 uses samples 15 to 47. Tile *j* receives its
window on ``win_data``, with *w*\ [*k*] at ``win_data[16k+15:16k]`` in the same
I and Q layout, so tile *j* gets bits ``16j+527`` down to ``16j`` of the
registered input word.

Output lane *j* occupies ``out_data[20j+19:20j]``, with I in bits ``20j+9:20j``
and Q in bits ``20j+19:20j+10``, both 10-bit two's complement.

Arithmetic
~~~~~~~~~~

I and Q are computed separately except in the complex multiply. Every step is
exact except the two rounding steps, which round to nearest with ties away
from zero and then saturate.

1. Fold. p[0] = w[16], and p[t] = w[16+t] + w[16-t] for t from 1 to 16.
2. Masked cluster sums. Tap *t* has the 4-bit index ``act_index[4t+3:4t]``.
   Cluster *c* (0 to ``NUM_CLUSTERS``-1) sums into S_c every p[t] whose index
   equals *c*. An index of ``NUM_CLUSTERS`` or more, 15 among them, adds the
   tap to no cluster, and a cluster that no tap names sums to 0.
3. First shift. A_c = sat11(rnd(S_c, ``sum_shift``)), with ``sum_shift`` from
   0 to 7.
4. Complex multiply. Coefficient *c* has C_I in ``act_coef[16c+7:16c]`` and
   C_Q in ``act_coef[16c+15:16c+8]``, both 8-bit signed. The product P_c has
   the real part A_I C_I - A_Q C_Q and the imaginary part A_I C_Q + A_Q C_I.
5. Product sum and output shift. Y is the sum of P_c over all clusters, and
   the output is sat10(rnd(Y, ``out_shift``)), with ``out_shift`` from 0 to 15.

For a shift *s* of 0, rnd(*x*, *s*) is *x*. For *s* > 0 it divides by
2\ :sup:`s` and rounds to nearest, ties away from zero:

* for *x* >= 0, rnd(*x*, *s*) = floor((*x* + 2\ :sup:`s-1`) / 2\ :sup:`s`)
* for *x* < 0, rnd(*x*, *s*) = -floor((-*x* + 2\ :sup:`s-1`) / 2\ :sup:`s`)

An equivalent form for hardware takes q = *x* >>> *s* (floor), f = *x* mod
2\ :sup:`s` and h = 2\ :sup:`s-1`, and adds 1 to q when *x* >= 0 and f >= h,
or when *x* < 0 and f > h. For example rnd(3, 1) = 2, rnd(-3, 1) = -2,
rnd(-5, 2) = -1 and rnd(-6, 2) = -2. sat\ *n* clamps to the range of an
*n*-bit signed number, so sat11 gives -1024 to 1023 and sat10 gives -512 to
511.

.. list-table:: Widths
   :header-rows: 1
   :widths: 30 15 55

   * - Quantity
     - Bits
     - Range that sets the width
   * - sample, coefficient
     - 8
     - -128 to 127
   * - folded tap p[t]
     - 9
     - -256 to 254
   * - cluster sum S_c
     - 14
     - -4,224 to 4,191 (center tap plus 16 pairs)
   * - scaled sum A_c
     - 11
     - -1,024 to 1,023 after saturation
   * - product P_c
     - 20
     - real part -262,016 to 262,016, imaginary part -261,888 to 262,144
   * - product sum Y
     - 23
     - ``NUM_CLUSTERS`` times the product range, enough for 9 clusters
   * - output
     - 10
     - -512 to 511 after saturation

The reference model, the RTL and both testbenches must agree bit for bit.


Pipeline
--------

Latency is counted in ``core_clk`` edges. A word sampled at the input port at
edge *n* is loaded into the output register at edge *n* + 10, so a testbench
that samples on the same rising edges sees it at edge *n* + 11. This latency is
11 for every lane and every configuration, and the eight slices and the MIMO
equalizer rely on it to align by cycle. Inside the tile, a window sampled at
the ``win_data`` pins at edge *t0* is loaded into the output register at
*t0* + 9 and seen at *t0* + 10.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 8 52 16 16

   * - Stage
     - Level
     - Register takes
     - Field used ahead of it
     - Clock gate
   * - 1
     - slice
     - input port register (``in_valid``, ``in_data``)
     -
     - none
   * - 2
     - tile
     - window, at the tile's south pins after the distribution wires
     -
     - ``win_valid``
   * - 3
     - tile
     - folded taps p[t]
     -
     - valid of stage 2
   * - 4
     - tile
     - masked compression of 17 inputs per cluster, in carry-save form
     - ``act_index``
     - valid of stage 3
   * - 5
     - tile
     - cluster sums S_c after the carry-propagate add
     -
     - valid of stage 4
   * - 6
     - tile
     - A_c, after the shift, rounding and saturation to 11 bits
     - ``act_sum_shift``
     - valid of stage 5
   * - 7
     - tile
     - complex products as partial products reduced to carry-save
     - ``act_coef``
     - valid of stage 6
   * - 8
     - tile
     - P_c after the final add
     -
     - valid of stage 7
   * - 9
     - tile
     - sum of the cluster products in carry-save form
     -
     - valid of stage 8
   * - 10
     - tile
     - Y after the final add
     -
     - valid of stage 9
   * - 11
     - tile
     - output register, after rounding by ``out_shift`` and saturation to 10 bits
     - ``act_out_shift``
     - none

The cut points inside the tile may move once placed timing is read, but the
count of stages, the split of one stage in the slice and ten in the tile, and
the stage at which each configuration field is used are fixed. An 11-cycle
bound leaves no spare stage, so a long stage is fixed by moving a cut or by
faster logic, never by adding a register.

Each stage from 2 to 10 has one valid flop, which is neither gated nor reset
by anything but the core reset. The data registers of stages 2 to 10 have no
reset and are clock-gated by the valid bit of the word that they take. A stage
can use several gates, for example one per cluster. Stage 1 loads every cycle
and has no gate, because an enable derived from ``in_valid`` would have to
reach gates along the whole 1 mm strip in the cycle in which it arrives. Only
``in_valid_q`` has a reset in stage 1.

The output register loads every cycle, is not gated, and is the one datapath
register that the core reset clears. It takes the result when the stage 10
valid bit is 1 and 0 otherwise, so ``out_data`` is 0 in every cycle in which
``out_valid`` is 0. The slice has no output register of its own.
``out_valid`` of the slice is lane 0's, and the other tiles' ``out_valid``
outputs are left open.

Configuration timing at the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile registers every ``act_*`` input once in a boundary register that
loads every cycle and has neither reset nor gate. Each field is used at exactly
one stage. For the window sampled at the ``win_data`` pins at edge *t0*, the
tile uses the value that was present at each ``act_*`` pin at edge
*t0* + lag.

.. list-table:: Configuration lag at the tile pins
   :header-rows: 1
   :widths: 40 20 40

   * - Field
     - Lag (edges)
     - Stage that uses it
   * - ``act_index``
     - 1
     - 4
   * - ``act_sum_shift``
     - 3
     - 6
   * - ``act_coef``
     - 4
     - 7
   * - ``act_out_shift``
     - 8
     - 11

A swap that the slice schedules to these edges therefore changes all fields of
one word at once.


Configuration banks and swap
----------------------------

The slice holds three banks. Each bank has 17 indices of 4 bits,
``NUM_CLUSTERS`` coefficients of 16 bits, the 3-bit ``sum_shift`` and the
4-bit ``out_shift``, which is 75 + 16 x ``NUM_CLUSTERS`` bits, or 171 bits at
six clusters. The reset value of every bank sets each index to 15 and the
coefficients and both shifts to 0, so a slice running on reset values outputs
0 in every lane.

.. list-table:: Banks
   :header-rows: 1
   :widths: 15 15 35 35

   * - Bank
     - Clock
     - Loaded from
     - Cleared by
   * - shadow
     - ``cfg_clk``
     - register port writes
     - cfg reset, two cycles late
   * - staging
     - ``core_clk``
     - whole shadow bank in one cycle
     - core reset
   * - active
     - ``core_clk``
     - staging bank, field by field
     - core reset

You load a configuration by writing the shadow registers and then writing the
swap bit. The swap moves the shadow bank into the active bank so that one
input word, the same for all 16 lanes, is the first to use every new field.

1. The register write sets the ``cfg_clk`` flop ``swap_req``, a level. It
   crosses to ``core_clk`` through a ``cdeq_sync2``.
2. The core's swap controller, when idle with the synchronized request at 1
   and its own ``swap_ack`` at 0, copies the whole shadow bank into the staging
   bank at core edge *C*.
3. The boundary word is the word slot sampled at the input port at edge
   *T* = *C* + 1, whether or not it is valid. Each active field loads from
   staging at edge *T* + lag, so the indices load at *C* + 2, ``sum_shift`` at
   *C* + 4, the coefficients at *C* + 5 and ``out_shift`` at *C* + 9.
4. At *C* + 10, one edge after the last load, the steps end. ``swap_ack``
   rises at that edge only if the synchronized request is still 1. It is a
   level that crosses back through a ``cdeq_sync2``.
5. The cfg side clears ``swap_req`` at the first ``cfg_clk`` edge that samples
   the synchronized acknowledge at 1, one edge after the synchronizer's second
   stage takes it. The core clears ``swap_ack`` likewise at the first
   ``core_clk`` edge that samples the synchronized request at 0.

Every valid word sampled at or before edge *T* - 1 is computed wholly with the
old configuration, and every valid word sampled at or after *T* wholly with the
new one, in all 16 lanes alike. Because every word slot moves one stage per
cycle, the swap needs no traffic and never waits for ``in_valid``.

The cfg side cannot know *T* to the cycle. The synchronizer may take the
request one core cycle late, so *T* falls between three core cycles and the
request's crossing delay plus five core cycles after the ``cfg_clk`` edge that
accepted the swap. The whole handshake takes about nine ``cfg_clk`` cycles
(36 ns) with short crossing wires.

The swap is pending, and ``SWAP_PENDING`` reads 1, while ``swap_req`` or the
synchronized acknowledge is 1. While it is pending, writes to the shadow bank
and a second swap are held back without an acknowledge, so the staging copy
always reads a bank that has not changed for at least a ``cfg_clk`` cycle. The
register-level rules are given in the interface specification, section
"Where requests meet".


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 25 20 25

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Enters at
   * - ``core_clk``
     - 889 ps
     - 27 ps
     - 8 ps
     - south edge, center
   * - ``cfg_clk``
     - 4 ns
     - 100 ps
     - 8 ps
     - west edge

Only these periods are supported, in ``func`` mode, and both clocks at 4 ns in
``shift`` mode. The arguments of section "Resets" need the 4.0 ns crossing
bound plus two ``core_clk`` periods to stay under two ``cfg_clk`` periods.

The two clocks are asynchronous. Setup and hold are timed at SS with maximum
RC and 5% OCV, and hold also at FF with minimum RC. Every path between the
clocks is one of the crossings below. Each crossing path is bounded by a
maximum delay of 4.0 ns, one ``cfg_clk`` period, and its hold check is removed,
because the synchronizer or the handshake makes the capture safe.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 32 18 50

   * - Signal
     - Direction
     - Scheme
   * - ``swap_req``
     - cfg to core
     - ``cdeq_sync2``, level held until acknowledged
   * - ``swap_ack``
     - core to cfg
     - ``cdeq_sync2``, level held until the request falls
   * - shadow bank to staging bank
     - cfg to core
     - data held stable by the swap handshake, no synchronizer
   * - internal core reset
     - core to cfg
     - ``cdeq_sync2``, read as ``CORE_IN_RESET``
   * - core reset flag
     - core to cfg
     - ``cdeq_sync2``
   * - held cfg copy of the flag (``core_reset_flag_held``)
     - cfg to core
     - ``cdeq_sync2``, clears the flag
   * - ``cfg_rst_n``
     - port to ``cfg_clk``
     - ``cdeq_reset_sync``


Resets
------

Each reset is active low at its port, and is synchronized in its own domain by
a ``cdeq_reset_sync``, two plain flops without reset. ``cfg_rst_n`` is
asynchronous at its port. ``core_rst_n`` is timed as a ``core_clk`` input to the
synchronizer's first stage, setup and hold, so that slices released from one
``core_clk`` edge leave reset on the same edge. Both assertion and release are
synchronous to the domain's clock, and the internal reset reaches every
register through timed paths. Every other
register uses the internal reset synchronously, because no ASAP7 scan flop has
an asynchronous reset. The minimum width of each reset and the rules for
driving both are given in the integration notes, section "Reset".

For each reset, let *a* be the first edge of its clock at which the
synchronizer's first stage samples the port low, and *r* the first edge at
which it samples it high again. The internal reset is low from edge *a* + 1 to
edge *r* + 1. A register with a reset therefore takes its reset value at every
edge from *a* + 2 to *r* + 1 and runs normally from edge *r* + 2.

Core reset alone
~~~~~~~~~~~~~~~~

The internal core reset ``core_rst_sync_n`` also drives each tile's
``core_rst_n``, which is a synchronous reset at the tile.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Effect
   * - Cleared
     - ``in_valid_q``, each tile's valid flops and output register, the
       staging and active banks (to reset values), the swap steps, the
       synchronizer of the flag echo
   * - Set
     - the core reset flag, and the echo count to 26
   * - Not affected
     - the request synchronizer and ``swap_ack``, the pass-through, the
       datapath data registers, the tiles' ``act_*`` boundary registers,
       everything on ``cfg_clk``
   * - Input port
     - words sampled at edges *a* + 2 to *r* + 1 are dropped, and the first
       word accepted is the one sampled at *r* + 2
   * - Output port
     - the output register takes 0 at *a* + 2, so ``out_valid`` and
       ``out_data`` are 0 from then until the first word accepted after the
       reset is loaded at *r* + 12
   * - Words in flight
     - words sampled at *a* - 9 or earlier are delivered, and those sampled
       from *a* - 8 to *a* + 1 are lost
   * - Configuration
     - words accepted after the reset use the reset configuration, and are
       therefore 0 with ``out_valid`` at 1, until a swap

Swap across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The request synchronizer and ``swap_ack`` keep running through a core reset,
so the handshake goes on while the core is in reset. What happens to a swap
depends on whether the reset reaches the swap steps before the acknowledge.

* Swap written while the core is in reset, or core reset during the steps
  (first reset edge *a* + 2 at or before *C* + 9). The core acknowledges
  nothing before the reset ends, the request stays high and ``SWAP_PENDING`` stays 1. The core
  copies the shadow bank again after the reset. If the request has passed the
  synchronizer by the release, the copy falls at *C* = *r* + 2 and the boundary
  word at *T* = *r* + 3, so the word sampled at *r* + 2 uses the reset
  configuration.
* Core reset after the acknowledge (first reset edge at or after *C* + 10).
  The swap counts as complete and is not copied again. The active bank stays
  at reset values until you swap again, and ``CORE_RESET_SEEN`` tells you to.

A swap is never copied after its acknowledge, so a shadow write that the
acknowledge released never meets a copy.

Cfg reset alone
~~~~~~~~~~~~~~~

The internal cfg reset ``cfg_rst_sync_n`` is delayed by two more flops,
``cfg_rst_d1_n`` and ``cfg_rst_d2_n``.

.. list-table:: Cfg reset
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Effect
   * - Cleared at *a* + 2 to *r* + 1
     - ``swap_req``, the status logic and the cfg-side synchronizers
   * - Cleared at *a* + 4 to *r* + 3
     - the shadow bank, from ``cfg_rst_d2_n``
   * - Register port
     - open only while all three internal resets are 1. An access performed
       at *a* + 1 or earlier is acknowledged in the next cycle, none is
       performed from *a* + 2 to *r* + 3, and the first access performed is at
       *r* + 4. ``reg_ack`` and ``reg_rdata`` have no reset of their own, and
       the closed port clears them from *a* + 2
   * - Not affected
     - everything on ``core_clk``, namely traffic, the staging and active
       banks, the swap steps and the pass-through

The shadow bank is cleared two cycles after the request, so that a staging
copy that the core starts from a request raised before the reset always reads
the old bank. ``swap_req`` falls at *a* + 2 and reaches the core within the
4.0 ns crossing bound, and the core copies at most two core cycles after its
last sample of the request, so the last possible copy comes at most 5.8 ns
after *a* + 2. The cleared shadow bank leaves its flops at *a* + 4, 8 ns after
*a* + 2, which leaves 2.2 ns.

A swap accepted at *a* + 1 or earlier is therefore carried out with the shadow
bank as it was, unless the core is itself in reset until the request has
fallen, in which case the swap is lost and the core reset flag records the
core reset. The core acknowledges such a swap only if the request is still 1
at the core when its steps end, and it clears any acknowledge once it sees the
request low. No acknowledge of a swap from before the cfg reset can therefore
end a swap that you start after it.

Core reset flag
~~~~~~~~~~~~~~~

The core flop ``core_reset_flag`` is set by the core reset and held until the
core sees, through a ``cdeq_sync2``, that the cfg side's echo of the flag is 1
once the echo count has run out. The count is set to 26 by the core reset and
counts one down at each ``core_clk`` edge after it. The cfg side synchronizes
the flag with a ``cdeq_sync2``, and the echo is the flop
``core_reset_flag_held``, which loads the synchronizer's output one
``cfg_clk`` edge later. The cfg reset clears both at the same edge, so a flag
that the synchronizer first samples at or after edge *a* of a cfg reset is
echoed only after that reset has ended. The echo that the core sees at an edge
comes from a sample of the flag taken at most 21.8 ns earlier: two
``core_clk`` periods, the 4.0 ns crossing bound and four ``cfg_clk`` periods,
with each synchronizer's first stage allowed to resolve late. The flag is set
at edge *a* + 2 of the core reset and the count runs out at edge *r* + 27, at
least 28 ``core_clk`` periods (24.9 ns) later, since *r* is at least *a* + 3
for a core reset of the minimum width. The flag therefore falls only on
the echo of a sample taken after it was set, also when the core reset starts
while the flag or its echo is still 1 from an earlier core reset, whose record
a cfg reset may yet clear. The flag falls at the earliest at edge *r* + 28,
and the synchronized flag on the cfg side about two ``cfg_clk`` cycles
later. ``STATUS.CORE_RESET_SEEN`` reads as a
sticky bit, set by the synchronized flag, OR the synchronized flag itself. A
core reset of any length is therefore recorded, also one shorter than a
``cfg_clk`` cycle, one that falls wholly inside a cfg reset and one that starts
after ``cfg_rst_n`` falls, and the first read after a cfg reset already
reports a core reset whose flag is still set. A flag sampled at edge *a* - 1 or
earlier, that is of a core reset asserted before ``cfg_rst_n`` falls, can be
recorded and echoed before the cfg reset clears the sticky bit, and is then
not shown again. That needs the flag to have fallen first, so a core reset
released less than 28 ``core_clk`` periods and the crossing bound (28.9 ns)
before edge *a* + 2 of the cfg reset can be shown again after it.

Pass-through
~~~~~~~~~~~~

The pass-through has no reset and no gate. ``pt_out_data`` is ``pt_in_data``
two core cycles later whenever ``core_clk`` runs, so a reset of this slice never
disturbs the other polarization's traffic.


Modes, scan and clock gating
----------------------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``core_clk`` 889 ps, ``cfg_clk`` 4 ns
   * - ``shift``
     - 1
     - both clocks at 4 ns (250 MHz), both resets inactive

Clock gates are ``cdeq_clock_gate`` wrappers around the kit's
``ICGx1_ASAP7_75t_L``, with the test enable tied to ``scan_en``. In shift mode
every gate passes the clock, and the data registers of stages 2 to 10 shift
like every other flop.

Full scan uses the kit's scan flops (SDFH, output QN). The RTL declares the
scan ports and ties every scan output that it drives to 0, and the flow swaps
the flops to scan flops and stitches the chains. Chains never mix clocks and
never end on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 50

   * - Slice chain
     - Ports
     - Flops
   * - 2j and 2j + 1
     - ``scan_in[2j+1:2j]``, ``scan_out[2j+1:2j]``
     - the two chains of tile *j*, through its ``scan_in[1:0]`` and
       ``scan_out[1:0]``
   * - 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the slice's own ``core_clk`` flops
   * - 36
     - ``scan_in[36]``, ``scan_out[36]``
     - the slice's ``cfg_clk`` flops

The sign-off modes hold ``scan_en`` by case analysis, at 0 in ``func`` and at 1
in ``shift``. The shift mode times the scan paths of the gated registers
through their gates, at SS and FF, with both clocks at 4 ns. That the timer
gives every gated scan flop a clock in this mode is to be confirmed on the
routed tile, and a scan flop without a clock there fails sign-off as an
unconstrained endpoint. The flow's own constraints leave ``scan_en`` free, so
that placement and repair see the functional and the shift paths together.


Floorplan and clocking
----------------------

Tile
~~~~

The tile is sized from its synthesis with the scan flops in. The floorplan
script computes the outline from the scan-swapped cell area at 58%
utilization and a width to height of 1:2, and rounds it to whole rows and
sites. The planning estimate of about 3,200 um\ :sup:`2` of cells gives a core
of about 5,520 um\ :sup:`2`, or about 53 um by 106 um, and the figures below
are derived from it. The tile routes on M1 to M5.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Pins
     - Track use
   * - south
     - ``win_valid``, ``win_data``, ``core_clk`` and ``core_rst_n`` at the
       center
     - 531 pins on vertical layers across 53 um, for example every second M5
       track (1,104 tracks)
   * - west
     - ``act_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 176 pins at six clusters across 106 um, each at the height of its M6
       track above the tile
   * - north
     - ``out_valid``, ``out_data``
     - 21 pins, next to the output register

The window capture registers sit at the south pins and the output register at
the north pins, because the boundary budgets below leave little time inside
the tile.

Slice
~~~~~

The 16 tiles stand in one row. A 10 um channel lies west of each tile, so the
row of tiles and channels is 16 x (53 + 10) = 1,008 um long. Channels hold
top-level repeaters and the drops of the configuration to the tiles' west pins,
and nothing else.

::

    north edge: out_valid, out_data (lane j above tile j)
   +-----------------------------------------------------------+
   | pass-through band: 640 bits west to east, repeaters       |
   +-----------------------------------------------------------+
   | output buffers above each tile                            |
   +------+----+------+----+------+-- ... --+----+------+------+
   | west |    | tile |    | tile |         |    | tile | east |
   | reg  | ch |  0   | ch |  1   |         | ch |  15  | pt   |
   | port |    |      |    |      |         |    |      | stage|
   | pt   |    |      |    |      |         |    |      | 2    |
   | st 1 |    |      |    |      |         |    |      |      |
   +------+----+------+----+------+-- ... --+----+------+------+
   | south strip: input registers and copies,                  |
   | staging and active banks, configuration repeaters,        |
   | swap controller, core reset synchronizer, clock trunk     |
   +-----------------------------------------------------------+
    south edge: in_valid, in_data (sample n under its lanes), core_clk

.. list-table:: Slice regions
   :header-rows: 1
   :widths: 18 17 65

   * - Region
     - Size
     - Contents and use
   * - south strip
     - 40 to 60 um high, whole width
     - 769 input port registers and any copies, staging and active banks
       (342 flops at six clusters), swap controller, core reset synchronizer,
       window and configuration repeaters, the core clock trunk. About 1,100
       flops and 5,000 small cells take about 2% of its area at 40 um, so its
       height is set by the tracks below (52.92 um)
   * - west column
     - 20 um wide
     - register port, status logic, shadow bank, ``cfg_clk`` logic, scan port
       buffers, the pass-through's input port buffers
   * - east column
     - 20 um wide
     - the pass-through's east pins and scan output buffers
   * - output strip
     - 6 um high
     - output port buffers, lane *j* above tile *j*
   * - pass-through band
     - about 35 um high, whole width
     - the 640 pass-through bits and their repeaters, on the M4 and M6 tracks
       that the supply leaves free, and the two pass-through stages (640 flops
       each), each in a box of 33.8 um by 34.6 um over the channel nearest a
       quarter or three quarters of the row

The floorplan script sizes the band so that the 640 bits take at most two
thirds of the M4 and M6 tracks that the supply leaves free, which gives
34.56 um on the placement grid. With the south strip at 52.92 um the die is
1,124.3 um wide and 212.8 um high. The first pass had a band of 23.76 um with
a bit on every M4 track and a strip of 42.12 um sized without the
configuration; its detailed route ended the first iteration with 21,082
violations, three fifths of them on M4.

Input pins are spread along the south edge in sample order, so each sample's
register sits near the middle of the lanes that use it and drives a repeated
line of at most about 500 um each way. The window distribution runs
horizontally in the strip on M4 and M6 and rises straight into the tiles' south
pins. The active bank is placed at the middle of the strip. Its 171 bits run
east and west along the strip's top rows and rise in the channel west of each
tile to the tile's west pins. The pass-through runs west to east in its band,
and M6 over the tiles carries only the tiles' scan wires.

The band is a deviation from the requirements, which have the pass-through
share M6 and M7 above the tiles with the window distribution. It is kept, with
design review row 18 as its record. The band costs 34.56 um of the die's
212.8 um of height, so the die is 1,124.3 um by 212.8 um instead of about
1,124.3 um by 178.2 um with the pass-through over the tiles.

The pass-through and the configuration were first planned on M6 over the
tiles, next to each other. The global router keeps only a third of the M6
tracks above a tile's M5 obstruction (622 across a tile against the 876 nets
placed there), so that plan overflowed. The band moves the pass-through off
the tiles for 35 um of die height, and the change was reviewed like the plan
(see the design review, rows 14 to 20).

.. list-table:: Track budgets (ASAP7 pitches of 48 nm on M4 and M5, 64 nm on M6 and M7)
   :header-rows: 1
   :widths: 28 14 14 28 16

   * - Place
     - Tracks
     - Usable
     - Demand
     - Fill
   * - strip, worst cut between tiles, M4 and M6 in 52.92 um
     - 1,102 + 827
     - 1,526 (power grid script)
     - 512 window bits, 3 control bits, 64 copies allowed, 172 configuration
     - 49% (power grid script)
   * - pass-through band, M4 and M6 in 34.56 um
     - 724 + 544
     - 1,003 free of supply shapes (pin script)
     - 640 pass-through
     - 64%
   * - over the tiles, M6 in 117 um
     - 1,826
     - 622 in the router's model
     - 64 tile scan wires
     - 10%
   * - channel, M5 and M7 in 10 um
     - 204 + 153
     - about 340
     - 171 configuration drops
     - 50%

The worst cut in the strip lies between tiles 7 and 8. Sample *n* is used by
lanes *n* - 32 to *n*, so samples 8 to 39 have loads on both sides of that cut,
and their 32 x 16 = 512 wires cross it once each. ``in_valid_q`` and the core
reset add one wire each. The usable count allows for the M8 to M5 via stacks
and the pin access of the strip's own cells. Every register copy adds its input
net to the cuts that it crosses, so the floorplan script counts the wires at
the worst cut with the copies in and sets the strip height from 40 um up to
60 um to keep that cut, with the 172 configuration nets along the strip, at
or below 50% of the usable tracks, about 29 tracks per um. The usable M6 and
M7 counts over the tiles are 90% of the raw counts,
because the power via stacks may take at most 10%.

Clocking
~~~~~~~~

``core_clk`` enters at the middle of the south edge, next to the core reset
synchronizer and the active bank. The top's clock tree balances its own
registers against the tiles' clock pins plus each tile's insertion delay, read
from the tile's timing view, to a skew target of 5% of the period (44 ps).
``cfg_clk`` enters at the west edge and clocks only the west column. The two
pass-through stages get their own taps of the core clock trunk, each reached
by a branch that rises in the channel under its stage.

Timing budgets
~~~~~~~~~~~~~~

The port budgets are those of the integration notes, section "Timing at the
ports". The tile boundary budgets are 600 ps for each tile input and an
output delay of 700 ps for each tile output, both against the mean clock
arrival at the tile's registers, with minimum delays of 0. The estimate for a repeated M6 line is about
230 to 270 ps per 500 um at SS, and placed timing replaces it.

.. list-table:: Budgets derived from the ports
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Time available and use
   * - slice ``in_*`` pin to stage 1
     - 889 - 355 - 27 = 507 ps for the port buffer and the short route to a
       register placed near its pin
   * - stage 1 or active bank to tile pin
     - 600 ps after the mean clock arrival, of which 230 to 270 ps go to a
       500 um repeated line, leaving 330 to 370 ps for clock to output, the
       load of up to 16 tiles and the rises into them
   * - tile pin to stage 2 inside the tile
     - 889 - 600 - 27 = 262 ps for the pin wire and setup of a capture
       register at the pin
   * - tile output register to tile pin
     - 889 - 700 - 27 = 162 ps from the mean clock arrival
   * - tile pin to slice ``out_*`` pin
     - 700 - 400 = 300 ps for the north strip buffer and about 6 um of wire
   * - pass-through, west pins to stage 1 and stage 2 to east pins
     - 889 - 445 - 27 = 417 ps each, for about 290 um of line in two spans
   * - pass-through, stage 1 to stage 2
     - 889 - 27 = 862 ps for about 546 um of line in four spans, plus clock to
       output, setup and OCV
   * - register port
     - 4,000 - 1,600 - 100 = 2,300 ps inside the slice in each direction

Most input and active bank registers should fit their 600 ps with one register.
A scripted stage of the slice flow, after global placement, duplicates only
the registers that still miss slack there. It places each copy at the centroid
of its share of the loads, splits the loads, and writes the duplication table
(original fanout, copies, worst slack before and after). The equivalence checks
hold the copies to the RTL. Flat timing of the whole slice, with both levels'
netlists and parasitics, confirms every boundary.

.. list-table:: Slice's own cells (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Kind
     - Cells
   * - flops: input 769, pass-through 1,280, staging and active 342, shadow 171,
       port, status and synchronizers about 80
     - about 2,650
   * - port buffers, one per data port bit
     - about 2,500
   * - repeaters on the window, configuration and pass-through lines
     - 4,000 to 5,000
   * - control, reset fanout, clock tree and hold repair
     - about 2,000
   * - total, against the 12,000 planned
     - 11,000 to 12,000

Sixteen tiles of 26,581 cells at trial synthesis and the top come to about
437,000 placed cells.

The estimate above counts the top as placed. The measured top is larger than
the 12,000 cells of the requirements, and this is kept as a deviation (design
review, row 20). Synthesis gives the top's own logic, about 7,100 cells, and
most of the rest is added by the flow to drive the long lines: the repeaters
on the window, configuration and pass-through spans, the port buffers, the
clock tree and hold repair.

.. list-table:: Slice's own cells, measured
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Cells
     - Run
   * - synthesized netlist, before the scan swap
     - 7,076
     - slice sign-off at d52540c (synthesized netlist)
   * - placed, with port buffers and repeaters, ideal clocks
     - 19,475
     - slice route 2
   * - clock tree built and repaired
     - 23,229
     - slice route 2
   * - routed
     - 23,223
     - slice route 2

The routed count stays under the ceiling of 24,000 in the locked limits.


Power
-----

The tile has M1 and M2 followpin rails and M5 VDD and VSS stripes 2.7 um
apart, which are its power pins. The slice adds M1 and M2 rails and M5 stripes
2.7 um apart in its own rows, M8 straps of 1.8 um every 10.8 um across the
whole die, and M9 straps of 1.8 um down it, three for each rail under every
bump column, 50 um apart. Signals stay on M1 to M7 at the slice and on M1 to
M5 in the tile, so M8 and M9 carry no signals and their width is limited only
by the deck (2 um) and the rule that asks for two cuts into metal wider than
1.805 um.

In the slice's own rows, M8 reaches M5 only through narrow via stacks, one cut
wide and two tall, where an M8 strap crosses an M5 stripe. A stack blocks the
M6 tracks under its M8 strap and the M4 tracks at its rail, and the floorplan
sizes the south strip and the pass-through band from the tracks that the
stacks leave free. Over the tiles, M6 and M7 carry only the 64 tile scan
wires, so the slice lays M6 and M7 straps of 0.288 um every 5.4 um there, and
one pair of 0.544 um M6 straps across the middle of each tile, VSS just below
the middle and VDD just above it. The slice's drop analysis draws each tile's
whole current from the middle of its M5 stripes, and without that pair the
stripes next to the middle carried all of it. Each M6 strap crosses every M5
stripe of the tile, and the tile is fed at those crossings (441 VDD and 462 VSS
points). The power grid script fails if the supply takes more than a quarter
of the M6 or M7 tracks over a tile (15.3% and 14.5% on a scratch copy of slice
route 2, runs/slice_ir_grid.rst).

The static drop limit is shared between the tile and the slice, and the slice
is fed at bumps placed as the integration notes, section "Power", assume. The
tile's own analysis is fed only at its feed points, where the slice's M6
straps land on its M5 stripes, so the two levels' drops add to the real drop.
``scripts/power_sources.py`` writes the feed points of the tile and the bump
sources of the slice into the sign-off configurations from the slice's power
grid database, and ``make power-sources-check`` holds them to the rebuilt
grid.

The tile's Liberty views carry no power data, and the tiles hold about 97% of
the cells, so the slice analysis cannot take the tiles' current from them. It
applies each tile's own TT current on the workload, taken from the tile's power
run, at that tile's feed points, and checks that the total current equals that
of 16 tiles plus the top. The currents and drops come from those runs and are
to be confirmed when the slice is routed.


Threshold voltages
------------------

LVT is the main threshold voltage, and flops, clock gates and clock buffers are
LVT. SLVT is used only on paths that need it, on at most 28% of the cells at
each level, the tile and the slice's own cells counted separately, for the
chip's leakage budget. RVT may later replace LVT where timing allows.


Verification
------------

The reference model (``model/cdeq_model.py``, Python with numpy) computes one
tile and the whole slice bit for bit, the swap schedule included. Its generator
(``model/gen_cases.py``) derives realistic configurations from the reference
paper's tap equation for a 58 km link at 32 GBd and two samples per symbol,
clusters the 33 taps in the complex plane into ``NUM_CLUSTERS`` clusters,
quantizes the coefficients and picks both shifts. It writes the configurations,
dispersed 16QAM input streams and the expected outputs into ``tests/cases/``.

Each level has a self-checking testbench written from this specification and
the interface specification by someone other than the RTL's author. A run is
chosen with ``+test=NAME``, ends with ``BENCH PASS`` or ``BENCH FAIL``, has a
watchdog, and checks ``out_data`` in every cycle, valid or not. The slice bench
also checks ``pt_out_data``, ``reg_ack`` and ``reg_rdata`` in every cycle.
Both benches run in Verilator and Icarus.

.. list-table:: Slice testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - a sustained dispersed 16QAM stream with ``in_valid`` always high,
       loaded through the register port, against the model's vectors. It
       prints ``FIGURE samples_per_cycle`` and ``FIGURE latency_cycles``
   * - ``test=gaps``
     - random valid gaps under random configurations, with results, latency
       and ``out_data`` at 0 whenever ``out_valid`` is 0
   * - ``test=swap``
     - swaps in mid-traffic, dense, with gaps and with no traffic, each word
       with one configuration and all lanes switching on one word at *T*, a
       shadow write and a second swap held back by a swap
   * - ``test=limits``
     - the model's limits cases, every rounding tie and both saturation limits
       at several shifts, then extreme random data with gaps
   * - ``test=regport``
     - the register map, reset values and ``STATUS`` at the first access after
       power-up, reserved bits, unmapped addresses, the acknowledge timing of a
       held request, and the accesses that a swap holds back or serves at once
   * - ``test=core_reset``
     - a core reset alone in mid-traffic with register accesses during it,
       outputs cleared from *a* + 2, the word sampled at *r* + 1 dropped and
       the one at *r* + 2 accepted, ``STATUS`` during and after, a
       reconfiguration after the reset
   * - ``test=cfg_reset``
     - a cfg reset alone in mid-traffic, a swap performed at *a* + 1 and
       carried out with the bank as it was, a read and a write held through
       the reset and performed at *r* + 4, a read presented for *r* + 3
   * - ``test=swap_in_reset``
     - a swap written during a core reset, swaps around the end of a core
       reset, a core reset during the steps and one after the acknowledge
   * - ``test=reset_flag``
     - ``CORE_RESET_SEEN`` after a three-cycle core reset between two
       ``cfg_clk`` edges, at *r* + 4 of a cfg reset around a core reset, at
       *r* + 4 and at the next read after eight core resets of three cycles
       and 100 ps that start 0.10 to 1.15 ns after ``cfg_rst_n`` falls, the
       same after 34 pairs of such core resets, the first starting 3 to 19 ns
       before ``cfg_rst_n`` falls and the second 0.10 or 1.15 ns after it,
       and its write-one-to-clear rule during and after a long core reset
   * - ``test=held_swap_cfg_reset``
     - a cfg reset that withdraws a swap held through a core reset, with the
       core released at 16 points around the fall of the request and once 40
       core cycles before edge *a*: the swap is carried out with the bank as
       written or lost, every word on one whole configuration, nothing left
       pending, and ``CORE_RESET_SEEN`` at 1 after a core reset that outlasts
       the cfg reset's clear and at 0 after one whose flag has fallen before
       it
   * - ``test=swap_after_cfg_reset``
     - a cfg reset that cuts a swap at 14 points of its handshake, then a
       swap written at *r* + 4 or right after a new bank, with the core
       running and in reset: ``SWAP_PENDING`` stays 1 until that swap's own
       bank is active
   * - ``test=held_write_core_reset``
     - a core reset from *C* + 10 to *C* + 36 while a shadow write waits for
       the swap: no second copy, the reset configuration stays active, and the
       write joins the next swap
   * - ``test=power_up`` (by name)
     - the power-up order of the integration notes, the first access at
       *r* + 4 and the first word at *r* + 12 after it, and no copy before a
       swap. Its first part also opens the three runs above
   * - ``test=power_up_early`` (by name)
     - the same checks with ``core_rst_n`` released before ``cfg_rst_n`` is
       asserted. It breaks the power-up order that the swap request needs
       (integration notes, "Reset"), so it is not a sign-off run

.. list-table:: Tile testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - a sustained stream computed bit-exactly with a latency of 10. It prints
       ``FIGURE samples_per_cycle``
   * - ``test=gaps``
     - random valid gaps, and ``out_data`` 0 whenever ``out_valid`` is 0
   * - ``test=limits``
     - rounding ties and saturation at both shifts
   * - ``test=config_lag``
     - each ``act_*`` field applies exactly at its lag, one edge earlier and
       one edge later giving a different result
   * - ``test=reset``
     - core resets in mid-traffic, outputs 0 from the first reset edge and the
       first window after the release

Sign-off is the installed ``signoff`` command, configured for each level. In CI
it runs the lock, design and bench checks at both levels, with mutants and
coverage, and its early checks on each level's placed database or synthesized netlist. The
project's own scripts cover what the command does not measure, namely a scan
shift simulation through every chain, a four-state Icarus run in which no
control output is unknown after reset, flat timing of the whole slice, the
SLVT share, the floorplan and scan targets of the placed design, the per-stage
table of worst path delays of the routed tile at SS, and the duplication
table. The measured figures stand in the run records and the README, not here.

RTL freeze
----------

The RTL of both levels is frozen as it stands at commit 497caf4, the last
commit that changed ``rtl/``. A later change to the RTL needs a reason from a
report, a review finding or a failing test, and is made as an ECO: a patch in
``eco/`` that make applies to a copy, so that the frozen design still rebuilds.
