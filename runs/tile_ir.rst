Tile static IR drop
===================

The tile's drop analysis in sign-off is fed only where the slice's M8 straps
reach the tile's M5 stripes through their via stacks. With the slice's grid of
tile route 3's era (M8 straps 10.8 um apart), ``scripts/tile_feed_points.tcl``
finds 121 such points on each rail, 11 stripes by 11 straps. The tile's full
sign-off run on route 3 then failed ``ir`` against the tile's 0.5% share of
the 3% limit::

    fail drop/VDD: 0.917 % (at most 0.5), 6.42 mV at clkbuf_2_1__f_g_tap[7].u_tap.capture_clk (21.384, 8.91)
    fail drop/VSS: 0.93014 % (at most 0.5), 6.51 mV at clkbuf_0_g_tap[2].u_tap.add_clk (19.44, 10.26)

Both worst points lie at clock buffers of the capture and pre-add stages near
the south pins, midway between stacks. The same analysis fed over the whole
M5 stripes, as the tile's pins, had read 0.358% and 0.428%, so about half of
the drop lies along the stripes between the stacks and half in the rails and
the M2 to M5 stacks of the tile itself.

A scratch run of the ``ir`` check alone fed each rail also at the points
5.4 um above the real ones, as M8 straps at half the pitch would give (231 and
242 points after dropping those beyond the stripes' ends):

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD drop
     - VSS drop
   * - whole M5 stripes
     - 0.358%
     - 0.428%
   * - stacks, straps every 10.8 um (sign-off run)
     - 0.917%
     - 0.930%
   * - stacks, straps every 5.4 um (scratch)
     - 0.445%
     - 0.550%

Halving the strap pitch over the tiles brings VDD under the limit and VSS to
within 0.05 points of it. The next pass should halve the slice's M8 pitch over
the tile row and relieve the VSS current at the add-stage clock root, by a
wider M5 VSS stripe or by spreading that root's buffers. The slice's share of
the drop has not been measured.
