release_2: whole sign-off and hand-off of release 1.1
======================================================

A clean clone of commit d85ad4f, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``. The
whole sign-off took 104 minutes (15:49 to 17:33): 16 in the flows (tile at
6 threads, top at 4), 24 in the tile's sign-off, 61 in the top's and 3 in
the own checks. The hand-off took 129 s. The top's final DEF is the same
file, by its sum, as that of top_drop_1's last layout.

This release changes the top's power grid and its ECO (top_drop_1). The
RTL, the bench, the tile and the top's constraints are those of release_1.

Tile
----

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed      (0.35% VDD, 0.31% VSS, at most 0.4)
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=51.191 setup_slack_ns=0.044312 hold_slack_ns=0.003932

The tile is the layout of release_1. The lock check is not applicable in a
clone outside the project's own folder, which has no lock beside it.

Top
---

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed      (1.22% VDD, 1.24% VSS, at most 2.0)
    OPEN  mutants      2 of 3 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 3647 s
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN scu_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: power_mw=452.88 setup_slack_ns=0.00847 hold_slack_ns=0.007417 cell_area_um2=4628

The only open item is the mutant score, with the five survivors of
release_1 (``signoff/pending``). The drop's worst nodes are the points at
the tiles' centres where sign-off hangs each tile's current (8.66 mV on
VSS at tile 1); its worst cell is 8.44 mV, in the spine's top rows under
stop A. ``make signoff`` exits with success, since an open item is not a
failure.

Own checks
----------

Every own check passed (``build/signoff/checks.log``, 0 failures):

::

    PASS  lengths 1271 to 1322, 4.0% apart (at most 5%)
    xstart: 5512 checks, 0 errors
    func_slow          9.3 ...  21.3 ...  477.5   515.2   37.7  PASS flat func slow
    shift_fast      2097.7 ...   7.2 ...      -       -      -  PASS flat shift fast
    shift: 1408 shifts of every group, tester edge 5634, 36 of 36 chains show their pattern, 0 faults
    PASS scu_top VSS: 75.90 mW, worst drop 1.51 mV, 0.216% of 0.70 V (at most 2.0%)
    PASS  SLVT cells 3841 of 33301, 11.5% (at most 32%)
    PASS  1640 hold buffers of 132.6 um2, 2.86% of cell area (under 7%)

The core clock's insertion rose from 503.8 to 515.2 ps at SS, and its skew
from 37.3 to 37.7 ps, since the tree was built again on the new layout.

Hand-off
--------

``make handoff`` built and checked every view of both levels in 129 s (230
MB for the top and 96 MB for the tile in ``build/handoff``). The project's
own drop analysis at 1.25 times the workload's load read, with the tile at
0.350% and 0.334%::

    PASS scu_top VDD: 507.00 mW, worst drop 8.60 mV, 1.229% of 0.70 V (at most 2.5%), at clkbuf_leaf_69_clk_stop_a_net_12
    PASS scu_top VSS: 507.00 mW, worst drop 8.97 mV, 1.281% of 0.70 V (at most 2.5%), at clkbuf_leaf_70_clk_stop_a_net_12

The top's model follows its netlist within 2.2 ps in every port group and
corner but the ingress hold at SS, where it is 10.2 ps optimistic
(``port_timing.txt``); at FF that group's lead is -1.0 ps.

Not run here: any analysis of crosstalk. A clean-clone CI run of this
commit is recorded in ci_1.
