tile_route_2: finer strap pitch, and hold margin for the top's shift skew
=========================================================================

The whole sign-off run of tile_route_1 missed the tile's share of the drop:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.522 % (at most 0.4), 3.65 mV at clkbuf_3_1__f_clk
            fail drop/VSS: 0.47471 % (at most 0.4), 3.32 mV at clkbuf_sram_1_1

The worst nodes were three large clock buffers side by side on one M1 rail,
midway between M5 straps 5.4 um apart. The average drop was only 0.04%, so
the loss lay in the rails between straps, not in the straps. The M5 pitch is
now 2.7 um, and sign-off's drop check passed at 0.34% (VDD) and 0.31% (VSS).
The router still finished without violations.

Flat timing of the finished top then showed hold misses inside every tile in
shift mode, which the tile alone cannot see:

::

    Startpoint: u_tile_7/u_tile_ring.commit_seen$_SDFFE_PP0P_ (shift_clk0)
    Endpoint:   u_tile_7/u_tile_ring.u_ring_sync.stage[0][2]$_DFF_P_ (shift_clk0)
                             -85.4   slack (VIOLATED)

In shift mode the top feeds clk and ring_clk of a tile from one phase through
separate legs, and at the slow corner, derates included, the ring pin came
up to about 150 ps after the core pin. The tile's flow constraints now give
the crossings from clk to ring_clk 130 ps of hold uncertainty, and those from
ring_clk to clk 40 ps, so that the tile's hold repair pads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_1
     - tile_route_2
   * - Drop, VDD / VSS (sign-off)
     - 0.52% / 0.47%
     - 0.34% / 0.31%
   * - Flat shift hold at SS, worst in a tile
     - -85.4 ps
     - met (+5.0 ps over the whole flat design)
   * - Flat shift hold at FF, worst in a tile
     - -51.8 ps
     - met (the worst flat path is now at the top's ports)
