handoff_1: first hand-off of both levels
========================================

``make handoff`` ran with the scripts of commit d293c35 on the layouts of
tile_route_2 and top_eco_1 (commit de376b0), at four threads, and took
163 s. Every view of both levels was written and passed its check. The
top's GDS places the tile eight times, with 343,088 shapes of its own and
227 cells below it. The SRAM cell
is empty in both GDS files, since the kit has no layout for it.

::

    handoff: scu_tile      46800428  ./scu_tile.gds
    handoff: scu_tile       147711  ./scu_tile.lef
    handoff: scu_tile      1900437  ./scu_tile_slow.lib
    handoff: scu_top     126698178  ./scu_top.gds
    handoff: scu_top        223168  ./scu_top.lef
    handoff: scu_top       3106610  ./scu_top_slow.lib
    handoff: scu_top     108334027  ./scu_top.spef

The functional drop at 1.25 times the heaviest load is over the levels'
shares:

::

    FAIL scu_tile VDD: 72.10 mW, worst drop 4.27 mV, 0.610% of 0.70 V (at most 0.5%)
    PASS scu_tile VSS: 72.10 mW, worst drop 3.38 mV, 0.483% of 0.70 V (at most 0.5%)
    FAIL scu_top VDD: 637.00 mW, worst drop 19.90 mV, 2.843% of 0.70 V (at most 2.5%)
    FAIL scu_top VSS: 637.00 mW, worst drop 20.20 mV, 2.886% of 0.70 V (at most 2.5%)

.. list-table::
   :header-rows: 1

   * - Drop, worst node
     - Tile VDD
     - Tile VSS
     - Top VDD
     - Top VSS
   * - Functional at 1.25 x, hand-off
     - 0.610%
     - 0.483%
     - 2.843%
     - 2.886%
   * - At 1.25 x, sign-off (signoff_2)
     - 0.34%
     - 0.31%
     - 1.32%
     - 1.25%
   * - Shift, hand-off and ``make shift-ir``
     - 0.052%
     - 0.046%
     - 0.387%
     - 0.427%

The shift figures are the same as those of ``make shift-ir`` before the
drop script took functional mode. The functional figures disagree with
sign-off's by about a factor of two, and the cause is not traced. The
hand-off's load is the routed netlist at TT with every data input toggling
in half the core cycles and each SRAM at 2.5 mW: 57.7 mW a tile and
48.4 mW in the top's own cells, before the factor.

The top's port timing from its own model followed its netlist within
2.2 ps in every port group at SS and at FF. Every case of
``make handoff-cases`` was rejected on its expected failure. Timing of the
models in shift mode was not written or checked.
