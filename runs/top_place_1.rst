top_place_1: first placement of the top
=======================================

The top was synthesized, floorplanned and placed at full size against an
abstract of the placed tile (tile_place_1), with timing models of the tile
at slow, typical and fast written from that placement. Slack is before
clock tree synthesis and before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 754.49 x 316.44 um (2.38:1)
   * - Spine
     - 54 um (45 um gave about four times the overflow)
   * - Channels between tiles
     - 2.16 um
   * - Cells
     - 17,708 after synthesis, 29,830 after placement (12,166 buffers)
   * - Scan flops
     - 5,089 against the tile's 4,524 (12.5% over)
   * - WNS, TNS func at SS
     - -1,224 ps, -124 ns
   * - Worst shift setup, hold
     - +1,667 ps, +22.5 ps
   * - Global route overflow
     - 2,227 (M2 782, M4 740, M6 704), 0.1% of the die, worst 116% at stop B
   * - Static drop estimate, VDD and VSS
     - 1.62% and 1.25% at the tiles' straps, 1.84% and 2.19% at the group
       clock muxes

The functional misses have four causes. The scan ports were not gated in
the RTL, so functional timing saw paths from ``scan_in`` into the far tiles
and from their ``scan_out`` to the ports (37 ns of the TNS). The
synchronized core reset reaches stop B and the far tiles in one cycle
(-356 ps). The popcount of the result word starts at the output register
and crosses the west end of the spine (-263 ps). The ingress data register
at stop A feeds stop B and tiles 1 and 6 across about 200 um (-214 ps),
which one pass of timing repair cleared in an earlier trial.

The fixes that followed are RTL changes: the scan ports are gated by
``scan_en`` and ``scan_clk_out`` by ``test_mode``, stop B gets its own copy
of the core reset, and the popcount moves off the output register's path.
The scan flop excess is taken up by the tile's deeper reorder buffer
(sixteen entries).

The drop estimate was made with ``make scu_top-ir-early`` from the real
bump feed points (90 bumps of 16 um, four feed points each on the M9 strap
of the bump's own net), at TT and 0.7 V, with each tile drawing 49.2 mW
(29.2 mW of logic and eight macros at 2.5 mW). It supports the split of
2.0% for the top and 0.4% for a tile, except at the group clock muxes,
which drive whole clock nets without a tree before clock tree synthesis.
The drop is to be measured again once the trees are built.
