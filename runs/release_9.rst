release_9: the top's ECO for hold at both grades
================================================

Release_8's 1.5 GHz layout missed hold in the project's own checks on
``result_ready`` into the merge's head selects: flat in shift mode at FF
(-1.7 ps) and under the crosstalk bound at the top in shift mode
(-7.6 ps) and flat in both modes (-3.2 and -10.1 ps), and the bound's flat
setup read -18.3 ps. Release 2.3 changes only the top's ECO
(``flow/scu_top/eco.tcl``), at both grades, so each grade's top was laid
out again from its routed database and signed off; the tiles, the RTL and
the flows up to the top's routed database are those of release_8 and
release_7.

Causes
------

Read on release_8's routed top in the ECO's own timer (scenes with the
routed SPEF and with the bound's two views):

- ``result_ready``'s buffer stood by the merge, 77 um from its pin, so the
  port's wire was driven by the constraints' BUFx4 from outside. The bound
  counts that wire's coupling twice at SS and not at all at FF: the port
  and its buffer took 74.6 ps at SS against 20.3 ps at FF, so the head
  selects were short of setup under the bound (-1.9 ps) and of hold
  (-9.8 ps) at once.
- ``result_ready`` reaches each head select twice, through the take signal
  into one input of its AND-OR cell (the earliest path) and through the
  inverted take into another (the latest). The ECO tried delay cells only
  at the flop's pin, where each cost the late path its setup, so it left
  the misses.
- Tile 4's ``bitmap_data[60]`` output drove a 26 fF wire from the tile's own
  BUFx2 (220 ps slew under the bound) into stop B, -20.1 ps under the bound
  with every cell of the top sized.
- The flat check counts the inputs' minimum delays from the mean clock
  arrival over every register of the cluster, the ECO from the mean over
  the top's own registers. At FF the cluster's mean came 6.3 ps before the
  top's reference at 1.5 GHz and 13.2 ps at 1.6 GHz (functional mode). The
  1.6 GHz top laid out by the new ECO without this read a scan input at
  +10.6 ps in the ECO and -1.9 ps flat.

Changes
-------

- 83028da: a buffer beside an input pin whose buffer stands over 50 um
  away on paths with under 50 ps of setup (``result_ready``: -1.7 to
  +17.2 ps in the first round; also ``scan_in[1]``, ``scan_in[2]`` and, at
  1.6 GHz, ``rst_n``); a buffer beside a tile output on a path that misses
  setup under the bound (tile 4's ``bitmap_data[60]`` and ``[61]`` into
  stop B: -20.7 to +36.1 ps and -4.9 to +60.2 ps); delay cells on the early
  branch of a path where none fits at the pin, in a pass ahead of the
  repair too.
- ea047e3: the inputs' minimum delays in the ECO counted from the
  cluster's mean at FF, with each tile's registers at its clock pin plus
  the tile's mean register latency; endpoints found again by name between
  edits (the 1.6 GHz ECO had stopped on a path found before an edit).

Two development runs are not part of the release: one, whose pin step
reused a variable of the whole script, routed every net again (36,517 nets
in the first round); one without the pass ahead of the repair, whose
repair padded ``result_ready``'s buffer ahead of both branches, read
-22.2 ps of bound setup at the top on the head selects.

Runs
----

A clean clone of commit ea047e3 (then named fd57abe, with the same
tree and a commit message since reworded), placed beside the project's locked limits
with an empty build folder, ran ``make signoff GRADE=1g5
SIGNOFF_ARGS=--record`` from 05:40 to 06:59 and exited 0, with ``make
signoff-layouts GRADE=1g6`` beside it (done by 06:32). ``make handoff``
(221 s) and ``make handoff GRADE=1g6`` (221 s) followed, then ``make
signoff GRADE=1g6``. Each level's layout at both grades came out identical
to that of the working build folder (same DEF checksum). The 1.6 GHz top's
ECO took 39 minutes beside the other runs.

1.5 GHz tile (``SIGNOFF PASS``, the layout of release_8)::

    PASS  ir           2 of 2 items passed, 956 s
          drop/VDD 0.28343 % (at most 0.4), drop/VSS 0.37071 % (at most 0.4)
    PASS  mutants      2 of 2 items passed, 958 s
          all 30 of 30 caught; control 18 of 20 (survivors 96, 109)
    figures: ... cell_area_um2=4035.2 setup_slack_ns=0.02354 hold_slack_ns=0.004293
    SIGNOFF PASS scu_tile: 28 passed

1.5 GHz top (``SIGNOFF PASS``)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 1061 s
          drop/VDD 1.209 % (at most 2), drop/VSS 1.2253 % (at most 2)
    PASS  mutants      3 of 3 items passed, 952 s
          all 26 of 30 caught (86.667 %); control 19 of 20 (survivors 6, 7, 12, 26, 107)
    PASS  drc          3 of 3 items passed, 2469 s
    figures: ... cell_area_um2=4686.1 power_mw=451.34 setup_slack_ns=0.013298 hold_slack_ns=0.005824
    SIGNOFF PASS scu_top: 29 passed

=====================================  ==============  ==============
Figure, 1.5 GHz                        release_8       release_9
=====================================  ==============  ==============
Top setup / hold (sign-off)            +14.0 / +5.9    +13.3 / +5.8
Flat setup, func SS                    +9.9 ps         +10.1 ps
Flat hold, func / shift at FF          +2.3 / -1.7     +5.9 / +5.1
Flat insertion at SS, skew             502.5-533.6,    502.2-533.8,
                                       31.1 ps         31.6 ps
Bound setup, top / flat                -4.5 / -18.3    -7.6 / -5.9
Bound hold, top shift                  -7.6 ps         +4.2 ps
Bound hold, flat func / shift          -3.2 / -10.1    +5.8 / +2.6
Top cells, SLVT, hold buffers          34,423, 23.2%,  34,447, 23.3%,
                                       5.34%           5.35% (9 ECO
                                                       delay cells)
Own drop at 98% busy, top VDD / VSS    1.267 / 1.217%  1.269 / 1.221%
Model lead, worst port group           2.0 ps          1.5 ps
=====================================  ==============  ==============

The flat check and the crosstalk bound pass in every session at 1.5 GHz
but the bound's functional setup at the top (-7.6 ps, the distributor's
data registers into tile 6's load inputs) and flat (-5.9 ps, the merge's
word slots into ``result_data``); both stay in ``signoff/pending``, the
flat one above the -11.5 ps that release 1.3 read. The four own hold rows
left the list with commit 64b46fa. The top's sign-off setup reads 0.7 ps
less than release_8's, on ``ingress_data[196]`` into the distributor.

1.6 GHz
-------

The 1.6 GHz top reads (the own checks of ``make signoff GRADE=1g6``):

=====================================  ==============  ==============
Figure, 1.6 GHz                        release_7       release_9
=====================================  ==============  ==============
Top setup / hold (sign-off)            -38.1 / +5.6    -41.3 / +5.3
Flat setup, func SS                    -22.8 ps        -27.2 ps (110
                                                       endpoints)
Flat hold, func / shift at FF          +0.5 / +0.1     +0.5 / +0.5
Flat insertion at SS, skew             527.2-578.7,    527.6-577.7,
                                       51.5 ps         50.1 ps
Bound setup, top / flat                -52.0 / -37.2   -57.0 / -36.5
Bound hold, top / flat                 +4.7 / +1.7     +5.4 / +1.7
=====================================  ==============  ==============

The inputs' hold counted from the cluster's mean costs the 1.6 GHz top
3.2 ps of sign-off setup behind ``ingress_valid``, whose fix left is to
decode the ingress decisions a cycle ahead; the rows in
``signoff/pending`` give the new figures.

The whole sign-off of the 1.6 GHz grade followed, on the same layouts,
and exited 0::

    SIGNOFF PASS scu_tile_1g6: 29 passed
          drop/VDD 0.30443 %, drop/VSS 0.31757 % (at most 0.4)
          mutants all 30 of 30 caught; control 18 of 20
          setup_slack_ns=0.039529 hold_slack_ns=1e-05
    OPEN  slack        41 of 42 items passed
    PASS  ir           drop/VDD 1.416 %, drop/VSS 1.31 % (at most 2)
    PASS  mutants      all 26 of 30 caught (86.667 %); control 19 of 20
    figures: ... cell_area_um2=4959.0 power_mw=485.03 setup_slack_ns=-0.041325 hold_slack_ns=0.005282
    SIGNOFF OPEN scu_top_1g6 (not signed off): 29 passed; open: slack

The 1.6 GHz top has 34,405 cells, 28.9% SLVT and 6.18% of its area in
hold buffers (11 ECO delay cells). The sign-off was run without
``--record``, so the 1.6 GHz rows of ``runs/signoff.csv`` are still
release_7's.

Hand-off
--------

``make handoff`` passed at both grades in 221 s each. At 1.5 GHz the own
functional drop at 1.25 times the workload's load reads 0.326% and 0.420%
at the tile and 1.269% and 1.221% at the top, and in shift 0.052% and
0.044% and 0.236% on both rails; no port group of the top's model leads
its netlist by more than 1.5 ps, and the hold correction for long input
wires is at most 1.9 ps. At 1.6 GHz: tile 0.334% and 0.309%, top 1.643%
and 1.304%, shift 0.054% and 0.038% and 0.256% and 0.274%, model lead at
most 1.5 ps.

The scan rate at other widths
-----------------------------

``make bench-misses`` builds the bench with 48-lane and with 37-lane tiles
and runs the workload (commit 19914d2)::

    FAIL  lanes=48,test=workload  16240 cycles  steady-state rate 8.00 codes per tile per cycle is below 11.40
    FAIL  lanes=37,test=workload  16240 cycles  steady-state rate 8.00 codes per tile per cycle is below 8.79
    0 passed, 2 failed

The random run passes at both widths, so every bitmap is right; the rate
is the listed miss.

Not run here: a whole CI run of the final commit.
