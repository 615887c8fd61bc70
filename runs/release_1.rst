release_1: whole sign-off and hand-off of release 1.0
======================================================

A clean clone of commit 6f36319, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``. The flows
ran first (``make signoff-layouts``, tile at 6 threads and top at 4), while
the last bench commit was still being written; the clone then took that
commit, which touches only the bench and its lists, and ``make signoff``
found every stage up to date. Both layouts are identical to those of
top_closure_1 (the same DEF sums), so that run's flow figures hold here.

Tile
----

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed      (0.347% VDD, 0.315% VSS, at most 0.4)
    PASS  gatesim      24 of 24 items passed    (every run on the synthesized and the final netlist)
    PASS  mutants      2 of 2 items passed      (100%, 30 of 30; control 80%, 16 of 20)
    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.044312 hold_slack_ns=0.003932 power_mw=51.191

The lock check is not applicable in a clone outside the project's own
folder, which has no lock beside it.

Top
---

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.1101 % (at most 2), 14.8 mV at clkbuf_leaf_43_clk_stop_a_net_12 (96.552, 182.52)
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      2 of 3 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL scu_top (not signed off): 26 passed; failed: ir; open: mutants
    figures: power_mw=453.71 setup_slack_ns=0.004608 hold_slack_ns=0.006998

VDD read 1.84%. Every node above 1.5% lies in the spine's top rows at
stop A, between x = 50 and 125 um, where the ingress data's input buffers,
toggling at the full ingress rate, sit among stop A's registers and
clock leaves; elsewhere the spine stays under 1.5%. The grid, the bumps and the
total power (453.7 against 454.0 mW) are those of signoff_2, which read
1.25% on VSS on the earlier layout, and the cell count and area in that
window are within 5% of the earlier layout's. The cause of the rise was not
traced in this run. The miss was listed in ``signoff/pending`` after the
run had read the list, which is why it shows as failed rather than open.

The mutant survivors are those of top_closure_1's bench work: four that
are equivalent in the RTL or under the minimum reset length, and one that
shortens tile 1's ring-to-core synchronizer, which no port shows at this
clock ratio (``signoff/pending``).

Own checks
----------

Every own check passed (``build/signoff/checks.log``, 0 failures):

::

    PASS  lengths 1271 to 1322, 4.0% apart (at most 5%)
    xstart: 5512 checks, 0 errors
    func_slow          3.5 ...  21.2 ...  466.5   503.8   37.3  PASS flat func slow
    shift_fast      2103.1 ...   7.0 ...      -       -      -  PASS flat shift fast
    shift: 1408 shifts of every group, tester edge 5634, 36 of 36 chains show their pattern, 0 faults
    PASS scu_top VSS: 75.80 mW, worst drop 2.52 mV, 0.360% of 0.70 V (at most 2.0%)
    PASS  SLVT cells 9197 of 32895, 28.0% (at most 32%)

Hand-off
--------

``make handoff`` built and checked every view of both levels in 205 s:
GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
mode, the pin order and the drop maps of each mode (225 MB for the top and
96 MB for the tile in ``build/handoff``). The top's model follows its
netlist within 2.3 ps at every port group and corner
(``port_timing.txt``). The project's own drop analysis at 1.25 times the
workload's load read, with the tile at 0.350% and 0.334%::

    PASS scu_top VDD: 508.00 mW, worst drop 14.85 mV, 2.121% of 0.70 V (at most 2.5%), at clkbuf_leaf_43_clk_stop_a_net_12
    PASS scu_top VSS: 508.00 mW, worst drop 16.50 mV, 2.357% of 0.70 V (at most 2.5%), at clkbuf_leaf_43_clk_stop_a_net_12

Its map (``doc/images/scu_top_ir_func_vss.png``, copied from the hand-off)
shows the same place as sign-off's drop check: its five worst 20 um
regions of VSS all lie between x = 60 and 120 um in the spine's upper half,
the worst three in its top rows.

Not run here: CI on this commit (a clean-clone CI run of an earlier commit
of this work is in ci_1), and any analysis of crosstalk.
