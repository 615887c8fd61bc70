ir_maps_1: inputs of the project's own drop analysis
====================================================

The functional drop of handoff_1 was over both levels' shares, while
sign-off's drop check of the same layouts passed at about half the figure.
The inputs of ``scripts/static_ir.tcl`` were checked one at a time on the
layouts of tile_route_2 and top_eco_1 (commit de376b0), each session on
three threads. The final figures come from ``make handoff`` with the scripts
of commit 32b2ae8, which wrote and checked every view of both levels in
184 s.

Causes
------

Activity. The load had every data input toggling in half the core cycles.
It now comes from the bench's ``workload`` test, dumped as SAIF from 1,500
to 5,000 ns, where ingress and all 64 SRAMs are busy in every cycle. The
bench was built from commit 6b71d67, whose RTL the top's synthesis record
matches, since the working tree's merge stage has changed since. Every one
of the 5,089 tile registers and 5,257 top registers took its RTL signal's
rate. The tile's load fell from 57.7 to 44.5 mW before the factor, and the
top's total from 637.3 to 504.8 mW at 1.25 times. The eight tiles drew
57.1 to 58.5 mW in the power report, so the heaviest (tile 5) is taken.

Corner. The analysis already ran at TT (0.7 V, 25 C), the corner of the
0.7 V supply, and stays there. With the same activity the tile draws
40.2 mW at SS and 51.7 mW at FF, against 44.5 mW at TT.

Wire resistance. The kit's LEF gives no layer or via a resistance. The
script took M1 to M7 from the platform's RC file, which holds placement
estimates fitted to signal nets (M1 0.0704 per um against 0.0313 in the
kit's extraction rules), and set M8 and M9 to 0.01 where the rules give
8.45e-3 and 8.89e-3. Every metal now comes from the extraction rules. M8
and M9 alone took the top from 2.378% to 2.246% (VDD) and from 2.529% to
2.386% (VSS). The vias keep the RC file's figures, the only ones in the kit.

Tile spread. The top shared each tile's power evenly over its 425 feed vias
of each net. The tile's session now writes a power map in squares of 5 um,
and each square feeds from the nearest via.

Feed points. Each of the four points under a bump tied a 1 um square of the
M9 strap, so a bump fed less of the strap than its 16 um pad touches. Each
point now ties a square as wide as the spacing of the points on its strap
(4 um under a bump, 1 um along the tile's pins).

::

    PASS scu_tile VDD: 55.60 mW, worst drop 2.45 mV, 0.350% of 0.70 V (at most 0.5%), at clkbuf_3_3__f_clk (110.2680, 80.7300)
    PASS scu_tile VSS: 55.60 mW, worst drop 2.34 mV, 0.334% of 0.70 V (at most 0.5%), at clkbuf_3_3__f_clk (110.2680, 80.4600)
    PASS scu_top VDD: 505.00 mW, worst drop 13.10 mV, 1.871% of 0.70 V (at most 2.5%), at clkbuf_leaf_4_clk_stop_a_net_12 (46.0620, 182.7900)
    PASS scu_top VSS: 505.00 mW, worst drop 14.10 mV, 2.014% of 0.70 V (at most 2.5%), at clkbuf_leaf_65_clk_stop_a_net_12 (85.2660, 181.9800)

Figures
-------

Worst node of each rail in functional mode at 1.25 times the load, each
step added to those above it:

.. list-table::
   :header-rows: 1

   * - Step
     - Tile VDD
     - Tile VSS
     - Top VDD
     - Top VSS
   * - Before (handoff_1)
     - 0.610%
     - 0.483%
     - 2.843%
     - 2.886%
   * - Workload activity
     - 0.496%
     - 0.464%
     - 2.378%
     - 2.529%
   * - TT kept
     - 0.496%
     - 0.464%
     - 2.378%
     - 2.529%
   * - Metals from the extraction rules
     - 0.350%
     - 0.334%
     - 2.029%
     - 2.114%
   * - Tile power map at the top
     - 0.350%
     - 0.334%
     - 1.943%
     - 2.088%
   * - Feed points cover the strap
     - 0.350%
     - 0.334%
     - 1.871%
     - 2.014%
   * - Sign-off (tile_route_2, signoff_2)
     - 0.34%
     - 0.31%
     - 1.32%
     - 1.25%

Shift mode takes the same resistances, tile spread and feed points, so its
figures changed too: the tile from 0.052% and 0.046% to 0.039% and 0.036%,
the top from 0.387% and 0.427% to 0.316% and 0.336%. ``make shift-ir`` and
``make shift-ir-cases`` passed, and so did ``make ir-func-cases``, whose
cases reject a workload table without the lanes, without one input or
without its period, a tile map without its outline, and a window that
takes in the idle start of the run.

The tile now agrees with sign-off within 0.03 points. The top is still 0.55
points over it on VDD and 0.76 on VSS. Its worst nodes are the top's own
cells in stop A, at the west end of the spine, not the tile feeds (1.57% on
both rails). No further cause was found on the project's side, and nothing
was tuned to close the gap. The bench was also built in Verilator with the
same harness, and its dump gave the same toggle counts. ``make ir-func-cases``
is not yet a CI step.
