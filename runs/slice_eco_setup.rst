Slice ECO stage, setup swaps (slice route 6, ECO 2)
===================================================

Slice route 6's routed database (the one recorded in runs/slice_route6.rst,
built from the committed scripts in ``build/``), with the ECO stage of
0acafc3, then the names, final report and GDS stages, at eight threads, and a
sign-off run of the slice with ``--only`` (listed below). The layout is slice
route 6's: no wire moves in this stage.

Cause
-----

After detailed route, slice route 6's ECO stage read setup at SS -116.2 ps
(TNS -15,134 ps) on the window and configuration paths, whose cells were
mostly LVT: the stage only swapped cells towards RVT for hold, and SLVT stood
at 5.1% of the slice's cells against the requirements' 28%.

Fix
---

The ECO stage (``flow/slice/eco.tcl``) now first swaps cells on the failing
setup paths towards SLVT, pass by pass, each pass on timing recomputed from
the parasitics read anew, aiming at +10 ps; a swap stands only where it
helps its endpoint and leaves hold at every pin of the cell at 8 ps or more.
The hold swaps towards RVT follow, as before. A swap keeps every pin shape, so
the routing stays as it is.

- First version (target 0 ps, no rereading of the parasitics): 702 swaps;
  the stage's own report read -29.5 ps after them, the final report -42.1 ps
  (TNS -2,534 ps). Slack read in the session after swaps was 12.6 ps better
  than on a fresh session, hence the passes and the target.
- Committed version: passes of 929, 16 and 0 swaps (945), then the same 266
  hold swaps; SLVT 6.7% of the slice's own 20,702 cells.

Figures
-------

============================  ==========================  ==========================
Figure                        before (ECO stage report)   after (final report)
============================  ==========================  ==========================
setup at SS, func             -116.2 ps, TNS -15,134 ps   -42.1 ps, TNS -395.9 ps
hold at FF, func              -21.1 ps before its swaps   -6.9 ps, TNS -141.9 ps
setup at SS, shift            not reported                +1,163.8 ps
SLVT share                    5.1%                        6.7%
============================  ==========================  ==========================

Sign-off run
------------

``signoff run signoff/cdeq_slice.toml -j 4 --only lock,size,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
goals`` on this build (25 min, beside the third release run). Left out: the
function checks (the RTL is frozen and they pass in CI), gatesim, the DRC
deck (no wire moved from slice route 6, whose DRC the release run checks),
rebuilt, levels, faults and record. Verdict SIGNOFF FAIL, 19 checks passed::

    FAIL  slack        27 of 30 items passed
          hold/func/FF: -0.00028 ns, in_data[542] to in_data_q[542]; 1 of 16458 endpoints
          hold/shift/FF: the same endpoint
          setup/func/SS: -0.042099 ns, u_config.active_coef[91]/QN to
                         g_lane[14].u_tile/act_coef[91]; 121 of 16461 endpoints miss
    OPEN  electrical   slew/func/SS 809 pins over (worst wire85059/A 483.5 ps),
                       TT 368, FF 341; shift SS 491, TT 181, FF 170
    PASS  routing, lvs, equiv, rtl, crossings, clocks, ir, power, sdc, ...
    ERROR goals        the bench figures of its goals were not measured (bench not run)

- Setup: -42.1 ps at SS, the same as the flow's final report, against
  -231.5 ps for slice route 5 (1,849 endpoints). Of the 121 endpoints, by the
  flow's own reading: 75 window pins, 33 ``act_coef``, 9 ``act_index``, one
  ``act_out_shift``, two ``win_valid`` and the copy of ``in_data_q[303]``.
  TT and FF pass.
- Hold: one input port register misses by 0.28 ps at FF; its HB4 port buffer
  is already RVT, the slowest flavour the swaps have.
- Slew: 809 pins at SS (slice route 5: 2,137), the strip's long wires.
- The routing and LVS checks pass with the router's patches kept (the fix of
  1629a82), and equivalence passes with the input register copies and the
  swaps.

What remains is in the wires, not the drivers: the configuration chains'
spans and the window spans (runs/slice_route7.rst).

Repair with new cells on the routed layout: an attempt
------------------------------------------------------

``flow/slice/eco_route.tcl`` (not a stage of the flow) was run by hand on the
same ECO database, with the parasitics that the ECO stage extracted and the
flow's 320 ps slew limit: it opens the planned chains' nets to repair,
removes the fillers, starts an incremental global route, runs
``repair_design`` (911 slew misses, 486 buffers, 14 cells resized),
``repair_timing -setup`` (4 endpoints under its 5 ps margin on these
parasitics; not all mended, RSZ-0062) and ``repair_timing -hold`` (108
endpoints under 4 ps), moves the new cells into the nearest region or
channel as the placement stage does, legalizes only the new and resized
cells (580 new, 14 resized; at most 4.7 um moved), and routes again the nets
on their pins.

- First runs: the legalizer failed (DPL-0036) until new cells joined the
  regions; then the session crashed after legalization on cells that repair
  had removed, so no buffer is removed now; then the new cells were counted
  as resized fillers (they reuse the fillers' places in the database), so
  the count is taken after the fillers are removed.
- Four runs reached the detailed route. Its track assignment took the same
  148,801 vertical and 126,231 horizontal wires as slice route 6's full
  route, and the session reached 27 GB in the first iteration. Beside the
  third release run's sign-off, each was stopped before its first
  iteration ended, three times by a watch on free memory that protected the
  release run and once by hand. No figure of the repaired layout exists.

Next: find why the incremental detailed route takes every net (the wires
that ``global_route -end_incremental`` keeps, or the router's own choice of
nets), or run it alone on the machine, as a stage between the ECO stage and
the names stage.

Recorded figures
----------------

Three sign-off runs with ``--record`` and ``--only`` on this layout (slice
route 6 with the setup swaps, the tile's sign-off report of the third
release run beside it) renewed the slice's rows of ``runs/signoff.csv``:
``--only lock,design,bench,size,routing,power,slack,constrained,exceptions,parasitics,corners``
(setup -42.1 ps, hold -0.28 ps, 34,982 timed endpoints, wire length
2,137,261 um), then ``--only lock,design,bench,power`` once the tile's
report was in place: 373.9 mW, each tile counted at the 18.5 mW of its own
run (without that report the first run read 77.9 mW, the slice's own cells
alone), and ``--only lock,placement`` for the cell area (4,664.2 um2). The
rows before were slice route 5's.

A fifth run of ``eco_route.tcl`` reached the detailed route's first
iteration two minutes in, alone but for the CI dry run and the first of
those sign-off runs, and was stopped by the memory watch at 4 GB free.

Seventh run of the routed repair
--------------------------------

Run alone on the machine at eight threads, on slice route 6 with the ECO
stage of 431cd22 (clock leaf swaps), slew limit 320 ps, no hold repair:
``repair_design`` buffered 911 nets with 486 cells (500 cells new or
resized), the detailed route took every net again and ended with 0
violations after seven iterations (978 nets on new cells routed again);
the slice's own cells 21,188. A sign-off run with ``--only
slack,clocks,electrical,parasitics,corners,placement,routing`` on its
database (a configuration copy that differs only in the database path):

- routing, placement and clocks pass;
- slew: 444 pins over 320 ps at SS in func (was 809), worst 479.4 ps at
  ``config_repeater79004/A``;
- setup at SS: -181.0 ps on 158 endpoints (was -42.1 ps on 103),
  ``u_config.active_coef[44]`` to ``g_lane[14].u_tile/act_coef[44]``;
  hold passes;
- flat timing: func setup at SS -236.1 ps (was -172.5), the other runs
  pass, hold +6.2 ps at FF.

Not taken: the buffers halve the slew misses but cost the configuration
paths 139 ps, since repair placed them on the wire estimates of a session
that timed new nets without parasitics (EST-0027). The DRC deck and LVS
were not run on it.
