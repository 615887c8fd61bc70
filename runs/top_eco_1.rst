top_eco_1: timing ECO on the routed top
=======================================

The routed top of this run came from the tile of tile_route_2, with the top's
M7 straps run to the die edge. Its own timer gave, after routing:

::

    ECO as routed          func  setup    -27.0 ps, hold    17.4 ps slow and     4.9 ps fast
    ECO as routed          shift setup   1627.1 ps, hold   -36.1 ps slow and   -52.7 ps fast

The shift misses are the scan inputs of the tiles and the one step from the
core tree into the ring tree. The flow repairs against its own constraints,
which time the scan ports with a multicycle and leave the shift phases out,
so nothing in the flow sees them. The functional setup miss is
``result_ready`` into the enables of the 542-bit output register.

The ECO stage (``flow/scu_top/eco.tcl``, ``make scu_top-eco``) reads the
finished top, extracts it, and times func and shift at the slow and fast
corners as four scenes at once. It sizes cells for setup, repairs hold in
both modes, gives spare slack back by threshold swaps within one footprint,
legalizes only the new and resized cells, routes their nets again and fills.
Two such rounds run, the second on the first one's routed result.

::

    ECO after hold repair  func  setup    -27.0 ps, hold    20.7 ps slow and     7.0 ps fast
    ECO after hold repair  shift setup   1627.1 ps, hold    11.1 ps slow and     1.6 ps fast
    ECO 1471 cells added, 680 cells resized or swapped
    ECO 2228 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    ECO after setup repair func  setup    -26.7 ps, ...             (second round)

Sign-off's slack check on the result, with its own extraction:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.026265 ns (at least 0), result_ready to
            u_merge.output_word[373]$_SDFFE_PP0P_/D; 246 of 15268 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup, func SS (ECO timer)
     - -27.0 ps
     - -26.7 ps
   * - Hold, func SS / FF
     - +17.4 / +4.9 ps
     - +20.6 / +7.1 ps
   * - Hold, shift SS / FF
     - -36.1 / -52.7 ps
     - +11.2 / +1.8 ps
   * - SLVT share of the top's cells
     - 43.9%
     - 42.2%

Three ways to close the remaining setup miss were tried and dropped. Setup
repair with buffering timed the wires that it split from estimates and took
itself back (RSZ-9930, WNS -63 ps timed in full). A rebuilt two-level tree
for the enable, in place of the five buffers in series that placement's
repair had left, came out 7 to 33 ps worse, because the enable's inverter
then drove six to nine large buffers and could not be resized in place.
Sizing alone gained 0.3 ps. The miss stands in ``signoff/pending``. The
path's budget is the cause: the input arrives at half the period after the
registers' mean clock arrival, which carries the late derate of about
615 ps of tree, while the capturing register gets the early one.
