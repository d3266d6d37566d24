Slice ECO stage: the router's patches
=====================================

Slice route 5 was the first slice route with the post-route ECO stage. Its
sign-off, recorded at 83621ce and repeated in the second release run
(runs/release_try2.rst), failed three layout checks that slice route 4 had
passed, although the detailed router ended with no violation:

- routing: minimum area on M2 to M6 (23,315, 3,815, 8,409, 12,012 and
  1,845), corner spacing on M2 to M7 (77, 1,293, 2,308, 1,685, 76 and 12) and
  20 end-of-line misses on M4, most of them near the south centre, where the
  input port registers and the configuration banks are densest;
- drc: V1.M2.EN.2 19,926, M3.S.6 954, M2.S.6 73, M4.S.2 4, V1.S.3 2;
- drc and lvs: one M2 shape of the database, at 559.734 48.483 um, missing
  from the GDS.

Sign-off's routing check also noted that no wire of the database had a
patch.

Cause
-----

The detailed router adds small patches to short wire pieces to meet the
minimum area and enclosure rules. Parasitic extraction drops them from the
session that runs it, so the tile's flow extracts in a session that never
writes its database. The slice's ECO stage extracted the routed layout in
its own session and then wrote ``5_2_eco.odb`` from it. Counted with
``odb::dbWireDecoder`` on the second release run's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Routed nets
     - Patches
   * - ``5_2_route.odb`` (detailed route)
     - 23,678
     - 67,318
   * - ``5_2_eco.odb``, ECO stage at 0cacde8
     - 23,678
     - 0
   * - ``5_2_eco.odb``, ECO stage at 1629a82, same routed database
     - 23,678
     - 67,318

Fix
---

The ECO stage (``flow/slice/eco.tcl``) now runs the extraction
(``flow/slice/extract.tcl``) as a separate OpenROAD session that writes
only the SPEF, and reads that SPEF before its swaps. On the second release
run's routed database the stage's figures are unchanged: extracted setup at
SS -215.2 ps, hold at FF -15.1 ps before the swaps, the same 153 threshold
swaps, -9.3 ps after them.

Sign-off
--------

The rows of ``signoff/pending`` for routing, DRC and LVS stay until a full
sign-off run passes them.
