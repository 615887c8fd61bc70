xtalk_1: a crosstalk bound on the routed design
===============================================

In release 1.1 neither level is timed or repaired for crosstalk, and the
router's own crosstalk cures stay off. To see what that leaves out, every level of
release 1.1 was timed again from its routed extraction with the coupling
capacitance counted twice for setup at SS and not at all for hold at FF.
Counted twice, each neighbour is taken to switch against the net; not
counted, each switches with it. The ground part of every net stays as
extracted. ``make xtalk-timing`` runs these sessions and fails on any
negative slack.

Method
------

The tile is timed alone, the top alone with the tile's Liberty models, and
the flat design with the eight tile netlists, as flat timing reads them.
Each level is timed in both modes, at SS for setup and at FF for hold, with
the timer's coupling factor on ``read_spef`` (``-coupling_reduction_factor``
2 and 0). The tile's internal crossing bounds are set in the flat sessions
as flat timing sets them.

The extractions are the routed ones in the build folder: the tile's
``base/6_final.spef`` and the top's ``eco/6_final.spef``. Both hold
coupling capacitances (543,592 coupling entries against 356,986 grounded
ones in the tile, 1,840,162 against 674,588 in the top), so no extraction
was redone. They are the files that flat timing and the hand-off read, and
the ECO writes the top's one again, so the bound follows every new layout.
Each session checks that its extraction holds coupling before it times.

At a coupling factor of 1 the same sessions give +8.4 ps of setup and
+7.6 ps of hold on the top, against sign-off's +8.5 and +7.4 ps from its
own extraction.

Release 1.1 under the bound
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Normal (ps)
     - Under the bound (ps)
     - Failing endpoints
   * - Tile
     - func
     - setup, SS
     - +44.3
     - **-35.7**
     - 5
   * - Tile
     - func
     - hold, FF
     - +5.3
     - +1.9
     - 0
   * - Tile
     - shift
     - setup, SS
     - +5,509
     - +5,426
     - 0
   * - Tile
     - shift
     - hold, FF
     - +3.9
     - +1.8
     - 0
   * - Top
     - func
     - setup, SS
     - +8.5
     - **-199.1**
     - 1,423
   * - Top
     - func
     - hold, FF
     - +7.4
     - **-3.9**
     - 2
   * - Top
     - shift
     - setup, SS
     - +1,756
     - +1,694
     - 0
   * - Top
     - shift
     - hold, FF
     - +7.4
     - **-12.9**
     - 12
   * - Flat
     - func
     - setup, SS
     - +9.3
     - **-199.1**
     - 1,701
   * - Flat
     - func
     - hold, FF
     - +7.2
     - **-3.4**
     - 2
   * - Flat
     - shift
     - setup, SS
     - +1,739
     - +1,686
     - 0
   * - Flat
     - shift
     - hold, FF
     - +7.2
     - **-14.4**
     - 16

The normal figures are sign-off's for the tile and the top and those of
``make flat-timing`` for the flat design. The top's setup misses were the
ingress copies along the spine, by start and end::

    373 u_distributor.data_q -> u_tile_6/load_data
    367 u_distributor.data_q -> u_stop_b.load_data
    332 u_distributor.data_q -> u_tile_1/load_data
     79 u_stop_b.load_data   -> u_tile_3/load_data
     72 u_stop_b.load_data   -> u_tile_4/load_data
     20 u_tile_6/bitmap_data -> u_merge.landing
     20 u_tile_4/bitmap_data -> u_stop_b.bitmap_data

The hold misses were the ingress pins into ``u_distributor.data_q`` in
both modes, down to -12.9 ps in shift and -3.9 ps in functional mode (bit
339 in both). The tile's misses are inside it, on
``u_lane_array.group_equal`` and ``g_lane`` registers.

Coupled nets of the spine
-------------------------

``make xtalk-couplings`` names every net of the top's extraction by the
register or port that drives it through its buffers. The ingress copies
couple for about three quarters of their capacitance, mostly to
neighbouring bits of the same bus:

.. list-table::
   :header-rows: 1

   * - Net (source)
     - Total (fF)
     - Coupling (fF)
     - Ratio
     - Largest aggressors (fF)
   * - ``u_distributor.data_q[155]``
     - 34.5
     - 25.7
     - 75%
     - ``data_q[130]`` 5.2, ``data_q[486]`` 4.4, ``data_q[485]`` 4.0
   * - ``u_distributor.data_q[106]``
     - 32.7
     - 25.1
     - 77%
     - ``data_q[168]`` 7.6, ``data_q[72]`` 6.5, ``data_q[6]`` 5.5
   * - ``u_distributor.data_q[82]``
     - 33.2
     - 24.7
     - 74%
     - ``data_q[85]`` 11.4, ``data_q[447]`` 4.3
   * - ``u_distributor.data_q[85]``
     - 31.6
     - 24.5
     - 78%
     - ``data_q[82]`` 11.4, ``data_q[145]`` 7.3, ``data_q[364]`` 2.9
   * - ``u_tile_4/bitmap_data[54]``
     - 34.2
     - 26.1
     - 76%
     - ``u_stop_b.load_data[196]`` 4.9, ``load_data[321]`` 4.6
   * - ``u_tile_4/bitmap_data[50]``
     - 32.5
     - 24.2
     - 74%
     - ``u_tile_4/bitmap_data[61]`` 11.2, ``bitmap_data[28]`` 8.8

Over all of a bus's nets, short ones included, the ingress copies from
stop A couple for 36% (3,743 nets), stop B's copies for 32% (2,949) and
stop B's bitmap links for 43% (1,057). The tiles' ring and bitmap outputs
reach 43 to 60%.

Cause and fix
-------------

The ingress copies run along the spine in segments of 70 to 170 um, each
driven by a weak inverter or buffer (INVx2 and BUFx3 on 30 to 60 fF), so
a stage's delay follows its load, and three quarters of the load is
coupling. Counted twice, it cost the worst copy to stop B 240 ps (+40.7 to
-199.1 ps). Four larger cells on that path took it to +22 ps, so the
drivers' size is the first cure. The wires' own delay stays, 35 to 90 ps
on each long segment.

The top's ECO (``flow/scu_top/eco.tcl``) now carries the bound in scenes
of its own: the routed extraction read with the coupling counted twice,
beside the tile's SS model written under the same bound, and read without
coupling beside the tile's FF model written so. They join after the slew
repair, whose slew limits are sign-off's. Each round then

- sizes up the cells on paths that miss setup under the bound, to a larger
  size or its SLVT twin up to x12, keeping at each cell the size that
  leaves the most slack at its output and at the drivers of its inputs;
- in the first round only, gives each net of a still-failing path with
  more than 30 um of wire three times the spacing on every layer
  (non-default rule ``xtalk_space``), which is routed again with the
  ECO's other nets;
- repairs hold, with every scene in view.

The spacing took the coupling of the spaced nets from 50 to 70% of their
capacitance to 9 to 20% (``data_q[84]``'s net from 13.0 fF of 25.5 to
2.0 fF of 21.4). Two other ways were tried and dropped. With the spacing
given in the last round as well, the new routes moved a result output
that no later round timed, and flat timing read ``result_data[263]`` at
-1.2 ps. Spacing every long net within 5 ps of the bound (501 nets in the
first round) routed clean, but left the second round at -15.0 ps of normal
setup as routed, and its own 239 more nets at 5,392 router violations
after several passes, so that run was stopped.

::

    ECO under the bound    func  bound setup   -181.2 ps slow, hold   -12.6 ps fast
    ECO after setup repair func  bound setup    -32.2 ps slow, hold   -11.4 ps fast
    ECO bound sizing round 4: 28 cells on failing paths, 869 sized
    ECO after bound sizing func  bound setup     -7.9 ps slow, hold   -11.9 ps fast
    ECO 14 long nets of failing paths spaced out
    ECO after hold repair  func  bound setup     -7.9 ps slow, hold     5.0 ps fast

Result
------

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Normal before (ps)
     - Normal after (ps)
     - Bound before (ps)
     - Bound after (ps)
   * - Top, func, setup SS
     - +8.5
     - +10.8
     - -199.1
     - **-12.3** (15 endpoints)
   * - Top, func, hold FF
     - +7.4
     - +7.1
     - -3.9
     - +7.4
   * - Top, shift, setup SS
     - +1,756
     - +1,756
     - +1,694
     - +1,747
   * - Top, shift, hold FF
     - +7.4
     - +7.1
     - -12.9
     - +2.5
   * - Flat, func, setup SS
     - +9.3
     - +11.5
     - -199.1
     - **-35.7** (48 endpoints)
   * - Flat, func, hold FF
     - +7.2
     - +7.2
     - -3.4
     - +6.3
   * - Flat, shift, setup SS
     - +1,739
     - +1,739
     - +1,686
     - +1,686
   * - Flat, shift, hold FF
     - +7.2
     - +7.2
     - -14.4
     - +1.0

The tile is unchanged. Normal figures after are sign-off's slack check
for the top and ``make flat-timing`` for the flat design. The cost:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After
   * - Cells of the top, routed
     - 33,301
     - 33,616
   * - Cell area (um2)
     - 4,628.0
     - 4,737.9
   * - SLVT share of the top's cells
     - 11.5% (3,841)
     - 21.7% (7,307)
   * - Hold buffers, share of cell area
     - 2.86%
     - 3.16%
   * - Cells sized for the bound (two rounds)
     - 
     - 869 and 60
   * - Nets with the spacing rule
     - 
     - 14
   * - ECO global route, edges over the adjusted capacity (first round)
     - 716 tracks on 682 edges
     - 898 tracks on 880 edges, all with free tracks
   * - ECO router violations at the end
     - 0
     - 0
   * - ECO run time, both rounds with the final report
     - 4.3 min
     - 9.8 min

What stays short
----------------

Under the bound the top alone misses setup by 12.3 ps on 15 endpoints, and
the flat design by 35.7 ps on 48. Of the flat misses, 40 are the tile's
own five misses in each of the eight tiles (-35.7 ps), which the top's
scripts cannot reach. The top's share in flat timing is eight endpoints,
down to -8.1 ps::

    u_stop_b.load_data[115]                 -8.1
    u_distributor.data_q[338]               -8.0
    u_stop_b.load_data[114]                 -4.2
    u_tile_6/u_page_buffer.load_data[181]   -3.5

``ingress_data[338]`` reaches its input buffer through 120 um of wire,
45.5 fF with the coupling counted twice, and the input buffer takes
180 ps on its slew. Spacing that net, or placing its buffer at the pin,
is the next step for the ingress pins, and the same sizing step in the
tile's own flow for its ``group_equal`` paths. Hold meets the bound at
every level.

The tile's failure is not fixed here. On the new top, sign-off's slack
check passes (42 of 42 items), and so does its routing check (5 of 5
items, 21 minutes), which holds the spaced nets to the LEF's spacing and
not to their own rule. ``make scu_top-equiv`` proves the netlist equal to
the RTL in 14 s. No whole sign-off run was made, so the other checks, the
drop and the hand-off views among them, were not run on it.

``make xtalk-timing`` takes about a minute (12 sessions, two at a time,
the flat ones 17 to 30 s each), and ``make xtalk-timing-cases`` about
20 s. Neither is in CI yet.
