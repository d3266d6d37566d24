Flat timing 1
=============

The first flat timing of the slice in OpenSTA, with the 16 tiles as the
routed tile's netlist and parasitics from its sign-off run (tile route 3) and
the slice as its global-route database (slice route 1, stage 5_1). The slice
has no detailed route yet, so ``scripts/slice_estimated_views.tcl`` wrote its
netlist and the parasitics that OpenROAD estimates from the global routes, and
``scripts/flat_timing.sh`` read them through its overrides (the make target is
``flat-timing-estimated``). Each corner and mode ran in its own session, two at
a time, in 6 to 11 minutes each with 470,232 instances.

The slice was built against a snapshot of the placed tile's views, which have
no clock tree inside the tile and no hold delay cells at its pins. This run is
therefore the first to see the tiles as they are routed.

Results
-------

.. list-table:: Worst slack (ps), sign-off SDC of each mode
   :header-rows: 1

   * - Mode, corner
     - Setup into tiles
     - Hold into tiles
     - Setup out of tiles
     - Hold out of tiles
     - Setup, all paths
     - Hold, all paths
   * - func, SS
     - -451.9
     - +44.0
     - +255.6
     - +60.5
     - -451.9
     - +12.2
   * - func, FF
     - -107.3
     - +6.7
     - +351.0
     - +35.4
     - -107.3
     - -14.8
   * - shift, SS
     - +1,168.9
     - +99.6
     - +1,196.2
     - +95.4
     - +1,078.4
     - -122.1
   * - shift, FF
     - +1,437.2
     - +31.0
     - +1,480.9
     - +54.9
     - +1,335.1
     - -92.7

Cause
-----

The worst setup path runs from an input port register into lane 0's window
capture. Inside the tile the window pin first meets a hold delay cell, and the
slice's last window repeater drives it through a long wire, so the delay cell
sees a slow edge and takes 568.8 ps at SS::

     4   61.0   25.9  103.1 1030.0 v wire66680/Y (BUFx16f_ASAP7_75t_R)
     4   56.5   41.1  286.8 1316.9 v wire66679/Y (BUFx16f_ASAP7_75t_R)
     1    1.1   69.9  568.8 1885.6 v g_lane[0].u_tile/hold2164/Y (HB4xp67_ASAP7_75t_R)
     1    1.9   17.2   39.8 1925.4 v g_lane[0].u_tile/input449/Y (BUFx2_ASAP7_75t_L)
                            -451.9   slack (VIOLATED)

The tile adds its delay cells because its input budget has a minimum delay of
0 against the mean clock arrival at its registers, so about a thousand window
inputs get HB4 cells. The slice's placed tile views carry neither these cells
nor the tile's clock insertion (213 ps from the pin on this path), so the slice's own repair did
not see the path. The capture clock also reaches the tile's registers 90 ps
before the launching register's, because the slice balanced the tile clock
pins against an insertion of 0.

The worst hold paths lie inside the slice (``u_reg_port.swap_req`` into the
first stage of its synchronizer in shift mode, and a pass-through scan path at
FF), not across the tile boundary.

Next
----

The slice is to be rebuilt on the routed tile's views, so that its clock tree
takes the tile's insertion and its repair sees the delay cells. A minimum input
delay at the tile equal to the least arrival that the slice can give would
remove most of the tile's hold delay cells from the window path, and flat
timing would then confirm it. Not run: flat timing on a detailed-routed slice
with extracted parasitics.
