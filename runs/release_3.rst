release_3: whole sign-off and hand-off of release 1.2
======================================================

A clean clone of commit 78763e4, placed beside the project's locked limits
so that sign-off's lock check compares them, ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder and then ``make
handoff``. The whole sign-off took 113 minutes (23:29 to 01:22): 21 in the
flows (tile at 6 threads, top at 4), 25 in the tile's sign-off, 61 in the
top's and 6 in the own checks. The hand-off took 229 s.

Both levels are signed off: each whole run gives SIGNOFF PASS, with the
lock check passing. ``make signoff`` itself exits with an error, because
the crosstalk bound, which this release adds to the own checks, is not met
(below).

This release changes, against release_2:

- the bench, which now checks the earliest and latest edge of every
  clock-domain handshake at the ports with the ring's phase walked across
  the core period (the interface page, section Crossing latency);
- the top's west pins and stop B's placement group (top_overflow_1);
- the top's ECO, which sizes and spaces the spine's nets against the
  crosstalk bound and leaves port nets at the normal spacing (xtalk_1);
- the top's timing models, whose input hold arcs allow for the lumped
  port wires, and a bound of 2 ps on the model's lead in ``make handoff``.

The RTL, the tile's flow and both levels' constraints are those of
release_2, and the tile's layout is the same.

Tile
----

::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed      (0.35% VDD, 0.31% VSS, at most 0.4)
    PASS  mutants      2 of 2 items passed      (30 of 30)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS scu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=51.191 setup_slack_ns=0.044312 hold_slack_ns=0.003932

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 1488 s   (1.22% VDD, 1.24% VSS, at most 2.0)
    PASS  mutants      3 of 3 items passed, 1609 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  routing      5 of 5 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 3660 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS scu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: power_mw=453.12 setup_slack_ns=0.011656 hold_slack_ns=0.00717 cell_area_um2=4685.7 wire_length_um=9.2854e+05

Setup is +11.7 ps (``ingress_valid`` into the distributor's credits) and
hold +7.2 ps, against +8.5 and +7.4 ps in release_2. The drop is that of
release_2 to within 0.01 point: its worst node is again the point at tile
1's centre where sign-off hangs the tile's current (8.66 mV on VSS).

The mutant check catches tile 1's ring-to-core synchronizer taken one stage
short (mutant 17) in the run ``test=commit,crossings``. The bench's message
for it reads::

    COMMIT to tile 1 against page 0124: the page's scan was due on C2 after the
    commit was served on ring edge S, yet it used the new query; a commit takes
    effect from C3 at the earliest

Four survivors remain, 6, 7, 12 and 26, and each is equivalent in the RTL
or under the 64 ns minimum reset. Mutant 6 compares ``check_value[0]`` in
place of ``check_value[1]`` in tile 2's BIST, and the two differ only
between two read-0 elements. Mutant 7 holds the top count crossing's
``held[1]`` at 1, and mutant 26 lets tile 5's ``bist_ack_seen`` change
while the ring is stopped. Each changes state only in ring cycles in which
the ring ignores its input and is then cleared. Mutant 12 acts on an input
of the top's scan-out gate ahead of stitching. The bench's twelve runs
took 43 s in all against the 40 s that sign-off asks for, which sign-off
notes and does not fail.

Global route of the top ended at 9 tracks of overflow on 9 edges, all with
free tracks (50 in release_2). The detailed router started from 2,935
violations and ended at 0.

Own checks
----------

Every own check passed except the crosstalk bound
(``build/signoff/checks.log``)::

    PASS  lengths 1271 to 1322, 4.0% apart (at most 5%)
    xstart: 5512 checks, 0 errors
    func_slow          9.4 ...  21.4 ...  512.1   541.9   29.8  PASS flat func slow
    func_fast        109.8 ...   7.2 ...  336.8   367.1   30.4  PASS flat func fast
    shift_fast      2105.6 ...   4.6 ...      -       -      -  PASS flat shift fast
    func_typical      77.9 ...  11.5 ...  397.7   423.6   25.9  PASS flat func typical
    shift: 1408 shifts of every group, tester edge 5634, 36 of 36 chains show their pattern, 0 faults
    PASS scu_top VDD: 76.10 mW, worst drop 1.61 mV, 0.230% of 0.70 V (at most 2.0%)
    PASS scu_top VSS: 76.10 mW, worst drop 1.59 mV, 0.227% of 0.70 V (at most 2.0%)
    PASS  SLVT cells 5681 of 32734, 17.4% (at most 32%)
    PASS  2577 hold buffers of 182.6 um2, 3.90% of cell area (under 7%)

The core clock's insertion is 541.9 ps at SS (515.2 in release_2) and its
skew 29.8 ps (37.7), as the moved west pins and stop B's group changed the
tree's loads.

``make xtalk-timing`` times every level with the coupling counted twice
for setup at SS and not at all for hold at FF::

    session            check      slack       tns   verdict
    tile_func_slow     setup      -35.7     -93.1   FAIL xtalk tile func slow: setup slack below zero
    tile_func_fast     hold         1.9       0.0   PASS xtalk tile func fast
    top_func_slow      setup       -4.2     -76.8   FAIL xtalk top func slow: setup slack below zero
    top_func_fast      hold        -5.3      -5.3   FAIL xtalk top func fast: hold slack below zero
    top_shift_fast     hold       -13.9     -19.4   FAIL xtalk top shift fast: hold slack below zero
    flat_func_slow     setup      -35.7    -750.8   FAIL xtalk flat func slow: setup slack below zero
    flat_func_fast     hold       -10.5     -12.5   FAIL xtalk flat func fast: hold slack below zero
    flat_shift_fast    hold       -18.4     -34.2   FAIL xtalk flat shift fast: hold slack below zero

The tile's misses lie on its lane array's group-equal registers, and no
fix was tried in the tile's flow. The top's setup misses are ingress
copies along the spine. Its hold misses are ingress pins into the
distributor's data register (``ingress_data[40]`` at -5.3 ps), which the
ECO's hold repair leaves (RSZ-0064) and its delay-cell step, which looks
at the normal scenes only, does not see. Spacing the ingress port nets as
well was tried and did not move them (-8.1 and -16.4 ps in the ECO's
timer), and it cost 5 ps of setup, so it was dropped.

Before the port nets were left at the normal spacing, the rule had sent
the result outputs' port nets round on M2 and M3 beside the new west pins.
``result_data[307]`` grew from 126 to 160 um of wire, and flat timing read
-21.5 ps there.

Hand-off
--------

``make handoff`` built and checked every view of both levels in 229 s. The
project's own drop analysis at 1.25 times the workload's load read 0.350%
and 0.334% in the tile and, in the top::

    PASS scu_top VDD: 508.00 mW, worst drop 7.81 mV, 1.116% of 0.70 V (at most 2.5%), at clkbuf_3_4__f_clk_stop_a_net_12
    PASS scu_top VSS: 508.00 mW, worst drop 8.59 mV, 1.227% of 0.70 V (at most 2.5%), at clkbuf_3_4__f_clk_stop_a_net_12

The top's model leads its netlist by at most 1.5 ps in any port group and
corner (scan input setup at FF), and the ingress hold lead is -1.2 ps at SS
and -1.8 ps at FF::

    handoff: no port group of the top's model leads its netlist by more than 2.0 ps

Not run here: equivalence and the failure cases of the own checks, which
CI runs. The CI run of this commit is recorded in ci_1.
