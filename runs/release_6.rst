release_6: sign-off and hand-off of release 2.0, the 1.6 GHz tile closed
========================================================================

A clean clone of commit 76bef3f, placed beside the project's locked limits
with an empty build folder, ran ``make signoff GRADE=1g6
SIGNOFF_ARGS=--record`` from 16:52 to 18:54 and ``make handoff GRADE=1g6``
after it, in 149 s. Beside it, ``make signoff-layouts`` built the 1.5 GHz
grade (16:52 to 17:08) and ``make handoff`` ran on it (171 s). The commit
carries the tile's drop fix of ``runs/grade_3.rst``: the tree's large
buffers spread off the rows' ends in the 1.6 GHz grade, and the ECO's area
recovery kept off the scan enable and test mode trees.

The sign-off command gave SIGNOFF PASS for the 1.6 GHz tile and SIGNOFF
OPEN for the 1.6 GHz top, whose setup miss is its one open item. The
project's own checks then failed only on three rows of ``signoff/pending``
whose checks had come to pass: flat hold on ``scan_in[0]`` (+1.5 ps at FF,
+0.5 ps in shift) and the flat shift hold under the crosstalk bound
(+0.5 ps). Commit 0bd85fd takes those rows out and gives the open rows this
run's figures; it changes no input of any stage. The clone was brought
forward to it and ``make -k GRADE=1g6 signoff-checks`` ran again, from 19:02
to 19:06, rebuilding nothing: every own check passes, or fails only under
its row.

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

Tile, 1.6 GHz
-------------

Every check passed::

    PASS  crossings    11 of 11 items passed, 91 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        42 of 42 items passed, 157 s
    PASS  clocks       13 of 13 items passed, 615 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1434 s
          drop/VDD: 0.315 % (at most 0.4), 2.2 mV at clkbuf_sram_1_0 (64.368, 92.61)
          drop/VSS: 0.31614 % (at most 0.4), 2.21 mV at clkbuf_sram_2_1 (114.75, 129.06)
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  mutants      2 of 2 items passed, 1654 s
    figures: bench_codes_per_cycle=15.24 synth_cells=20137 cell_area_um2=3978.1 power_mw=53.959
             period_ns=0.625 setup_slack_ns=0.038529 hold_slack_ns=0.006059
    SIGNOFF PASS scu_tile_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +38.5 ps at SS (release_5: +43.2 ps) and hold +6.1 ps at FF. The
ports' register clocks stand within 8.9 ps of their mean at SS against the
31.25 ps limit. Mutants: 30 of 30.

Top, 1.6 GHz
------------

::

    PASS  electrical   13 of 13 items passed, 301 s
    OPEN  slack        41 of 42 items passed, 304 s
          fail setup/func/SS: -0.041983 ns (at least 0), ingress_valid to
               u_distributor.credits[7][1]$_SDFF_PP1_/D; 162 of 15341 endpoints miss, by 2.53 ns in all
    PASS  power        4 of 4 items passed, 674 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  lvs          7 of 7 items passed, 1365 s
    PASS  clocks       13 of 13 items passed, 1399 s
    PASS  mutants      3 of 3 items passed, 1447 s
    PASS  routing      5 of 5 items passed, 1708 s
    PASS  drc          3 of 3 items passed, 3656 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_codes_per_cycle=15.24 synth_cells=18375 cell_area_um2=5021.9 power_mw=486.08
             period_ns=0.625 setup_slack_ns=-0.041983 hold_slack_ns=0.004799
    SIGNOFF OPEN scu_top_1g6 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passes now that the tile's run passes. The failing
endpoints, by class, from sign-off's own path table:

=======================================================  ==========  =========
Start and endpoints                                      Worst (ps)  Endpoints
=======================================================  ==========  =========
``ingress_valid`` to the distributor's credits           -42.0       16
``ingress_valid`` to the merge's page used               -27.3       2
``ingress_valid`` to the merge's page info               -25.6       96
``ingress_valid`` to the distributor's counts            -19.5       13
``ingress_valid`` to the descriptor FIFO's read pointer  -15.1       6
``ingress_valid`` to the merge's page write              -11.8       2
``result_ready`` to the merge's head select              -11.3       13
``ingress_valid`` to the distributor's tags              -9.1        11
``result_ready`` to the merge's output valid             -7.2        1
``scan_in[2]`` to a word slot's scan input               -7.0        1
``result_ready`` to the merge's slot full                -2.2        1
=======================================================  ==========  =========

The worst is 5.1 ps worse than release_5's, on the same register. Besides
release_5's classes, the merge's page write, output valid and slot full
registers now miss by up to 11.8 ps, and ``scan_in[2]`` reaches
``u_merge.slot_word[0][374]``'s scan input through its input buffer and
two hold buffers, against the 312.5 ps input delay that the functional
constraints give the scan inputs. The top's ECO read -41.9 ps
at its end (release_5: -38.5 ps). The tile's timing views moved with its
tree (mean register latency at SS 127.2 ps), and the top was placed and
routed again on them. The drop is 1.29% on VDD and 1.31% on VSS against
the top's 2.0% share, the hold buffers 6.22% of cell area and the SLVT
cells 31.5% of 35,250, both within their limits.

Own checks, 1.6 GHz
-------------------

From the second run of the own checks, at commit 0bd85fd:

=====================  ========================================================
Check                  Result
=====================  ========================================================
floorplan, chains      pass; 36 chains of 1,271 to 1,322 flops, 4.0% apart
four-state start       pass, 5,512 checks
flat timing            setup -26.6 ps at SS on 90 endpoints (pending); hold
                       +1.5 ps at FF and +0.5 ps in shift; insertion 576.7 ps
                       and skew 52.3 ps at SS, 453.5 and 47.4 ps at TT, 388.8
                       and 46.6 ps at FF
crosstalk bound        tile pass (setup +1.1 ps, hold +5.7 ps, shift hold
                       +5.4 ps); top setup -62.6 ps on 363 endpoints and flat
                       setup -42.9 ps on 455 (pending); every hold passes,
                       the top's shift hold by +0.3 ps and flat's by +0.5 ps
shift simulation       pass, all 36 chains with the stagger
shift drop             tile 0.038% VDD, 0.040% VSS; top 0.256% VDD, 0.286% VSS
cells                  tile 9.2% SLVT, 5.22% hold buffers, 63.7% utilization;
                       top 31.5% SLVT, 6.22% hold buffers, channels 2.16 um
=====================  ========================================================

The bound's flat worst is now ``result_data`` from the merge's head select
(-42.9 ps), then the ingress decisions and the ``scan_in[2]`` path;
``ingress_ready`` behind the core reset synchronizer, release_5's worst,
keeps +64.7 ps.

Hand-off
--------

Both hand-offs pass their checks. No port group of the 1.6 GHz top's model
leads its netlist by more than 1.4 ps. The 1.5 GHz grade's views and
figures are release_4's.

======================  ====================  ====================
Own drop at 1.25 times  1.5 GHz (release_4)   1.6 GHz
======================  ====================  ====================
tile, func              0.350% VDD, 0.335%    0.342% VDD, 0.327%
tile, shift             0.039%, 0.036%        0.038%, 0.040%
top, func               1.192%, 1.353%        1.457%, 1.457%
top, shift              0.232%, 0.236%        0.256%, 0.286%
======================  ====================  ====================
