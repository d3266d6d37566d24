Mafra-CDE slice interface
=========================

The slice has three functional interfaces. The sample stream enters and the
equalized lanes leave on ``core_clk``, without backpressure. The pass-through
also runs on ``core_clk``. The register port runs on ``cfg_clk`` with a request
and acknowledge handshake. Scan and the two resets complete the port list. The
function behind the ports, the swap schedule and the reset edges *a* and *r*
are defined in the specification. The pin edges, the port budgets and the
rules for driving the resets are given in the integration notes.


Slice ports
-----------

.. list-table:: Slice ports, in the order of the module header
   :header-rows: 1
   :widths: 18 12 8 16 46

   * - Port
     - Width
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - core reset, active low, synchronized inside
   * - ``cfg_clk``
     - 1
     - in
     -
     - register port clock, 4 ns
   * - ``cfg_rst_n``
     - 1
     - in
     - none
     - cfg reset, asynchronous, active low
   * - ``in_valid``
     - 1
     - in
     - ``core_clk``
     - input word valid
   * - ``in_data``
     - 768
     - in
     - ``core_clk``
     - 48 input samples, sample *n* at bits ``16n+15:16n``
   * - ``out_valid``
     - 1
     - out
     - ``core_clk``
     - output word valid
   * - ``out_data``
     - 320
     - out
     - ``core_clk``
     - 16 output lanes, lane *j* at bits ``20j+19:20j``
   * - ``pt_in_data``
     - 640
     - in
     - ``core_clk``
     - pass-through input
   * - ``pt_out_data``
     - 640
     - out
     - ``core_clk``
     - pass-through output
   * - ``reg_req``, ``reg_write``
     - 1, 1
     - in
     - ``cfg_clk``
     - access request, 1 for a write
   * - ``reg_addr``
     - 8
     - in
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``cfg_clk``
     - access performed
   * - ``reg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data
   * - ``scan_en``
     - 1
     - in
     - none
     - 1 in ``shift`` mode
   * - ``scan_in``
     - 37
     - in
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - 37
     - out
     - chain's clock
     - scan chain outputs

A word is taken at every ``core_clk`` edge at which ``in_valid`` is 1, and
``in_data`` is ignored when it is 0. ``out_valid`` is 1 for exactly one cycle
per accepted word, 11 edges after the word was sampled, and ``out_data`` is 0
whenever ``out_valid`` is 0. ``pt_out_data`` at edge *n* + 2 equals
``pt_in_data`` at edge *n* in every cycle. Scan chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``, with the chains numbered as in the
specification, section "Modes, scan and clock gating".


Tile ports
----------

Every tile port is on ``core_clk``. The tile's boundary budgets are given in
the specification, section "Timing budgets".

.. list-table:: Tile ports, in the order of the module header
   :header-rows: 1
   :widths: 22 26 8 44

   * - Port
     - Width
     - Dir
     - Note
   * - ``core_clk``
     - 1
     - in
     -
   * - ``core_rst_n``
     - 1
     - in
     - synchronous, active low, timed as data
   * - ``win_valid``
     - 1
     - in
     -
   * - ``win_data``
     - 528
     - in
     - *w*\ [*k*] at bits ``16k+15:16k``
   * - ``act_index``
     - 68
     - in
     -
   * - ``act_coef``
     - 16 x ``NUM_CLUSTERS`` (96 at six)
     - in
     -
   * - ``act_sum_shift``
     - 3
     - in
     -
   * - ``act_out_shift``
     - 4
     - in
     -
   * - ``out_valid``
     - 1
     - out
     -
   * - ``out_data``
     - 20
     - out
     - I in bits 9:0 and Q in bits 19:10
   * - ``scan_en``
     - 1
     - in
     - held by case analysis
   * - ``scan_in``
     - 2
     - in
     -
   * - ``scan_out``
     - 2
     - out
     -

A window sampled at edge *t0* with ``win_valid`` at 1 gives ``out_valid`` at 1
and its result on ``out_data`` at edge *t0* + 10, computed with each ``act_*``
field as it was at edge *t0* + lag, with the lags of the specification's table
"Configuration lag at the tile pins". At every edge at which ``core_rst_n`` is
sampled low, the valid flops and the output register are cleared, so the
first window accepted after a reset is the one sampled at the first edge at
which ``core_rst_n`` is sampled high.


Register port
-------------

Protocol
~~~~~~~~

You start an access by driving ``reg_req`` to 1 with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and you hold all four until you sample
``reg_ack`` at 1. The slice performs the access at a rising edge of ``cfg_clk``
at which the port is open, ``reg_ack`` is 0, ``reg_req`` is 1 and the access is
not held back by a swap. A read returns the register's value from just before
that edge, and a write takes effect at that edge. ``reg_ack`` is then 1 for
exactly the following cycle, with ``reg_rdata`` carrying the read data, or 0
for a write. ``reg_rdata`` is 0 whenever ``reg_ack`` is 0.

At the edge at which ``reg_ack`` is 1 the slice ignores ``reg_req``. You drop
the request, or present the next access, after you have sampled the
acknowledge, so the port takes at most one access every second cycle. A
request that you keep high through the acknowledge is performed again two
edges later.

.. list-table:: Two accesses back to back
   :header-rows: 1
   :widths: 10 30 30 30

   * - Edge
     - Requester before the edge
     - Slice at the edge
     - ``reg_ack``, ``reg_rdata`` after the edge
   * - *e*
     - ``reg_req`` 1, access A
     - performs A
     - 1, read data of A or 0
   * - *e* + 1
     - still A, ignored
     - samples nothing, since ``reg_ack`` is 1
     - 0, 0
   * - *e* + 2
     - ``reg_req`` 1, access B
     - performs B
     - 1, read data of B or 0
   * - *e* + 3
     - B, or ``reg_req`` 0
     - samples nothing
     - 0, 0

An access that the slice holds back simply sees no acknowledge, and it is
performed at the first edge at which none of the conditions above holds it.

``reg_ack`` and ``reg_rdata`` have no reset of their own. They are loaded at
every edge, and a closed port or a low ``reg_req`` loads them with 0. They are
therefore 0 from edge *a* + 2 of a cfg reset, and from the first edge after
power-up at which ``reg_req`` is sampled at 0. At power-up, keep ``reg_req`` at
0, and ignore ``reg_ack`` and ``reg_rdata``, until ``cfg_rst_n`` has been low
for three ``cfg_clk`` cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reserved bits read 0 and writes to them are
ignored. Accesses to unlisted addresses are acknowledged at once, read 0 and
are otherwise ignored. That includes ``COEF`` addresses at or above
``NUM_CLUSTERS`` (0x0E and above at six clusters).

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - W
     - reads 0
     - bit 0 ``SWAP``. Writing 1 starts a swap. Writing 0 does nothing
   * - 0x01
     - ``STATUS``
     - R, W1C
     - see below
     - bit 0 ``SWAP_PENDING``, bit 1 ``CORE_IN_RESET``, bit 2
       ``CORE_RESET_SEEN``
   * - 0x02
     - ``SHIFT``
     - RW shadow
     - 0x00000000
     - bits 2:0 ``SUM_SHIFT``, bits 11:8 ``OUT_SHIFT``
   * - 0x04
     - ``INDEX0``
     - RW shadow
     - 0xFFFFFFFF
     - index of tap *t* (0 to 7) in bits 4t+3:4t
   * - 0x05
     - ``INDEX1``
     - RW shadow
     - 0xFFFFFFFF
     - index of tap *t* (8 to 15) in bits 4(t-8)+3:4(t-8)
   * - 0x06
     - ``INDEX2``
     - RW shadow
     - 0x0000000F
     - index of tap 16 in bits 3:0
   * - 0x08 + *c*
     - ``COEF``\ *c*
     - RW shadow
     - 0x00000000
     - for *c* < ``NUM_CLUSTERS``, bits 7:0 C_I and bits 15:8 C_Q

The shadow registers are the shadow bank itself. The staging and active banks
cannot be read, and a configuration is active only after a swap.

Status register
~~~~~~~~~~~~~~~

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``SWAP_PENDING``
     - 1 while ``swap_req`` or the synchronized acknowledge is 1, from the
       cycle after a swap is performed until the cfg side has seen the core's
       acknowledge fall
   * - 1
     - ``CORE_IN_RESET``
     - the internal core reset, synchronized into ``cfg_clk``. It follows the
       core two to three ``cfg_clk`` edges late and can miss a core reset
       shorter than a ``cfg_clk`` cycle
   * - 2
     - ``CORE_RESET_SEEN``
     - a sticky bit OR the synchronized core reset flag. The sticky bit is set
       while the synchronized flag is 1 and cleared by a write with bit 2 at 1
       performed at an edge at which the synchronized flag is 0

Writes to bits 0 and 1 are ignored. A write of 1 to bit 2 while the
synchronized flag is 1 has no effect, and the bit reads 1 afterwards. The flag
is set by the core reset and falls only once the core has seen the cfg side's
copy of a sample taken after the flag was set, at ``core_clk`` edge *r* + 28
of the core reset at the earliest (specification, "Core reset flag"), so a write of 1 takes effect only about ten ``cfg_clk`` cycles after
the core reset ends. Step 5 below catches a write that came
too early.

A cfg reset clears the sticky bit and the synchronizers. From the first access
after it, ``CORE_IN_RESET`` reads the core as it stands and
``CORE_RESET_SEEN`` reads 1 if the core's flag is still set. After power-up
with both resets, ``CORE_RESET_SEEN`` reads 1 until you clear it, because the
core has been reset.

Loading a configuration
~~~~~~~~~~~~~~~~~~~~~~~

1. Write 1 to ``STATUS`` bit 2 to clear an earlier record.
2. Write ``SHIFT``, ``INDEX0`` to ``INDEX2`` and ``COEF0`` to
   ``COEF(NUM_CLUSTERS-1)``.
3. Write ``CONTROL`` with bit 0 at 1.
4. Read ``STATUS`` until ``SWAP_PENDING`` is 0. A shadow write or a swap that
   you present earlier simply waits for the swap.
5. Read ``STATUS``. If ``CORE_RESET_SEEN`` is 1, a core reset may have cleared
   the active bank since step 1, so start again. A core reset shows there
   from the third ``cfg_clk`` edge after the core flag is set (two
   ``core_clk`` edges after ``core_rst_n`` is sampled low), or the fourth if
   the synchronizer's first stage misses it, so one asserted within about
   three ``cfg_clk`` cycles before this read shows only at a later read.

A cfg reset clears the shadow bank and leaves the active bank running, so
after a cfg reset you write the whole configuration again before the next
swap.


Resets at the ports
-------------------

The specification's reset tables give, for each reset, the last edge at which
a port takes a transfer, the edges at which it takes none and the first edge at
which it takes one again. The core reset never touches the register port or
the pass-through, and the cfg reset never touches the sample ports, the
outputs or the pass-through. A port whose logic is in reset takes no transfer.
The sample input drops the words offered then, because it has no
backpressure, while the register port leaves a request unacknowledged until it
can perform it.


Where requests meet
-------------------

The table gives the outcome wherever a register access, a swap, traffic and
the resets can meet on one register, bank or port. Only one access can be
performed at an edge, so two accesses never meet at the port itself.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write to ``SHIFT``, ``INDEX*`` or ``COEF*`` while ``SWAP_PENDING`` is 1
     - Held back with no acknowledge. It is performed at the first edge at
       which it is presented, the port is open and a read of ``SWAP_PENDING``
       at that edge would return 0, and acknowledged in the next cycle. The
       swap in progress does not see it.
   * - ``CONTROL`` write with bit 0 at 1 while a swap is pending
     - Held back as above, then starts a new swap of the shadow bank as it
       stands then.
   * - ``CONTROL`` write with bit 0 at 0 during a swap
     - Performed at once and does nothing.
   * - Read of any address during a swap
     - Performed at once. Shadow registers return the values that the swap is
       making active, and ``STATUS`` returns ``SWAP_PENDING`` at 1. The order
       of the read and the swap is free.
   * - ``STATUS`` write during a swap
     - Performed at once. Bits 0 and 1 are ignored and bit 2 follows its rule.
       The write and the swap touch nothing in common, so their order is free.
   * - Unlisted address during a swap
     - Performed at once, reads 0, writes are ignored.
   * - Swap written while the core is in reset
     - Performed and acknowledged as usual, and the swap stays pending.
       ``SWAP_PENDING`` stays 1 through the core
       reset and shadow writes wait. If the request has reached the core by
       the release, the core copies at *C* = *r* + 2 with boundary word
       *T* = *r* + 3, and the word sampled at *r* + 2 uses the reset
       configuration.
   * - Core reset during a swap, before the core has raised its acknowledge
     - The staging and active banks return to reset values and the swap steps
       stop. The request is still high, so the core copies the shadow bank
       again after the reset, as in the row above. ``CORE_RESET_SEEN`` is set.
   * - Core reset during a swap, after the core has raised its acknowledge
     - The swap completes at the register port as usual and is not copied
       again. The active bank stays at reset values, ``CORE_RESET_SEEN`` is
       set, and you load the configuration again.
   * - Cfg reset during a swap, core running
     - ``swap_req`` and the cfg side's synchronizers clear at *a* + 2 and the
       shadow bank at *a* + 4. The core has copied the bank by then, or copies
       the old bank before the clear reaches it, and loads the active bank.
       It acknowledges only a request that is still 1 at the core when its
       steps end, and drops that acknowledge once the request is low, so a
       swap that you write after the reset is carried out in full.
   * - Cfg reset during a swap, core in reset
     - If the request falls before the core leaves reset, the swap is lost and
       the core reset is recorded in ``CORE_RESET_SEEN``. Otherwise it is
       carried out as in the row above.
   * - Core reset during a register access
     - No effect on the access. An access held back by a swap waits until the
       swap has completed after the core reset.
   * - Cfg reset during a register access
     - An access performed at *a* + 1 or earlier is acknowledged in the next
       cycle, and a shadow write made then is cleared at *a* + 4. A later
       access gets no acknowledge. If you keep presenting it, it is performed
       at *r* + 4, or later if a swap holds it back, on the reset register
       values.
   * - Core reset during traffic
     - Words in flight and words offered during the reset are lost or dropped
       as the specification's core reset table gives, and the outputs are 0
       until the first word accepted after the reset comes out. The
       pass-through and the register port carry on.
   * - Cfg reset during traffic
     - No effect on the samples, the outputs, the pass-through or the active
       configuration.
   * - Word in the first cycle after a core reset
     - The word sampled at *r* + 2 is accepted and computed with the reset
       configuration, so its output is 0 with ``out_valid`` at 1. A swap
       pending through the reset makes the new configuration active from the
       word sampled at *r* + 3. The register port is open throughout.
   * - Access in the first cycle after a cfg reset
     - The access at *r* + 4 is performed. ``STATUS`` returns valid
       synchronized bits, and shadow registers read their reset values. A
       shadow write or a swap there is held back while ``SWAP_PENDING`` is 1.
   * - Core reset within a cfg reset
     - The core's flag stays set until the cfg side has seen it, so a
       ``STATUS`` read at *r* + 4 of the cfg reset returns ``CORE_RESET_SEEN``
       at 1.
   * - ``STATUS`` bit 2 written with 1 while the synchronized flag is 1
     - No effect, and the bit reads 1.
   * - Pass-through across either reset
     - Not affected. ``pt_out_data`` is ``pt_in_data`` of two edges earlier
       in every cycle.
