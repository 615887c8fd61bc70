grade_1: release 1.3's layouts timed at 625 ps
==============================================

The 1.6 GHz grade starts from release 1.3's routed layouts (release_4,
commit 36b3145). Both levels were timed at 625 ps as they stand, with the
grade's constraints and sign-off configurations of 8cfe8aa, to replace the
estimates of the 1.6 GHz grade plan (section "Starting point") with
measured figures. The top and the flat design were timed again with the
constraints of ec538bf, which bound the scan steps between the two clocks.
No layout was changed.

The release's build folders were copied under the grade's folder names,
and every make call was given ``-o`` for each stage's done file of both
levels. The stage sums name their inputs by path, so under the new folder
names, and with the grade's constraints, every sum would read as changed
and redo the flow. The make logs hold no stage of the flow and no
synthesis, and the finished netlists, extractions, DEF and GDS of both
levels are byte-identical to the release's.

The tile's views were written again from the same layout with the grade's
functional constraints, so that the top's sign-off reads the grade's
models. The abstract and the slow and typical models are byte-identical to
the release's. The fast model differs in one value, the minimum period of
``clk`` (377.35522 to 377.35529 ps). Every timing arc is unchanged.

Commands
--------

Four threads for each session::

    cp -a RELEASE_4_BUILD/scu_tile build/scu_tile_1g6
    cp -a RELEASE_4_BUILD/scu_top build/scu_top_1g6
    OLD="-o build/scu_tile_1g6/synth.done -o build/scu_tile_1g6/floorplan.done \
         -o build/scu_tile_1g6/place.done -o build/scu_tile_1g6/cts.done \
         -o build/scu_tile_1g6/route.done -o build/scu_tile_1g6/final.done \
         -o build/scu_tile_1g6/eco.done \
         -o build/scu_top_1g6/synth.done -o build/scu_top_1g6/floorplan.done \
         -o build/scu_top_1g6/place.done -o build/scu_top_1g6/cts.done \
         -o build/scu_top_1g6/route.done -o build/scu_top_1g6/final.done \
         -o build/scu_top_1g6/eco.done"
    make GRADE=1g6 THREADS=4 $OLD scu_tile-views
    signoff run signoff/scu_tile_1g6.toml --only slack,clocks,electrical,sdc,constrained,exceptions \
        --out build/grade_1/scu_tile -j 4 -v
    signoff run signoff/scu_top_1g6.toml --only slack,clocks,electrical,sdc,constrained,exceptions \
        --out build/grade_1/scu_top -j 4 -v
    make GRADE=1g6 THREADS=4 $OLD flat-timing
    make GRADE=1g6 THREADS=4 $OLD xtalk-timing

Then again on ec538bf's constraints, whose tile constraints are unchanged::

    signoff run signoff/scu_top_1g6.toml --only slack,clocks,electrical,sdc,constrained,exceptions \
        --out build/grade_1/scu_top_main -j 4 -v
    make GRADE=1g6 THREADS=4 $OLD flat-timing
    make GRADE=1g6 THREADS=4 $OLD xtalk-timing

The path classes below come from timing sessions of the same netlists,
extractions and constraints as each check, which list every failing
endpoint with its worst path. Sign-off's own figures were taken again in
OpenROAD on sign-off's database and extraction. Logs and reports are in
``build/grade_1``, which also keeps the own checks' first logs, and in
``build/flat_1g6`` and ``build/xtalk_1g6`` for the runs on ec538bf.

Tile
----

The tile passes every sign-off check that was run. Its setup at SS fell
by exactly the 41.7 ps that the period lost, from +44.3 to +2.6 ps, on
``u_addr_gen.turn[1]`` into ``u_bitmap.occupancy[3]``. Under the bound it
misses by 34.8 ps on 320 endpoints.

=======================================  ==========  =======  =========  =======
Session                                  Setup (ps)  Failing  Hold (ps)  Failing
=======================================  ==========  =======  =========  =======
sign-off, func (setup SS, hold FF)       +2.6        0        +4.2       0
sign-off, shift (setup SS, hold FF)      +5,507.9    0        +4.6       0
flow extraction, func SS                 -2.9        3        not read   not read
bound, func SS, coupling x2              -34.8       320      +18.5      0
bound, func FF, coupling x0              +203.8      0        +1.6       0
bound, shift SS, coupling x2             +5,426.0    0        +18.5      0
bound, shift FF, coupling x0             +5,733.2    0        +1.3       0
=======================================  ==========  =======  =========  =======

Sign-off's clocks, electrical, sdc, constrained and exceptions checks
pass.

Top
---

Sign-off with 8cfe8aa's constraints::

    PASS  electrical   13 of 13 items passed, 312 s
    FAIL  slack        38 of 42 items passed, 312 s
          fail setup/func/SS: -0.25298 ns (at least 0), u_stop_b.load_data[338]$_SDFF_PP0_/QN to
               u_ring.ring_out_flit[46]$_SDFF_PP0_/SI; 381 of 15340 endpoints miss, by 4.84 ns in all
          fail min_period/func/SS: -0.002885 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss
          fail setup/func/TT: -0.15088 ns (at least 0), ... 4 of 15340 endpoints miss
          fail setup/func/FF: -0.09463 ns (at least 0), ... 4 of 15340 endpoints miss
    PASS  constrained  19 of 19 items passed, 1107 s
    PASS  clocks       13 of 13 items passed, 1107 s
    PASS  exceptions   3 of 3 items passed, 1107 s
    PASS  sdc          21 of 21 items passed, 1108 s

=======================================  ==========  =======  =========  =======
Session                                  Setup (ps)  Failing  Hold (ps)  Failing
=======================================  ==========  =======  =========  =======
sign-off, func (setup SS, hold FF)       -253.0      381      +4.6       0
sign-off, func TT                        -150.9      4        +11.2      0
sign-off, func FF                        -94.6       4        +4.6       0
sign-off, shift (setup SS, hold FF)      +1,722.3    0        +4.6       0
flow extraction, func SS                 -268.7      459      not read   not read
bound, func SS, coupling x2              -327.5      1,992    +19.0      0
bound, func FF, coupling x0              -79.4       4        +4.7       0
bound, shift SS, coupling x2             +1,662.9    0        +19.0      0
bound, shift FF, coupling x0             +2,113.7    0        +3.1       0
ec538bf, sign-off, func                  -30.0       377      +4.6       0
ec538bf, sign-off, func TT               +72.6       0        +11.2      0
ec538bf, sign-off, func FF               +123.2      0        +4.6       0
ec538bf, bound, func SS, coupling x2     -48.0       1,988    +19.0      0
ec538bf, bound, func FF, coupling x0     +127.2      0        +4.7       0
=======================================  ==========  =======  =========  =======

The top's sign-off TNS is -4,840 ps (-3,961 ps with ec538bf's
constraints), and the bound's -33,208 ps (-32,224 ps). The shift sessions
and every hold are the same with both sets of constraints. With ec538bf's
constraints sign-off's slack check still fails on the merge's counters and
the tiles' minimum period, and its exceptions check fails too::

    FAIL  slack        40 of 42 items passed, 2154 s
          fail setup/func/SS: -0.03004 ns (at least 0), u_merge.head_select[9]$_SDFFE_PP0P_/QN to
               u_merge.quarter_ones[4][3][2]$_SDFF_PP0_/D; 377 of 15340 endpoints miss, by 3.961 ns in all
          fail min_period/func/SS: -0.002885 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss
    FAIL  exceptions   2 of 3 items passed, 2988 s
          fail paths: 2 of 29 exceptions match no path in any mode: set_max_delay at
               constraints/scu_top_1g6_func.sdc:18 from constraints/scu_top_1g6_func.sdc:17, set_false_path
               at constraints/scu_top_1g6_func.sdc:19 from constraints/scu_top_1g6_func.sdc:17

Flat
----

``make flat-timing`` with 8cfe8aa's constraints::

    session          setup        tns  fail     hold       tns  fail clk min clk max   skew  verdict
    func_slow       -268.7    -5946.5   469     19.3       0.0     0   470.4   507.9   37.6  FAIL flat func slow: setup_wns
    func_fast       -100.7     -284.9     4      4.8       0.0     0   308.8   349.6   40.8  PASS flat func fast
    shift_slow      1714.0        0.0     0     15.2       0.0     0       -       -      -  PASS flat shift slow
    shift_fast      2081.1        0.0     0      1.4       0.0     0       -       -      -  PASS flat shift fast
    func_typical    -160.6     -494.9     4     11.5       0.0     0   364.6   402.9   38.3  PASS flat func typical

With ec538bf's constraints the functional sessions read::

    func_slow        -36.0    -5057.1   465     19.3       0.0     0   470.4   507.9   37.6  FAIL flat func slow: setup_wns
    func_fast        105.9        0.0     0      4.8       0.0     0   308.8   349.6   40.8  PASS flat func fast
    func_typical      76.1        0.0     0     11.5       0.0     0   364.6   402.9   38.3  PASS flat func typical

=======================================  ==========  =======  =========  =======
Session                                  Setup (ps)  Failing  Hold (ps)  Failing
=======================================  ==========  =======  =========  =======
bound, func SS, coupling x2              -327.5      5,039    +18.5      0
bound, func FF, coupling x0              -79.4       4        +4.7       0
bound, shift SS, coupling x2             +1,602.5    0        +18.5      0
bound, shift FF, coupling x0             +2,146.1    0        +1.1       0
ec538bf, bound, func SS, coupling x2     -42.8       5,035    +18.5      0
ec538bf, bound, func FF, coupling x0     +128.5      0        +4.7       0
=======================================  ==========  =======  =========  =======

The core clock keeps its targets (insertion at most 507.9 ps against 650,
skew 37.6 ps against 120). Hold is met in every session of every level.
``make xtalk-timing`` fails on the three functional setup sessions at SS,
which ``signoff/pending`` does not list for the grade.

Against the plan
----------------

=================================  ===============  ========  ======  ==================
Figure                             release_4        Estimate  625 ps  625 ps, steps
                                   (666.67 ps)                        bounded (ec538bf)
=================================  ===============  ========  ======  ==================
Tile setup, sign-off (ps)          +44.3            +2.6      +2.6    +2.6
Tile setup, bound (ps)             +6.8             -34.9     -34.8   -34.8
Top setup, sign-off (ps)           +1.5             -40       -253.0  -30.0
Top setup, bound (ps)              -12.2            -54       -327.5  -48.0
Flat setup, normal (ps)            +3.6             n/a       -268.7  -36.0
Flat setup, bound (ps)             -11.5            -53       -327.5  -42.8
=================================  ===============  ========  ======  ==================

The tile matches the estimate. The top and the flat design are worse by
far with 8cfe8aa's constraints, on four scan steps between the clocks
that the estimate did not foresee. With the steps bounded they are 6 to
10 ps better than the estimates, and the merge's match counters, which no
class of the plan names, are the top's worst normal miss.

The four scan steps
-------------------

Four scan chains step from a ``clk`` register into a ``ring_clk``
register through a scan input (``u_ring.ring_out_flit[46]``,
``u_ring.copy[5][8]`` and ``u_ring.copy[3][34]``, and
``u_desc_fifo.entry[3][22]``). The layout flow's constraints bound that
step to one core period, but the functional constraints that sign-off and
the own checks read bound no such step, so the two clocks' nearest edges
set the check. At 666.67 ps the nearest edges were 662.7 ps apart and the
worst step passed by 284.7 ps. At 625 ps a ring period of 8,000 ps holds
12.8 core periods, and the edges come 125 ps apart::

    31875.0 31875.0   clock clk (rise edge)
    32000.0 32000.0   clock ring_clk (rise edge)
     -268.7   slack (VIOLATED)

The worst of them is eight inverters over 424 um from stop B to the ring
node. In functional mode these paths carry no data.

Commit ec538bf bounds these steps in the grade's functional constraints
as the flow's constraints do, from ``clk`` into ``ring_clk`` and back. With
it the four steps meet and the other figures stay as they were, so the
last column above was measured with it. Two of its exceptions, those from
``ring_clk`` back into ``clk``, match no path in release 1.3's layouts,
which fails sign-off's exceptions check. Its bounds through every scan
input also slow sign-off's timing of the top, which took 2,154 s for the
slack check instead of 312 s, and 2,988 s for the six checks instead of
1,108 s.

Path classes
------------

Each entry gives the worst slack in ps and the failing endpoints. Normal
is sign-off's timing for the tile and the top, and ``make flat-timing``
for the flat design. Bound is ``make xtalk-timing`` at SS with the
coupling counted twice. The entries are those of 8cfe8aa's constraints.
With ec538bf's the first row meets and every other entry is the same.
Clock arrivals are those of the bound's sessions unless noted, late at the
launch and early at the capture.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile normal
     - Tile bound
     - Top normal
     - Top bound
     - Flat normal
     - Flat bound
     - Cause
   * - Scan steps from ``clk`` into ``ring_clk`` registers
     - met
     - met
     - -253.0 (4)
     - -327.5 (4)
     - -268.7 (4)
     - -327.5 (4)
     - No bound in 8cfe8aa's functional constraints, so the check takes
       the 125 ps between the clocks' nearest edges. Eight inverters over
       424 um. Met once bounded (ec538bf).
   * - Merge match counters (``count_hold``, ``quarter_ones``)
     - n/a
     - n/a
     - -30.0 (204)
     - -41.3 (317)
     - -36.0 (272)
     - -41.3 (317)
     - Logic depth. 16 to 19 levels of head-word select, popcount full
       adders (``FAx1`` in LVT and RVT) and the 48-bit count add, with
       541 ps of cells and 76 um of wire on the worst path.
   * - Ingress decisions from ``ingress_valid``
     - n/a
     - n/a
     - -23.5 (161)
     - -37.2 (173)
     - -21.4 (155)
     - -26.1 (163)
     - 13 to 14 levels of SLVT credit and count logic after the 250 ps
       input delay, over 178 um. The input delay counts from a reference
       register's late arrival (531.6 ps normal, 587.2 ps bound), and
       ``count_q`` captures at 464.5 and 516.5 ps, which costs 67 to 71 ps.
   * - Ingress data into ``u_distributor.data_q``
     - n/a
     - n/a
     - -10.5 (12)
     - -23.9 (245)
     - -4.5 (5)
     - -12.8 (121)
     - Hold pads. Up to five delay buffers (about 200 ps) sit between the
       port and the data register. They were placed for hold, since the
       zero minimum input delay counts from the reference's early arrival
       and the register's hold from its own late one.
   * - Core reset synchronizer into top registers
     - n/a
     - n/a
     - met
     - -42.8 (144)
     - -8.8 (7)
     - -42.8 (147)
     - ``u_core_reset.stage[1]`` launches at 592 ps against captures near
       520 ps and reaches every top register's synchronous reset through
       an ``OA222`` and six buffer levels. The worst endpoint,
       ``u_distributor.data_q[85]``, also carries five hold pads (185 ps).
   * - Handshake outputs from the synchronizer (``ingress_ready``,
       ``result_valid``)
     - n/a
     - n/a
     - met
     - met
     - met
     - -36.5 (2)
     - Five cells over 139 um. The output budget counts from the flat
       design's reference register (502 ps, early), 90 ps before the
       synchronizer's launch.
   * - Result outputs (``result_data``, tag, mask and block)
     - n/a
     - n/a
     - met
     - met
     - -2.8 (2)
     - -24.3 (412)
     - Two to three cells over 137 um from the merge's word slots, which
       launch at 594 ps, 92 ps after the flat reference from which the
       312.5 ps output delay counts.
   * - ``result_ready`` into the merge's read selects
     - n/a
     - n/a
     - met
     - -20.1 (32)
     - met
     - -9.0 (22)
     - Six cells, one of them a hold pad, after the 312.5 ps input delay,
       with capture 72 ps before the reference's late arrival.
   * - Spine hop from stop A and stop B into the tiles
     - n/a
     - n/a
     - met
     - -48.0 (752)
     - met
     - -41.5 (893)
     - Wire length. Three to five repeaters over 350 to 385 um, from the
       distributor's data and counts into tiles 1 and 6 and from stop B's
       data into tiles 3 and 4. An ``SDFHx2`` drives the first 29 fF in
       115 ps. Met with coupling as extracted.
   * - Spine hop from the distributor into stop B
     - n/a
     - n/a
     - met
     - -41.5 (151)
     - met
     - -41.7 (176)
     - Six cells over 417 to 430 um. Stop B's registers take the clock at
       477 ps against the distributor's 598 ps, and 35 ps of that comes
       back as common path.
   * - Bitmap return from the tiles through stop B into the merge
     - met
     - -0.6 (1)
     - met
     - -40.3 (149)
     - met
     - -40.4 (202)
     - Wire length. Three repeaters over 250 to 270 um for each hop. The
       tile's ``bitmap_data`` registers (``SDFHx1``) take 138 ps from clock
       to output.
   * - Merge page reads into the word slots
     - n/a
     - n/a
     - met
     - -30.1 (18)
     - met
     - -30.1 (18)
     - Nine levels over 255 um across the merge.
   * - Credit and hold flags across the spine
     - n/a
     - n/a
     - met
     - -35.0 (3)
     - met
     - -31.2 (3)
     - Three to four repeaters over 170 to 230 um (``credit_q`` into the
       tiles' and stop B's credits, a tile's ``load_hold`` into
       ``hold_q``).
   * - Top scan inputs into their chains' first scan pins
     - n/a
     - n/a
     - met
     - -17.4 (4)
     - met
     - -6.3 (3)
     - Three hold pads and 209 um after the 312.5 ps functional input
       delay.
   * - Tile cycle 3, ``bound_byte`` into the lanes' masks and
       ``group_equal``
     - met
     - -34.8 (271)
     - n/a
     - n/a
     - met
     - -34.8 (2,172)
     - The broadcast to 64 lanes takes the flop and two buffer stages
       (fan-outs 11, 16 and 23, 207 um) and 267 ps under the doubled
       coupling, then eight compare levels in LVT and RVT cells. The
       masks take the gated bank clock 27 ps before the launch.
   * - Code bytes into the lanes (``read_data`` into the masks)
     - met
     - -21.1 (24)
     - n/a
     - n/a
     - met
     - -21.1 (192)
     - Ten levels over 68 um. Each ``read_data`` register (``SDFHx1``)
       drives nine loads.
   * - BIST into the SRAMs' write inputs, and ``read_data`` into
       ``u_bist.failed``
     - met
     - -30.7 (16)
     - n/a
     - n/a
     - met
     - -30.7 (128)
     - Eight to nine levels over 190 um. The SRAM's input setup comes from
       its typical view with twice the derate. The SRAM read paths meet
       (+117.0 ps under the bound).
   * - Page buffer read select (``read_taken`` into ``read_data``)
     - met
     - -16.9 (5)
     - n/a
     - n/a
     - met
     - -16.9 (40)
     - One select fans out to 512 registers through six cells over 264 um.
   * - Tile address generator (``turn``, ``scan_pointer``)
     - +2.6 (0)
     - -7.4 (3)
     - n/a
     - n/a
     - -2.9 (24)
     - -7.4 (24)
     - 11 to 13 levels over 46 um. The flow's extraction reads -2.9 ps
       where sign-off's own reads +2.6 ps.
   * - Tile model's minimum period at the tiles' clock pins
     - n/a
     - n/a
     - -2.9 (8)
     - n/a
     - n/a
     - n/a
     - The tile's views are written from the flow's extraction, whose
       worst path (-2.9 ps, address generator) sets a minimum period of
       627.9 ps.

Three kinds of cause stand out. Logic depth sets the merge's counters,
the ingress decisions and the tile's compare. Spine wire, met with
coupling as extracted, fails under the bound on every hop between stop A,
stop B, the tiles and the merge. The port registers' clock arrival costs
the ingress inputs 67 to 71 ps, and in the flat design the outputs about
90 ps, against the mean from which their budgets count.

What was not checked
--------------------

- Sign-off ran only its slack, clocks, electrical, sdc, constrained and
  exceptions checks. Function, equivalence, layout, power and drop were
  not run at 625 ps, nor the own checks other than flat timing and the
  bound.
- The top's bound sessions read the tile's normal models, so the tile's
  own coupling is counted at the top only in the flat sessions. In the
  bound's setup sessions the clock trees carry the doubled coupling too.
- Hold was not read on the flow's extraction at the tile or the top alone.
- No row was added to ``signoff/pending``, and the tile's sign-off was
  not run again on ec538bf, whose tile constraints are those of 8cfe8aa.
