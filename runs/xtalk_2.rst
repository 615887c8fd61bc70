xtalk_2: the tile under the crosstalk bound
===========================================

Release 1.2's tile missed the crosstalk bound by 35.7 ps of setup at SS
(coupling counted twice), on five endpoints, while its normal setup was
+44.3 ps by sign-off. Hold at FF without coupling passed (+1.9 and +1.8 ps).
The tile's flow had no step that timed the bound. This record covers the
three runs of the tile's new ECO stage (``make scu_tile-eco``), all on
release 1.2's routed tile (``base/6_final.odb`` of 78763e4's flow), and the
sessions of ``make xtalk-timing`` on its result.

Where the delay grows
---------------------

The worst path runs from ``u_lane_array.bound_byte[3][0]`` through the
fan-out tree that broadcasts the query bound across the lane array, then
through the group compare into ``group_equal[0]``. Timed twice, once with
coupling as extracted and once counted twice, the path loses 88 ps. The
tree's four stages account for 35 ps, an ``OAI21x1`` on a 51 um net for
19 ps, and the ``AO32x1`` and ``AND5x1`` behind the slower slews for 21 ps.
The clock adds 8.6 ps at the launch and 9.7 ps at the capture, which
cancel.

=============  ==========  ======  ==============  ==========  ===============================
Net            Driver      Length  Layers (um)     Coupling    Largest aggressors (fF)
=============  ==========  ======  ==============  ==========  ===============================
``_11761_``    INVx6       113 um  M6 68, M4 32    15.3 of 25  bound_byte[2][0] 1.6, _36263_ 1.6
``net1569``    BUFx6f      80 um   M5 42, M4 18    6.5 of 17   bound_byte[0][2] 1.0
``net1564``    INVx4       55 um   M5 26, M4 11    5.0 of 11   read_data[509] 0.8
``net1558``    BUFx4f      100 um  M4 31, M5 31    12.1 of 22  bound_byte[2][1] 2.1
``_20912_``    OAI21x1     51 um   M6 32, M4 12    4.9 of 10   _34987_ 1.1
``_20026_``    OR5x1       45 um   M5 40           5.5 of 10   load_data[315] 1.2
=============  ==========  ======  ==============  ==========  ===============================

No single aggressor dominates: each net's coupling is spread over tens of
neighbours, most of them other bound bits and page-buffer data running the
same way. ``make xtalk-couplings-tile`` lists the tile's most coupled nets
by bus. The bound bits couple for 32% of their capacitance on average, the
page buffer's load data for 34%, and the SRAM address nets, which lie on
no failing path, for up to 69%.

The ECO stage
-------------

``flow/scu_tile/eco.tcl`` runs two rounds on the routed tile. Each round
extracts the routed wires, reads them three times (as extracted, coupling
twice, coupling zero), and times func and shift at SS and FF in normal and
bound scenes together. It speeds up every cell on a path that misses the
bound, respaces the long nets that still miss it, repairs hold where a
scene fails, and routes what changed. The tile stood at 64.0% utilization
against its band of 62 +/- 2%, so each cell first tries its SLVT twin of
the same size, and a larger size only while the area stays under 63.98%.

Runs
----

===================================  ==========  ==========  ==========  ==========
Bound sessions (``xtalk-timing``)    rel. 1.2    run A       run B       run C
===================================  ==========  ==========  ==========  ==========
tile func setup at SS, x2 (ps)       -35.7       +0.3        +0.3        +6.8
tile func hold at FF, x0 (ps)        +1.9        +6.4        +1.6        +1.6
tile shift hold at FF, x0 (ps)       +1.8        +6.4        +1.8        +1.3
normal func setup, ECO timer (ps)    +38.8       +38.8       +38.8       +38.8
cells changed / added                --          285 / 320   9 / 0       16 / 0
hold buffers, share of cell area     4.59%       5.02%       4.59%       4.59%
utilization (check-cells)            64.0%       64.04%      64.0%       63.97%
router violations after the ECO      0           0           0           0
===================================  ==========  ==========  ==========  ==========

Run A closed the bound with nine swaps, but its hold repair, with a 2 ps
margin over every scene, padded 58 endpoints that were within the margin
and added 320 buffers, none of them needed: every hold slack was positive
before it. The tile went to 64.04% and failed the utilization check. Run B
repairs hold only where a scene fails, which none did, and kept the area.
It met the bound by 0.3 ps. Run C counts a path as failing within 5 ps of
the bound, because flat timing reads the tile's paths with the top's clock
tree, and met it by 6.8 ps with 16 cells changed:

::

    _27117_      INVx6_SL   -> INVx11_SL      rebuffer1577 BUFx6f_SL -> BUFx12f_SL
    _35378_      OR5x1_SL   -> OR5x2_SL       _36274_      AND5x1_SL -> AND5x2_SL
    _36341_      OAI21x1_L  -> OAI21x1_SL     _34908_      AO221x1_R -> AO221x1_SL
    bound_byte[3][0]  SDFHx2_SL -> SDFHx4_SL  read_data[42] SDFHx1_R -> SDFHx4_SL
    (and 8 more of the same kind)

The spacing step found no long net left on a failing path after sizing, so
no net took the wider rule. The worst paths under the bound after run C::

    Startpoint: u_lane_array.bound_byte[1][1]   Endpoint: ...g_lane[56]...less_mask[1]   6.8 slack (MET)
    Startpoint: u_lane_array.bound_byte[2][5]   Endpoint: u_lane_array.group_equal[2]     9.4 slack (MET)
    Startpoint: u_page_buffer.read_data[31]     Endpoint: u_bist.failed                  11.0 slack (MET)

Run C is the stage as committed. The tile's check-cells after it: SLVT
1,604 of 26,110 cells (6.1%), 2,278 hold buffers (4.59%), utilization
64.0%.

What is still open
------------------

The tile has 0.02 points of utilization left in its band, so a later ECO
that adds cells will fail the check. The new tile's views change the top,
whose run on them is recorded with release 1.3.
