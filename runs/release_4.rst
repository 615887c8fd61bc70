release_4: whole sign-off and hand-off of release 1.3
======================================================

A clean clone of commit 36b3145, placed beside the project's locked limits
so that sign-off's lock check compares them, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and then ``make
handoff``. The whole sign-off took 125 minutes (05:08 to 07:13): 21 in the
flows (tile at 6 threads with its new ECO, top at 4), 41 in the tile's
sign-off, 59 in the top's and 4 in the own checks. A clean-clone CI run of
the same commit ran beside it for the first 54 minutes, which slowed the
tile's sign-off (25 minutes in release_3). The hand-off took 195 s.

Both levels are signed off: each whole run gives SIGNOFF PASS, with the
lock check passing. Every own check passes and ``make signoff`` exits 0.
The crosstalk bound's two functional setup sessions, at the top and flat,
still miss and stand in ``signoff/pending``, which the bound's check
reads.

This release changes, against release_3:

- the tile's flow, which ends with a crosstalk ECO that speeds up the
  cells on paths within 5 ps of the bound (xtalk_2), and whose result
  every later step reads;
- the top's ECO, which mends the ingress pins' hold under the bound
  (xtalk_3), gives back hold pads on late paths and keeps its sizing from
  costing hold (xtalk_4);
- the crosstalk check's verdicts, which a failing session may stand under
  a pending row, and a passing session may not;
- the stages' sums, which now cover every view, model, DEF and netlist,
  so that a build folder copied beside a fresh checkout redoes nothing;
- the CI lanes, and a comment in the merge unit (the netlists of both
  levels are byte-identical to release_3's synthesis).

The tile's views changed with its ECO, so the top was built again from
synthesis on them.

Tile
----

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  ir           2 of 2 items passed, 2251 s    (0.347% VDD, 0.315% VSS, at most 0.4)
    PASS  mutants      2 of 2 items passed, 2473 s    (30 of 30)
    SIGNOFF PASS scu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4043.1 ... power_mw=51.201 ... setup_slack_ns=0.044311 hold_slack_ns=0.004245

Sign-off's setup is that of release_3 (+44.3 ps), since the worst normal
path is not one that the bound limits. Hold is +4.2 ps (+3.9).

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  lvs          7 of 7 items passed, 1438 s
    PASS  ir           2 of 2 items passed, 1449 s    (1.22% VDD, 1.23% VSS, at most 2.0)
    PASS  mutants      3 of 3 items passed, 1637 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  routing      5 of 5 items passed, 1732 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS scu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=19387 ... cell_area_um2=4581.5 wire_length_um=9.3304e+05 power_mw=452.89 setup_slack_ns=0.001494 hold_slack_ns=0.004603

Setup is +1.5 ps (+11.7 in release_3), on ``ingress_valid`` into
``u_distributor.count_q[10]``, the same path that misses the bound. The top
built on the new tile's views came out 1.4 ps worse than release_3's as
routed, and 67 ps worse under the bound (xtalk_4). Global route ended at
14 tracks of overflow on 14 edges, all inside stop A with free tracks, and
the detailed router at 0 violations.

Own checks
----------

Every own check passed (``build/signoff/checks.log``)::

    PASS  lengths 1271 to 1322, 4.0% apart (at most 5%)
    xstart: 5512 checks, 0 errors
    func_slow          3.6 ...  19.3 ...  470.4   507.9   37.6  PASS flat func slow
    func_fast        126.8 ...   4.8 ...  308.8   349.6   40.8  PASS flat func fast
    shift_fast      2081.1 ...   1.4 ...      -       -      -  PASS flat shift fast
    func_typical      98.5 ...  11.5 ...  364.6   402.9   38.3  PASS flat func typical
    shift: 1408 shifts of every group, tester edge 5634, 36 of 36 chains show their pattern, 0 faults
    PASS scu_top VDD: 76.00 mW, worst drop 1.62 mV, 0.232% of 0.70 V (at most 2.0%)
    PASS scu_top VSS: 76.00 mW, worst drop 1.65 mV, 0.236% of 0.70 V (at most 2.0%)
    PASS  SLVT cells 1604 of 26110, 6.1% (at most 32%)
    PASS  utilization 64.0% (target 62% within 2 points)
    PASS  SLVT cells 7568 of 33105, 22.9% (at most 32%)
    PASS  2502 hold buffers of 196.7 um2, 4.29% of cell area (under 7%)

The core clock's insertion is 507.9 ps at SS (541.9 in release_3) and its
skew 37.6 ps (29.8).

``make xtalk-timing`` times every level with the coupling counted twice
for setup at SS and not at all for hold at FF::

    session            check      slack       tns   verdict
    tile_func_slow     setup        6.8       0.0   PASS xtalk tile func slow
    tile_func_fast     hold         1.6       0.0   PASS xtalk tile func fast
    tile_shift_fast    hold         1.3       0.0   PASS xtalk tile shift fast
    top_func_slow      setup      -12.2    -208.0   FAIL xtalk top func slow: setup slack below zero (pending: ...)
    top_func_fast      hold         4.7       0.0   PASS xtalk top func fast
    top_shift_fast     hold         3.1       0.0   PASS xtalk top shift fast
    flat_func_slow     setup      -11.5     -35.9   FAIL xtalk flat func slow: setup slack below zero (pending: ...)
    flat_func_fast     hold         4.7       0.0   PASS xtalk flat func fast
    flat_shift_fast    hold         1.1       0.0   PASS xtalk flat shift fast

The shift sessions' setup passes by over 1.6 ns. Against release_3, the
tile's setup went from -35.7 to +6.8 ps, every hold session from as low as
-18.4 ps to at least +1.1 ps, the top's setup from -4.2 to -12.2 ps and the
flat setup from -35.7 to -11.5 ps. The top's setup got worse because its
layout on the new tile's views started 67 ps further from the bound; the
ECO's changes took it from -27.1 ps back to -12.2 ps (xtalk_4).

Hand-off
--------

``make handoff`` built and checked every view of both levels in 195 s. The
project's own drop analysis at 1.25 times the workload's load read 0.350%
and 0.335% in the tile and, in the top::

    PASS scu_top VDD: 507.00 mW, worst drop 8.34 mV, 1.192% of 0.70 V (at most 2.5%), at clkbuf_leaf_62_clk_stop_a_net_12
    PASS scu_top VSS: 507.00 mW, worst drop 9.47 mV, 1.353% of 0.70 V (at most 2.5%), at clkbuf_leaf_33_clk_stop_a_net_12

The top's model leads its netlist by at most 1.5 ps in any port group and
corner (ingress and ring input setup at FF)::

    handoff: no port group of the top's model leads its netlist by more than 2.0 ps

Not run here: equivalence and the failure cases of the own checks, which
the CI run of the same commit ran and passed (ci_1, seventh run).
