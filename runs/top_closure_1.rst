top_closure_1: closing the top's setup, cell mix, clock balance and routing
==========================================================================

The top of signoff_2 (de376b0) missed setup by 26.0 ps on ``result_ready``,
its own cells were 42.2% SLVT, flat timing missed setup by 28.4 ps and shift
hold by 1.8 ps, and the global route overflowed by 652 tracks. This run
rebuilt the top from the RTL of b27b0b8 with the scripts of 771ad1e, on the
tile of tile_route_2, and read it with sign-off's slack and electrical
checks alone, flat timing, the cell check and the chain check. Each cause
and its fix follow in the order they were found.

The result word register
------------------------

``result_ready`` was the load enable of all 542 bits of the output
register, and had half a period from the registers' mean clock arrival to
reach them. The output stage is now two word slots that take turns at the
port, behind a registered select pair for each 32 bits (b27b0b8, reviewed as
R16 to R19 in the design review). The port now reaches 38 registers. The
bench passed unchanged, and the top's netlist is proved equal to the RTL
with every x held strict (2ef645c).

::

    before:  result_ready -> u_merge.output_word[373]/D   -28.4 ps (flat, SS)
    after:   result_ready -> u_merge.slot_full[1]/D        +7.7 ps (flat, SS)

Crosstalk cures and the SLVT share
----------------------------------

Of the top's 18,030 SLVT cells, 11,737 were buffers that the router's
repairs had put on the spine's nets into the tiles, and after global
routing alone::

    Found 8923 net(s) into or over blocks that need sharper edges.
    Inserted 10675 buffers in 9978 nets.

These are the router's cures of crosstalk, which no limit of this design
asks for and sign-off does not time. With the cures left out (b32655d, the
setting in tools/), global routing's repair inserted 80 buffers, and the
routed top had 32,576 cells at 31.0% SLVT. Crosstalk on the spine's long
nets is therefore not analysed; the integration guide says so.

Clock legs
----------

Without those buffers the leg padding after the tree ratcheted: each round
padded every leg short of the latest, a pad could overshoot, and the
overshooting leg became the next target.

::

    Clock tree: clk leg column3/3 518.8 ps before padding
    Clock tree: clk leg column0/0 642.3 ps                    (after 20 rounds)
    Clock tree: clk at slow, 4462 sinks, insertion 636.0 to 650.1 ps

The target is now the latest leg before any pad (3183555), and the legs
ended at 513 to 527 ps. Flat timing then showed the tiles' registers 35 ps
ahead of stop A's, and the result outputs 53 ps short, because the tile legs
had been balanced with the model's tree path of the latest tile register
(164 ps) rather than the mean (144 ps). The tile's view sessions now record
the mean, and the legs are balanced to it (60789bf).

Both modes in the flow's repairs
--------------------------------

The flow's repairs read the flow SDC alone, so shift hold was first repaired
in the ECO. Placement, the tree and global routing now repair func and shift
at SS and FF as four scenes (6c21a9c)::

    before, as routed:  shift hold -81.6 ps at FF (flow SDC)
    after, as routed:   shift hold  +1.4 ps at FF, func hold +6.8 ps at FF

The ECO
-------

Three changes went into the ECO. Its hold repair gave up on four endpoints
behind ``result_ready`` in shift at FF (-3.8 ps), which now get one delay
cell each (c710b25). Sign-off read two pins of the scan enable's net 10%
over the slew limit, a net that the repair never looked at because the
test controls are constant under case analysis; they are freed while slews
are repaired. Flat timing counts the result outputs' budget from the mean
over every register, most of them in the tiles, and read them 33 to 41 ps
later than the top with its tile models does, so the ECO keeps 45 ps more
in hand on those outputs alone (771ad1e)::

    ECO as routed          func  setup    -24.9 ps, hold    21.2 ps slow and     6.8 ps fast
    ECO after setup repair func  setup      4.9 ps, hold    20.7 ps slow and     5.3 ps fast
    ECO after recovery     shift setup   1731.9 ps, hold    21.2 ps slow and     7.0 ps fast

The first figure includes the 45 ps kept on the outputs.

Routing
-------

The global route overflowed at the east end of stop B, where some 800 bus
and bitmap nets cross the 54 um spine beside stop B's own wiring, and at the
spine's corners by the west edge, where the pins beyond the spine's height
turn into it. The detailed router cleared both every time. The global router
now keeps a tenth of M4 and M6 for the detailed router instead of a quarter
(a37ffae). A 120 um stop B region in place of 80 um was tried and raised the
overflow to 122 tracks, and was dropped.

::

    before:  Overflow: 1174 tracks on 1096 gcell edges
    after:   50 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
             Number of violations = 0.

The remaining 50 tracks lie along the spine's edges beside tile 2 and
tile 5 at stop B's east end (M2 and M4) and at the spine's west corners.
The die is at its frozen outline, so the spine cannot grow, and the 1,235
west pins need 118 um of edge where the spine is 54 um tall. The overflow
is not zero at the start of detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_2 (de376b0)
     - This run (771ad1e)
   * - Setup, func SS (sign-off's slack check)
     - -26.0 ps, 242 endpoints
     - +4.6 ps
   * - Hold (sign-off's slack check)
     - +6.9 ps
     - +7.0 ps
   * - Electrical (sign-off)
     - passed
     - passed
   * - Flat setup, func SS
     - -28.4 ps, 279 endpoints
     - +3.5 ps
   * - Flat hold, shift FF
     - -1.8 ps
     - +7.0 ps
   * - Core clock insertion, flat, SS
     - 598.7 ps
     - 503.8 ps
   * - Core clock skew, flat, SS / FF
     - 63.8 / 44.6 ps
     - 37.3 / 41.8 ps
   * - Top cells
     - 42,681
     - 32,895
   * - SLVT share of the top's cells
     - 42.2%
     - 28.0%
   * - Hold buffers, share of cell area
     - 4.1%
     - 4.19%
   * - Global route overflow before detailed routing
     - 652 tracks
     - 50 tracks
   * - Detailed router violations
     - 0
     - 0
   * - Top scan chains
     - 1,312 and 1,313 flops
     - 1,321 flops

Not run here: the whole sign-off of this layout, its drop, DRC and LVS, and
the mutants of the new RTL. The SRAM paths are estimates on the macro's
typical view.
