tile_route_1: the tile from synthesis to GDS
============================================

The tile was built from the RTL at commit dadf867 (16-entry reorder buffer,
per-group copies of the skip loop's selects) through clock tree, routing,
fill and GDS, and its final DEF and GDS were run through sign-off's layout,
timing, DRC and LVS checks with their own output folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func SS (ps)
     - Hold func / shift FF (ps)
     - clk mean / skew SS (ps)
     - Clock slew TT (ps)
     - Overflow / router violations
     - Cell area (um2)
     - SLVT
     - Hold buffers
   * - Clock tree (placement estimate)
     - -85.4, TNS -250
     - +5.8 / +6.2
     - 159 / 13
     - 37
     - n/a
     - 3,890
     - 7.9%
     - 801, 1.5% of area
   * - Global route (estimate)
     - +8.5
     - +7.3 / +8.7
     - 164 / 18
     - 43
     - 3 edges over by 1 track
     - 3,974
     - 3.3%
     - 1,462, 2.9% of area
   * - Routed and finished (extracted)
     - +11.8
     - +8.2 / +7.0
     - 153 / 17
     - 36
     - 0 violations
     - 3,974
     - 3.3%
     - 1,462, 2.9% of area
   * - Sign-off on the final files
     - +18.2
     - +7.7 / +6.8
     - 151 / 17 (34 in shift)
     - 35.6
     - 0 violations
     - 3,974
     -
     -

The finished tile has 25,309 cells and 4,792 core registers, and its
utilization is 63.7%. The -85 ps at the clock tree stage is expected: only
hold is repaired after the tree, and setup is repaired after global routing.

Six problems were found and fixed on the way.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - SRAM clock pins 80 ps after their registers, 2,355 hold buffers
     - The macros hung on one leaf, once on a gated branch
     - Each macro pair gets a two-buffer branch from one level above its
       nearest ungated leaf; the macros land within 3 ps of the registers
   * - Insertion delay 243 to 254 ps, over the tile's 170 ps share
     - The tree was built of RVT buffers
     - SLVT clock buffers, 151 ps at sign-off
   * - Shift hold -15.6 ps at FF between the two trees
     - The functional constraints drop hold on the clk and ring_clk
       crossings, so the flow never saw the single scan step between them
     - The flow's constraints restore those hold checks, and buffers at the
       ring tree's root put it about 20 ps ahead of the core tree
   * - 1,317 M4 wide-shape spacing markers
     - Macro pairs stood 20 nm apart
     - Pairs stand 72 nm apart
   * - Supply rails 23 nm outside the die
     - Channel rows reached above the macro row to the die edge
     - Those rows are removed
   * - Utilization 64.1%
     - Setup and hold were both repaired after the tree, with a 10 ps hold
       margin
     - Hold only after the tree, with a 5 ps margin: 63.7%

Three gcell edges stay one track over the global router's derated capacity
at macro-pin corners under dense supply vias. Thinner cells at the channel
mouths, a smaller derate and more congestion iterations did not remove
them, and none of those was kept. Detailed routing is clean. Setup at SS is
the thinnest margin, 18 ps.
