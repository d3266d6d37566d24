Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. The first
review gave rows 1 to 8, and a second review of the plan gave rows 9 to 13.
Rows 14 to 20 come from the review of the slice floorplan change that moved
the pass-through into a band north of the tiles.
Each row names the failing case, the fix now in the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument. A flow
or sign-off run that has not been made yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Duplicating every input register whose loads span more than 250 um puts
       each copy's input net next to its output net in the south strip. At the
       worst cut between tiles 1,350 to 1,600 wires then compete for about
       1,250 usable tracks, global routing overflows and the outline moves.
     - high
     - One register per sample drives a repeated line, and only registers that
       still miss slack after placement are copied. Copies' input nets are
       counted, the active configuration runs on M6 over the tiles, and the
       strip height (40 to 60 um) is set from the counts.
     - slice global route overflow and congestion map, and the duplication
       table (slice flow, not yet run)
   * - 2
     - In mid-traffic, the edge that first applies the core reset loads the
       last live result into the output data register while ``out_valid``
       falls, so ``out_data`` is nonzero with ``out_valid`` low for a cycle.
     - medium
     - The output register is cleared by the core reset and loads 0 whenever
       no valid word reaches it.
     - slice ``test=core_reset`` and ``test=gaps``, tile ``test=gaps``
       (``out_data`` checked every cycle)
   * - 3
     - With the cfg reset released and the core still in reset, a swap is
       acknowledged without loading anything, and every lane then outputs 0
       with ``out_valid`` high. A swap written just after the core reset is
       loaded or lost depending on the synchronizer's phase.
     - high
     - The core acknowledges a swap only after it has loaded the active bank,
       so a request pending through a core reset is carried out after it.
       ``STATUS`` reports the pending swap, the core reset and a sticky record
       of it.
     - slice ``test=swap_in_reset`` (copy at *r* + 2 after a swap written
       during a core reset, boundary word *r* + 3), ``test=reset_flag``, and
       ``test=regport`` for the status readback
   * - 4
     - Around a cfg reset a write can be acknowledged and then cleared, and
       after either reset the first words are dropped without a defined edge.
     - medium
     - Each port is closed while the logic behind it is in reset, and the
       specification gives the exact last and first accepting edges. The chip
       releases every slice's core reset on one edge, and the slice times
       ``core_rst_n`` as a ``core_clk`` input, setup and hold, to its core
       reset synchronizer. The synchronizers now also assert on a clock edge
       (row 10).
     - slice ``test=core_reset`` and ``test=cfg_reset``; the power-up order
       and the first edges after it in slice ``test=power_up``, which opens
       ``test=held_swap_cfg_reset``, ``test=swap_after_cfg_reset`` and
       ``test=held_write_core_reset``
   * - 5
     - A core reset of this slice that also resets the pass-through zeroes the
       other polarization's traffic, which the MIMO equalizer takes as samples.
     - medium
     - The pass-through has no reset and follows its input by two cycles
       whenever ``core_clk`` runs.
     - slice ``test=core_reset`` and ``test=cfg_reset``, with
       ``pt_out_data`` checked every cycle
   * - 6
     - With ``scan_en`` held in the flow's own constraints, the shift paths
       behind the clock gates get no hold repair, and sign-off then fails hold
       at FF between gated branches.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes hold it.
     - shift-mode hold at FF in tile and slice sign-off (not yet run), and the
       scan shift simulation through every chain (not yet run)
   * - 7
     - The slice's own cells, with blanket duplication, a reset on the
       pass-through and the port buffers, come to 14,000 to 15,000 against
       12,000 planned.
     - medium
     - Rows 1 and 5 remove about 3,000 flops and 2,100 gates. The
       specification tallies port buffers and repeaters, 11,000 to 12,000.
     - slice cell count after global placement, in the run table (not yet run)
   * - 8
     - Clock-gating stage 1 needs an ``in_valid`` enable across the 1 mm strip
       in one cycle, about 60 ps short at SS, or one gate near the pin feeding
       a gated tree balanced within 44 ps against ungated registers and the
       tile clock pins.
     - medium
     - Stage 1 is not gated. Gating starts at stage 2 inside each tile.
     - slice placed timing and the skew at port registers in slice sign-off
       (not yet run)
   * - 9
     - If the timer passed no clock through a gate whose test enable is held
       at 1, the shift mode would leave the scan paths of stages 2 to 10
       unchecked, and a small hold violation left by routing between two gated
       scan flops would reach silicon.
     - high
     - None in the design. The sign-off shift mode holds ``scan_en`` at 1 and
       times the gated registers through their gates at SS and FF: in the
       routed tile's shift run all 2,425 registers are clocked at both
       corners, and a gated path (``partial_carry_q_q[3]`` through
       ``u_compress_gate`` to ``partial_sum_q_q[2]/SI``) reads +22.1 ps of
       hold at SS and +8.0 ps at FF. The kit's clock gate model disables
       that edge when ``SE`` is held at 1, so the flat timing script reads a
       copy of the kit's sequential Liberty without that condition, and
       counts 0 of 41,420 registers without a clock in shift mode (35,584
       with the kit as shipped).
     - tile shift-mode sign-off at SS and FF on tile route 3; flat timing in
       shift mode on slice route 2
   * - 10
     - A reset that asserts asynchronously reaches the middle tiles before a
       clock edge and tiles 0 and 15 after it, so a valid word leaves with
       some lanes cleared, and part of the shadow bank can clear on the edge
       that raises a swap.
     - high
     - Fixed as built. Both resets assert and release through plain two-flop
       synchronizers, and every clear and port gate is driven from them on
       timed paths. The specification gives the edges.
     - slice ``test=core_reset`` (every lane cleared from *a* + 2, the word
       sampled at *r* + 1 dropped and the one at *r* + 2 accepted) and
       ``test=cfg_reset`` (a swap performed at *a* + 1 carried out with the
       bank as it was, the first access at *r* + 4). Reset paths in slice
       sign-off timing not yet run
   * - 11
     - A core reset of two core cycles clears the active bank between two
       ``cfg_clk`` edges, so the sticky bit stays 0 and the slice sends valid
       zeros with nothing to tell software. A core reset inside a cfg reset is
       lost the same way.
     - high
     - Fixed as built. A core flag set by the reset is held until the cfg
       side has seen it, also across a cfg reset: the echo to the core comes
       from a flop one edge behind the cfg synchronizer, which the cfg reset
       clears with it, and the core ignores the echo until a count of 26
       ``core_clk`` cycles after the reset has run out, so that it never
       clears the flag on the echo of a record made before the flag was set,
       also when a core reset starts while an earlier one is still being
       recorded. ``CORE_RESET_SEEN`` reads the sticky bit OR the
       synchronized flag, so the first read after a cfg reset already reports
       it.
     - slice ``test=reset_flag`` (a three-cycle core reset between two
       ``cfg_clk`` edges, a core reset inside a cfg reset read at *r* + 4,
       eight short core resets that start 0.10 to 1.15 ns after ``cfg_rst_n``
       falls read at *r* + 4, the same after 34 pairs of core resets whose
       first starts 3 to 19 ns before ``cfg_rst_n`` falls, write-one-to-clear
       during a long core reset) and ``test=regport``
       (``CORE_RESET_SEEN`` at the first access after power-up)
   * - 12
     - A cfg reset clears the shadow bank while the core copies it after a swap
       held through a core reset, or after a new request with a slow crossing,
       so a mixed configuration becomes active on live traffic.
     - medium
     - Fixed as built. The cfg reset clears the request two ``cfg_clk``
       cycles before the shadow bank, and every crossing is bounded at one
       ``cfg_clk`` period, so the last copy falls at least 2.2 ns before the
       cleared bank leaves. The core keeps its request synchronizer and
       ``swap_ack`` through a core reset and acknowledges only a request that
       is still raised. A swap is therefore never copied after its
       acknowledge, and no acknowledge from before a cfg reset can end a
       later swap.
     - slice ``test=cfg_reset`` (a swap performed at *a* + 1 carried out with
       the old bank), ``test=swap`` and ``test=regport`` (a shadow write and
       a second swap wait for the acknowledge). ``test=swap_in_reset`` starts a
       core reset at *C* + 9 (copied again after it) and at *C* + 10 (not
       copied again). ``test=held_swap_cfg_reset`` releases a core reset
       that held a swap at 16 points from 16.8 ns before to 14.8 ns after the
       cfg reset withdraws the request: the swap is carried out with the bank
       as written up to 1.3 ns after and lost from 2.2 ns after, never mixed.
       ``test=swap_after_cfg_reset`` cuts a swap at 14 points and writes the
       next swap at *r* + 4 or right after a new bank, with the core running
       and in reset: each second swap ends only with its own bank active.
       ``test=held_write_core_reset`` starts a core reset at 14 points from
       *C* + 10 to *C* + 36 under a held shadow write: never copied again, and
       the write joins the next swap. All three pass (``signoff run --only
       lock,design,bench,mutants,coverage`` at 5873832), and each fails on a
       scratch RTL copy with one fault. Crossing bounds: the shift mode's
       crossing paths in slice sign-off at d52540c
   * - 13
     - The tile's timing views carry no power, so a slice IR-drop analysis
       built from them loads the grid with the top's 3% of the cells only, and
       the two levels' results no longer add to the real drop.
     - medium
     - The slice analysis applies each tile's own TT workload current at its
       feed points and checks the total against 16 tiles plus the top.
     - slice power and IR-drop analysis after slice routing (not yet run)
   * - 14
     - The pass-through band is sized from raw tracks. In 24.24 um the supply
       stacks block 168 of 505 M4 tracks and 17 of 378 M6 tracks, and the
       router's 0.25 adjustment leaves 524 tracks for 640 bits. With M2 held
       back in the band, global route overflowed by 495 and 236 bits missed
       setup, the worst by 477 ps.
     - high
     - Fixed in the floorplan. The band is sized so that the 640 bits take at
       most two thirds of the M4 and M6 tracks that the supply leaves free
       (34.56 um; 483 of 724 M4 and 520 of 544 M6 tracks free, 64% taken),
       the pins sit only on free tracks, and the global route keeps four
       fifths of the band's M4 and M6 and routes the pass-through on M4 to M7
       only.
     - slice route 1, global route; slice route 2 (pin and floorplan logs)
   * - 15
     - Pass-through repeaters at 205 um spans on M4 miss setup even without
       M2: the 112 bits that run mostly on M4 reached -54 ps at global route.
     - high
     - Fixed. Both stages stand in the band, over the channels nearest a
       quarter and three quarters of the row, with one repeater between the
       west pin and stage 1, three between the stages and one before the east
       pin. The pass-through met setup at global route by +301.2 ps (slice
       route 4) and +267.7 ps (slice route 5); its setup in the sign-off
       runs is read in the slice's run records.
     - slice routes 4 and 5, global route
   * - 16
     - The configuration runs through up to 8 BUFx12f in series to lanes 0
       and 15, -39.6 ps at global route, while placement read +227 ps, so
       the duplication stage does not see it.
     - medium
     - Partly fixed. The configuration now gets one BUFx12f for each pair of
       tiles, which halves the chain. Copies of the active bank at the
       quarter points of the strip were proposed and are not built.
     - slice route 1, global route (configuration slack)
   * - 17
     - The strip's track check counts only the south-pin nets (579). With the
       171 configuration nets along the strip the worst cut takes 63% of the
       usable tracks against the 50% rule.
     - medium
     - Fixed. The floorplan script sizes the strip with the configuration
       in (52.92 um), and the power grid script checks the cut against the
       free tracks: 49% of 1,526.
     - slice floorplan log (strip figures in the run record); slice route 2
   * - 18
     - The requirements have the pass-through share M6 and M7 above the tiles
       with the distribution. After the change M6 over the tiles carries only
       the 64 tile scan wires. The physical track count (1,643 after the stack
       limit, against 876 nets) would allow the plan, and the cause is the
       router's model of M6 above the tile's full M5 obstruction.
     - high
     - Kept as a deviation from the requirements, with this row as its
       record. It costs 34.56 um of the die's 212.8 um of height (die
       1,124.3 by 212.8 um), as the specification states. A tile abstract
       with its real M5 shapes, which might restore the router's M6 capacity,
       has not been tried.
     - slice congestion study and slice route 1
   * - 19
     - ``scan_en`` reaches the far tiles 3.3 ns after its 1.6 ns input delay,
       -1,463 ps against the 4 ns shift period at global route. Sign-off holds
       ``scan_en`` by case analysis, so no sign-off check sees this path.
     - medium
     - The slice flow builds a ``scan_en`` tree of BUFx16f with 32 loads
       each (133 cells). The flat timing script has a ``scan_en`` mode with
       both clocks at 4 ns and ``scan_en`` free, which times it into every
       tile: +588.4 ps of setup and +769.7 ps of hold at SS, +1,023.6 and
       +546.5 ps at FF, worst into tile 15.
     - flat timing of slice route 2 with tile route 3, ``scan_en`` mode
   * - 20
     - The slice has 21,398 to 22,327 cells of its own against the planned
       12,000, most of them repeaters.
     - low
     - Kept as a deviation. The 12,000 of the requirements is an estimate.
       The specification states the top as synthesized (7,076 cells) and as
       placed with its repeaters, port buffers and clock tree (23,223 routed),
       under the 24,000 ceiling.
     - slice placement 2, slice route 1 and slice route 2; slice sign-off at
       d52540c for the synthesized count
