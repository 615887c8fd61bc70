release_8: the 1.5 GHz grade on the tile with its tree buffers spread
=====================================================================

Release_7 left the 1.5 GHz tile at 0.424% of static drop on VDD against
its 0.4% share, at a core tree buffer, and the top 0.4 ps short of setup
at SS on two ``ingress_valid`` endpoints. The 1.6 GHz grade's tree step
spreads the tile's large tree buffers a strap pitch from the rows' ends
and from each other (``runs/grade_3.rst``). Commit 3b33aab turns it on at
1.5 GHz too. A trial top built on that tile met setup at SS by +14.0 ps
(``signoff run --only slack,electrical``), so both rows left
``signoff/pending`` with the change.

Runs
----

A clean clone of commit 666faf4, placed beside the project's locked limits
with an empty build folder, ran ``make signoff GRADE=1g5
SIGNOFF_ARGS=--record`` from 22:13 to 23:09 and exited 0. Both sign-offs
ran the bench with the two new runs of ``runs/mutants_1.rst``. Two earlier
attempts on the same layouts, at commits 1beac99 and e517a4e, failed the
gate-level check on ``both_resets,reset_ports`` on the routed netlists
(``runs/ci_1.rst``), and were stopped or taken as trials.

Tile (``SIGNOFF PASS``)::

    PASS  slack        42 of 42 items passed, 109 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  ir           2 of 2 items passed, 762 s
          drop/VDD 0.28343 % (at most 0.4), 1.98 mV at clkbuf_sram_0_1 (22.896, 129.33)
          drop/VSS 0.37071 % (at most 0.4), 2.6 mV at clkbuf_3_5__f_clk (110.106, 85.86)
    PASS  gatesim      24 of 24 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 802 s
    figures: ... cell_area_um2=4035.2 power_mw=50.777 period_ns=0.66667 setup_slack_ns=0.02354 hold_slack_ns=0.004293
    SIGNOFF PASS scu_tile: 28 passed

Top (``SIGNOFF PASS``)::

    PASS  slack        42 of 42 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  mutants      3 of 3 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1703 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=4682.3 power_mw=451.29 period_ns=0.66667 setup_slack_ns=0.013982 hold_slack_ns=0.005874
    SIGNOFF PASS scu_top: 29 passed

=================================  ==============  ==============
Figure                             release_7       release_8
=================================  ==============  ==============
Tile drop, VDD / VSS               0.424% / 0.366% 0.283% / 0.371%
Tile setup / hold (sign-off)       +34.1 / +5.6 ps +23.5 / +4.3 ps
Top setup / hold (sign-off)        -0.4 / +6.7 ps  +14.0 / +5.9 ps
Top drop, VDD / VSS                1.31% / 1.23%   1.21% / 1.23%
Tile cells, SLVT, hold buffers     25,801, 5.6%,   25,898, 4.6%,
                                   4.02%           4.21%
Top cells, SLVT, hold buffers      34,493, 23.4%,  34,423, 23.2%,
                                   6.22%           5.34%
Flat setup / hold, func            +3.5 / +6.8 ps  +9.9 / +2.3 ps
Flat insertion at SS, skew         482.9-527.2,    502.5-533.6,
                                   44.3 ps         31.1 ps
Crosstalk bound, top / flat setup  -36.6 / -36.4   -4.5 / -18.3 ps
=================================  ==============  ==============

Own checks
----------

Flat timing passes in every session but shift mode at FF, where hold
misses by 1.7 ps on one endpoint, ``result_ready`` into
``u_merge.head_select[11]``. The crosstalk bound meets at the tile and
misses hold on the same group of paths at the top in shift mode (-7.6 ps,
8 endpoints) and flat in both modes (-3.2 and -10.1 ps). The flat mean
arrival that the input delays count from moved with the tile's tree. The
top's ECO reads the shift miss too (-1.5 ps) and leaves it, because its
hold repair gives up where a delay cell costs the path its setup under the
bound. Sign-off, which counts the input delay from the capturing
register's clock, reads +5.9 ps. Commit 666faf4 lists the four misses in
``signoff/pending``. The shift drop reads 0.052% and 0.044% at the tile
and 0.236% on both rails at the top, and the cell check passes at both
levels with no ECO delay cells.

``make handoff`` on these layouts passed in 93 s. The own functional drop
at the workload's 98% busy reads 0.326% on VDD and 0.420% on VSS at the
tile (at most 0.5%) and 1.267% and 1.217% at the top (at most 2.5%), and
no port group of the top's model leads its netlist by more than 2.0 ps.

Not run here: the 1.6 GHz grade's sign-off, whose layouts these commits
do not change, and a whole CI run of the final commit.
