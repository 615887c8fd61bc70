release_5: sign-off and hand-off of release 2.0
================================================

A clean clone of commit 46c2b75, placed beside the project's locked limits,
built both grades' layouts with an empty build folder: ``make signoff
GRADE=1g6`` for the 1.6 GHz grade and ``make signoff-layouts`` beside it
for the 1.5 GHz grade. The first sign-off step stopped on a configuration
named ``signoff/.toml``, since the sign-off loop read the level's name with
the grade's suffix as one shell variable. The clone was then brought
forward to eb5b7b9, which braces that name and holds the 1.6 GHz grade's
window check for its drop maps, and ``make signoff GRADE=1g6
SIGNOFF_ARGS=--record`` ran again from 12:03 to 14:20. Neither commit
changes an input of any stage, and that run rebuilt nothing. ``make
handoff GRADE=1g6`` and ``make handoff`` followed. A CI run of a later
commit ran beside the sign-off until 14:08, which slowed it: the top's
rule check alone took 95 minutes.

The 1.5 GHz grade's synthesized and final netlists and its final DEF came
out byte-identical to release_4's at both levels::

    same as release_4: scu_tile/synth/scu_tile.v
    same as release_4: scu_tile/results/asap7/scu_tile/eco/6_final.v
    same as release_4: scu_tile/results/asap7/scu_tile/eco/6_final.def
    same as release_4: scu_top/synth/scu_top.v
    same as release_4: scu_top/results/asap7/scu_top/eco/6_final.v
    same as release_4: scu_top/results/asap7/scu_top/eco/6_final.def

so release_4's whole sign-off runs, SIGNOFF PASS at both levels, stand for
it, and it was not signed off again.

The 1.6 GHz grade is not signed off at either level.

Tile, 1.6 GHz
-------------

::

    FAIL  crossings    8 of 11 items passed, 152 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry:
               u_tile_ring.u_ring_xing_reset.u_peer_sync.stage[1] (ring_clk) to scan_out[1] (clk)
          fail qualified/u_tile_ring.shadow_lo0: scan_out[0] takes u_tile_ring.shadow_lo0 with no select, ...
          fail other/u_tile_ring.ring_out_flit: u_tile_ring.ring_out_flit, scan_out: matches no crossing ...
    PASS  slack        42 of 42 items passed, 252 s
    PASS  power        4 of 4 items passed, 1909 s
    FAIL  ir           0 of 2 items passed, 2114 s
          fail drop/VDD: 0.59343 % (at most 0.4), 4.15 mV at clkbuf_3_2__f_clk (64.368, 92.61)
          fail drop/VSS: 0.43457 % (at most 0.4), 3.04 mV at clkbuf_3_2__f_clk (64.368, 92.88)
    PASS  mutants      2 of 2 items passed, 2252 s
    figures: bench_codes_per_cycle=15.24 synth_cells=20137 cell_area_um2=3969.7 power_mw=53.823
             period_ns=0.625 setup_slack_ns=0.043154 hold_slack_ns=0.005616
    SIGNOFF FAIL scu_tile_1g6 (not signed off): 26 passed; failed: crossings, ir

The tile's chains 0 and 1 end on a word of the shadow query and on the
ring reset's synchronizer in this layout, not on ``ring_out_flit`` as in
the released tile. Commit 96b7f76 gives each grade's tile an entry for its
own chain ends, ahead of the qualified entries, and sign-off's crossing
check on this layout then passes, run in the same clone at 96b7f76::

    signoff run signoff/scu_tile_1g6.toml --only crossings -j 4 --out build/rel5_crossings
    PASS  crossings    11 of 11 items passed, 92 s

The drop stands in ``signoff/pending`` (``runs/grade_2.rst``). The whole
run was not made again with those two changes.

Top, 1.6 GHz
------------

::

    PASS  crossings    11 of 11 items passed, 182 s
    OPEN  slack        41 of 42 items passed, 935 s
          fail setup/func/SS: -0.036937 ns (at least 0), ingress_valid to
               u_distributor.credits[2][1]$_SDFF_PP1_/D; 121 of 15341 endpoints miss [open: ...]
    PASS  power        4 of 4 items passed, 1395 s
    PASS  ir           2 of 2 items passed, 2584 s
    PASS  clocks       13 of 13 items passed, 2724 s
    PASS  mutants      3 of 3 items passed, 3025 s
    PASS  routing      5 of 5 items passed, 3119 s
    PASS  drc          3 of 3 items passed, 5687 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail scu_tile: build/signoff/scu_tile_1g6/report.json says FAIL
    figures: bench_codes_per_cycle=15.24 synth_cells=18514 cell_area_um2=4962.3 power_mw=484.58
             period_ns=0.625 setup_slack_ns=-0.036937 hold_slack_ns=0.002077
    SIGNOFF FAIL scu_top_1g6 (not signed off): 27 passed; failed: levels; open: slack

The drop is 1.29% on VDD and 1.30% on VSS (1.22% and 1.23% at 1.5 GHz)
against the top's 2.0% share. The levels check fails because the tile's
own run failed.

Own checks, 1.6 GHz
-------------------

Every own check passes, or fails only under its row of
``signoff/pending``:

=====================  ========================================================
Check                  Result
=====================  ========================================================
floorplan, chains      pass; 36 chains of 1,271 to 1,322 flops, 4.0% apart
four-state start       pass
flat timing            setup -22.4 ps at SS (pending), hold -0.5 ps at FF and
                       -4.1 ps in shift on ``scan_in[0]`` (pending); insertion
                       572.5 ps and skew 52.3 ps at SS
crosstalk bound        tile pass (setup +5.2 ps, hold +5.9 ps); top setup
                       -49.8 ps, flat setup -39.3 ps and shift hold -3.5 ps
                       (pending)
shift simulation       pass, all 36 chains with the stagger
shift drop             tile 0.036% VDD, 0.037% VSS; top 0.259% VDD, 0.290% VSS
cells                  tile 8.0% SLVT, 5.10% hold buffers, 63.7% utilization;
                       top 30.7% SLVT, 5.17% hold buffers, channels 2.16 um
=====================  ========================================================

Hand-off
--------

Both hand-offs pass their checks: ``make handoff GRADE=1g6`` in 201 s and
``make handoff`` in 214 s. No port group of either grade's top model leads
its netlist by more than 1.5 ps. The own drop analysis of the 1.6 GHz
tile reads 0.566% on VDD at the same cluster of tree buffers as sign-off,
over the 0.5% that it allows a tile, which the hand-off shows and does not
fail on. The 1.5 GHz grade's views and figures are release_4's.

======================  ====================  ====================
Own drop at 1.25 times  1.5 GHz               1.6 GHz
======================  ====================  ====================
tile, func              0.350% VDD, 0.335%    0.566% VDD, 0.394%
tile, shift             0.039%, 0.036%        0.036%, 0.037%
top, func               1.192%, 1.353%        1.500%, 1.429%
top, shift              0.232%, 0.236%        0.259%, 0.290%
======================  ====================  ====================
