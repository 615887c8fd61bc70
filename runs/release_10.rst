release_10: the top's ECO counts the inputs' cluster-mean hold in its hold steps alone
======================================================================================

Release_9's ECO counted the inputs' minimum delays from the cluster's mean
clock arrival at FF from its start. That met flat hold at both grades, but
cost the 1.6 GHz top setup against release_7 (sign-off -41.3 against
-38.1 ps, flat -27.2 against -22.8 ps, the bound at the top -57.0 against
-52.0 ps), and the 1.5 GHz bound's setup at the top read -7.6 ps against
release_8's -4.5 ps. Release 2.4 changes only the top's ECO
(``flow/scu_top/eco.tcl``, 97f9dfa), at both grades; the tiles, the RTL
and the flows up to the top's routed database are those of release_9.

Causes
------

Read in the ECO's logs of release_9 and of development runs on the same
routed databases:

- 1.6 GHz, second round: with the cluster's mean in view, the setup repair
  found ten endpoints short of hold before it sized (the merge's head
  selects, -1.6 ps), resized a cell for them, and, timed in full, ended
  worse than it began in the bound's view (-77.8 against -70.0 ps), so it
  took back all of its sizing. Release_7's second round, without the
  cluster's mean, gained 4.7 ps there (-43.6 to -38.9 ps).
- 1.5 GHz, bound at the top: the failing paths are the distributor's data
  registers into tiles 1 and 6 (data_q[397] into tile 6: +2.0 ps in
  release_8's layout, -7.6 ps in release_9's). The cells on the path are
  the same in both layouts; the capacitance of its nets grew by 0.4 to 0.9 fF,
  from neighbours that the ECO routed again, and the path lost 9.6 ps.
  No step of the ECO acts on these nets themselves.

Change
------

97f9dfa computes the offsets at the start as before, but sets them on the
inputs only just before the hold steps: the pass of delay cells ahead of
the hold repair, the repair, the pass after it and the give-back of delay
on late paths. The setup repair, the pin buffers, the bound's sizing and
the tile output buffers time hold from the top's own reference.

Development runs not in the release (their logs are not kept): a buffer
beside every driver on a failing bound path that has no larger size,
which in the first round put a BUFx12f after a CKINVDCx16 on a 100 um
spine wire, estimated without its coupling, and read -50.5 ps under the
bound once routed; a second buffer midway on each far output wire, which
before any sizing took 400 outputs and read -89 ps under the bound on a
bus into stop B; the same midway buffers in the second round alone, with
the first kind of buffer kept to drivers of drive 1 or less, whose
1.6 GHz layout missed hold on a scan hop in the distributor (-2.2 ps flat,
-4.5 ps under the bound); and that run with the cluster's mean set right
after the setup repair, whose 1.5 GHz checks read within 0.1 ps of
97f9dfa's (its 1.6 GHz run was stopped).

Runs
----

A clean clone of commit 97f9dfa, placed beside the project's locked
limits with an empty build folder, ran ``make signoff GRADE=1g5
SIGNOFF_ARGS=--record`` from 16:35 to 17:41 and exited 0, with ``make
signoff-layouts GRADE=1g6`` beside it (done by 17:22). ``make handoff``
(135 s) followed, then ``make signoff GRADE=1g6 SIGNOFF_ARGS=--record``
from 17:41 to 18:40, which exited 0, with ``make handoff GRADE=1g6``
beside it. The ECO's logs at both grades
read the same figures as the development build's run of the same script.

1.5 GHz tile (``SIGNOFF PASS``, the layout of release_8)::

    PASS  ir           2 of 2 items passed, 933 s
          drop/VDD 0.28343 % (at most 0.4), drop/VSS 0.37071 % (at most 0.4)
    PASS  mutants      2 of 2 items passed, 887 s
          all 30 of 30 caught; control 18 of 20 (survivors 96, 109)
    figures: ... cell_area_um2=4035.2 setup_slack_ns=0.02354 hold_slack_ns=0.004293
    SIGNOFF PASS scu_tile: 28 passed

1.5 GHz top (``SIGNOFF PASS``)::

    PASS  slack        42 of 42 items passed, 138 s
    PASS  ir           2 of 2 items passed, 912 s
          drop/VDD 1.209 % (at most 2), drop/VSS 1.2253 % (at most 2)
    PASS  mutants      3 of 3 items passed, 986 s
          all 26 of 30 caught (86.667 %); control 19 of 20 (survivors 6, 7, 12, 26, 107)
    PASS  drc          3 of 3 items passed, 2135 s
    figures: ... cell_area_um2=4683.9 power_mw=451.3 setup_slack_ns=0.012769 hold_slack_ns=0.005809
    SIGNOFF PASS scu_top: 29 passed

=====================================  ==============  ==============  ==============
Figure, 1.5 GHz                        release_8       release_9       release_10
=====================================  ==============  ==============  ==============
Top setup / hold (sign-off)            +14.0 / +5.9    +13.3 / +5.8    +12.8 / +5.8
Flat setup, func SS                    +9.9 ps         +10.1 ps        +8.9 ps
Flat hold, func / shift at FF          +2.3 / -1.7     +5.9 / +5.1     +6.0 / +4.3
Flat insertion at SS, skew             502.5-533.6,    502.2-533.8,    502.5-533.7,
                                       31.1 ps         31.6 ps         31.2 ps
Bound setup, top / flat                -4.5 / -18.3    -7.6 / -5.9     -5.5 / -19.2
Bound hold, top func / shift           - / -7.6        +5.8 / +4.2     +5.9 / +4.3
Bound hold, flat func / shift          -3.2 / -10.1    +5.8 / +2.6     +5.9 / +2.8
Top cells, SLVT, hold buffers          34,423, 23.2%,  34,447, 23.3%,  34,445, 23.2%,
                                       5.34%           5.35% (9 ECO    5.35% (10 ECO
                                                       delay cells)    delay cells)
Own drop at 98% busy, top VDD / VSS    1.267 / 1.217%  1.269 / 1.221%  1.267 / 1.219%
Model lead, worst port group           2.0 ps          1.5 ps          1.5 ps
=====================================  ==============  ==============  ==============

At 1.5 GHz the bound's setup at the top gains 2.1 ps on release_9 but
stays 1.0 ps short of release_8's, on tile 1's ``load_data[489]``. The
bound's flat setup loses 13.3 ps on one endpoint, ``result_data[281]``
(the next reads -4.1 ps): the merge's OAI21x1 that feeds it drives 57 um
of wire into the output's buffer, which the setup repair, now timing the
inputs' hold from the top's own reference, sizes to BUFx12f, where
release_9's layout kept BUFx6f; the larger input loads the OAI21x1's long
wire. Both stay in ``signoff/pending`` as misses. Every hold session
passes.

1.6 GHz
-------

The 1.6 GHz top reads (the own checks of ``make signoff GRADE=1g6``):

=====================================  ==============  ==============  ==============
Figure, 1.6 GHz                        release_7       release_9       release_10
=====================================  ==============  ==============  ==============
Top setup / hold (sign-off)            -38.1 / +5.6    -41.3 / +5.3    -34.3 / +5.9
Flat setup, func SS                    -22.8 ps        -27.2 ps (110   -20.2 ps (100
                                                       endpoints)      endpoints)
Flat hold, func / shift at FF          +0.5 / +0.1     +0.5 / +0.5     +0.5 / +0.5
Flat insertion at SS, skew             527.2-578.7,    527.6-577.7,    527.4-580.5,
                                       51.5 ps         50.1 ps         53.1 ps
Bound setup, top / flat                -52.0 / -37.2   -57.0 / -36.5   -46.6 / -39.5
Bound hold, top / flat                 +4.7 / +1.7     +5.4 / +1.7     +5.9 / +1.7
=====================================  ==============  ==============  ==============

The bound's flat setup loses 3.0 ps on release_9, on ``result_data[252]``,
whose output buffer stands 108 um from its pin and takes 89 ps on that
wire under the bound; it stays in ``signoff/pending``.

The whole sign-off of the 1.6 GHz grade, on the same layouts, exited 0::

    SIGNOFF PASS scu_tile_1g6: 28 passed
          drop/VDD 0.30443 %, drop/VSS 0.31757 % (at most 0.4)
          mutants all 30 of 30 caught; control 18 of 20
          setup_slack_ns=0.039529 hold_slack_ns=1e-05
    OPEN  slack        41 of 42 items passed, 181 s
          fail setup/func/SS: -0.034263 ns (at least 0), ingress_valid to
          u_distributor.credits[1][1]$_SDFF_PP1_/D; 178 of 15341 endpoints miss
    PASS  ir           drop/VDD 1.4304 %, drop/VSS 1.3143 % (at most 2)
    PASS  mutants      all 26 of 30 caught (86.667 %); control 19 of 20
    figures: ... cell_area_um2=4960.7 power_mw=485.09 setup_slack_ns=-0.034263 hold_slack_ns=0.005911
    SIGNOFF OPEN scu_top_1g6 (not signed off): 28 passed; open: slack

Both levels count one check fewer than in release_9 because the record
check does not apply in a run that renews the record; both 1.6 GHz rows
of ``runs/signoff.csv`` now come from this run (the tile's figures are
release_7's, whose layout it still is). The 1.6 GHz top has 34,407 cells,
28.9% SLVT and 6.13% of its area in hold buffers (16 ECO delay cells).

Hand-off
--------

``make handoff`` passed in 135 s and ``make handoff GRADE=1g6`` in
150 s. At 1.5 GHz the own functional drop at 1.25 times the workload's
load reads 0.326% and 0.420% at the tile and 1.267% and 1.219% at the
top, and in shift 0.052% and 0.044% and 0.239% and 0.236%; no port group
of the top's model leads its netlist by more than 1.5 ps, and the hold
correction for long input wires is at most 2.0 ps. At 1.6 GHz: tile
0.334% and 0.309%, top 1.657% and 1.303%, shift 0.054% and 0.038% and
0.257% and 0.273%, model lead at most 1.4 ps, correction at most 2.6 ps.
