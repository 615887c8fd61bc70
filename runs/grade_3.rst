grade_3: the 1.6 GHz tile's static drop
=======================================

Release_5 left the 1.6 GHz tile 0.593% of static drop on VDD and 0.435%
on VSS against its 0.4% share (``runs/release_5.rst``), with one built
attempt and two tries in the drop analysis alone (``runs/grade_2.rst``).
This record finds the cause in the grid, builds the fix in the tile's
clock tree step, mends the slew miss that the new layout showed, and
gives the sign-off runs on the result. "Own" figures are the hand-off's
drop analysis (``scripts/static_ir.tcl``, the 1.6 GHz workload at 1.25
times its load), "sign-off" figures are ``signoff run`` on the same
layout. Every layout here was built at the thread counts of ``make
signoff-layouts``.

Cause
-----

Four of the tree's large buffers stood in four adjacent rows at the west
end of their rows, beside the halo of ``g_buffer[0].g_macro[1]``:

==========================  ================  ===========  =================
Cell                        Master            Row (um)     Power, sign-off
==========================  ================  ===========  =================
``clkbuf_leaf_23_clk``      BUFx24 SLVT       92.34        42.1 uW
``clkbuf_3_2__f_clk``       BUFx12f SLVT      92.61        27.6 uW
``clkbuf_sram_1_0``         BUFx12f SLVT      92.88        21.7 uW
``clkbuf_sram_0_0``         BUFx12f SLVT      93.15        24.3 uW
==========================  ================  ===========  =================

A cell reaches the grid through its row's M1 and M2 rails (18 nm wide,
about 70 and 46 ohm/um in sign-off's resistances) and the one-cut via
stacks from M2 to the M5 straps, whose V2, V3 and V4 cuts take 46 ohm in
all. A VDD strap stands every 2.7 um. These rows start at x = 63.882 um,
and the nearest VDD strap to their west, at 62.5 um, lies over the macro,
where the rows have no rails, so each row is fed from the strap at
65.2 um alone. The four buffers, 115.6 uW or 165 uA in sign-off's power
list, then share the stacks of two VDD rails: about 83 uA through 46 ohm
on each gives 3.8 mV, most of the 4.15 mV that sign-off read there. The
average drop over the tile is 0.14 mV; the miss is local to such
clusters. The released tile has a cluster of three such
buffers at the same place and reads 0.347%.

Attempts
--------

=============================================  =========  =========  =========  =========
Attempt                                        VDD, own   VSS, own   VDD,       VSS,
                                                                     sign-off   sign-off
=============================================  =========  =========  =========  =========
1: release_5's layout                          0.566%     0.394%     0.593%     0.435%
2: SRAM pairs' first buffers stepped (built,   0.565%     0.331%     not run    not run
   taken back, ``runs/grade_2.rst``)
3: large tree buffers spread in the drop       0.333%     0.311%     not run    not run
   analysis of attempt 1's layout alone
4: the spread built in the tree step (commit   0.340%     0.326%     0.315%     0.316%
   edc3d26)
5: attempt 4 with the ECO's recovery kept off  0.342%     0.327%     0.315%     0.316%
   the scan enable tree (commit e464c7f,
   release_6)
=============================================  =========  =========  =========  =========

Attempt 3 applied to the routed layout the rule that attempt 4 builds:
each buffer of drive 12 or more that drives a clock net, the largest
first, goes to the nearest site that stands at least a strap pitch
(2.7 um) from either end of its row and a strap pitch along the row from
every buffer already kept within two rows, and detailed placement then
legalizes the rest. It moved 32 of the 100 buffers, and the worst points
left are single buffers (``clkbuf_1_0_0_clk``, 0.333%) and the SRAM
pairs' second buffers at the top of the channels (0.29 to 0.30%).

Attempt 4 builds the rule into the tile's clock tree step, after the SRAM
branches are added and before the ring tree's delay and hold repair
(``flow/scu_tile/cts_spread.tcl``). It moved the same 32 buffers; the
five SRAM buffers it left in place are named in the step's log. The core
tree's mean arrival at SS went from 150.2 to 150.5 ps. Through the ECO,
setup at SS came out +31.4 ps and the crosstalk bound +5.8 ps in the
ECO's timer, and the tile stayed at 63.66%. The spread is off in the
1.5 GHz grade, whose tile is signed off at 0.347% and came out
byte-identical after the change.

A whole sign-off run of attempt 4 passed the drop, 0.315% on VDD and
0.316% on VSS, and 27 checks, but failed electrical on six scan enable
pins at SS::

    FAIL  electrical   11 of 13 items passed, 163 s
          slew/func/SS: 6 pins over; worst u_lane_array.group_equal[3]$_SDFF_PP0_/SE
          0.3302 ns (at most 0.32)
    FAIL  ir           2 of 4 items passed, 1452 s
          drop/VDD: 0.31457 % (at most 0.4), 2.2 mV at clkbuf_sram_1_0 (64.368, 92.61)
          drop/VSS: 0.31614 % (at most 0.4), 2.21 mV at clkbuf_sram_2_1 (114.75, 129.06)
          pending/drop/VDD: nothing fails under the pending row: remove the row

The six pins share one net of 33 scan enable pins, whose driver the ECO's
area recovery had taken from CKINVDCx20 to INVx3. Both modes hold
``scan_en`` and ``test_mode`` constant, so the layout's timer gives those
nets no slew, and the recovery sized their cells down with nothing to
stop it. Attempt 5 keeps every cell of the buffer trees behind those two
ports at its master through the recovery (128 cells). Its electrical and
slack checks pass, setup +38.5 ps and hold +6.1 ps::

    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        42 of 42 items passed, 140 s

The drop rows came out of ``signoff/pending`` with attempt 5. Release_6
built it again from a clean checkout, and its whole sign-off run of the
tile gave SIGNOFF PASS with every check passed: the drop 0.315% on VDD
and 0.316% on VSS, setup +38.5 ps and hold +6.1 ps (``runs/release_6.rst``).
The own check of the crosstalk bound passes at the tile by +1.1 ps of
setup, against +5.2 ps in release_5.
