grade_2: closing the 1.6 GHz grade in the layout
================================================

``runs/grade_1.rst`` timed release 1.3's layouts at 625 ps. This record
follows the grade's own layouts, built with ``GRADE=1g6`` from synthesis
at the thread counts of ``make signoff-layouts``, through the attempts
that its misses led to. No RTL was changed: every class that
``runs/grade_1.rst`` found was first taken on in the layout, and the
ingress decisions, which the layout could not close, are left to a
change of the RTL. Figures marked "ECO" are the ECO session's own timer
at the end of its rounds, "sign-off" are ``signoff run ... --only`` on the
result, and "flat" and "bound" are ``make flat-timing`` and ``make
xtalk-timing``. The last attempt of each level is the layout of commit
46c2b75, which release_5 builds again from a clean checkout.

The released grade was built again in the same build folder after every
change to a shared script. Its synthesized and final netlists and its
final DEF stayed byte-identical to release_4's at both levels.

Tile
----

===================================  ==========  ==========  ==========
Figure                               attempt 1   attempt 2   attempt 3
===================================  ==========  ==========  ==========
outline (um)                         183.168 x   183.6 x     183.6 x
                                     131.76      131.76      131.76
routed                               no          yes         yes
setup, ECO, func SS (ps)             n/a         +40.2       +32.2
hold, ECO, func FF (ps)              n/a         +6.7        +6.4
bound setup, ECO (ps)                n/a         -0.5        +6.2
utilization after the ECO            n/a         64.10%      63.66%
hold buffers (um2)                   n/a         214.9       202.5
sign-off setup, func SS (ps)         not run     not run     +43.2
sign-off hold, func FF (ps)          not run     not run     +5.6
===================================  ==========  ==========  ==========

Attempt 1 ran the released flow at 625 ps. The tile's outline was sized
from the synthesized area at 62%, and the grade's synthesis came out
8 um2 smaller (20,145 cells against 20,455), which took one M5 pitch off
the width. Global routing then stopped on three ``ring_out_flit`` pins at
the southeast corner with no access point (DRT-0073). Both grades now
keep the fixed outline of 183.6 x 131.22 um of core (commit d2fb741),
which is exactly what the released synthesis gave.

Attempt 2 routed cleanly, with setup at +40.2 ps, but the tile came out
at 64.09% of its core, over the 62 +/- 2% band, and 31.8 ps short of the
crosstalk bound. The excess is hold buffers: 2,631 of them (214.9 um2,
5.28% of cell area) against the released tile's 2,278 (185.4 um2), most
of the 353 extra on scan steps inside the core tree, 708 chain heads
against 484. The ECO's sizing could not even take same-size SLVT twins,
since it refused any change once the tile was over the band. Spacing
three long nets in the first round took the bound to -0.5 ps.

Attempt 3 recovers area in the first ECO round whenever the routed tile
is over its band (commits 74e7b6c and ec538bf): cells with more than
30 ps of setup slack in every scene take smaller sizes of the same
threshold voltage. 3,421 cells were made smaller and their nets routed
again, which took the tile to 63.64% and the bound from -31.8 to +8.3 ps,
since the query bounds' fan-out now drives smaller loads. The released
tile is under its band and never enters that step. With this tile the
bound's copies of ``bound_byte`` (R23) were not needed: every tile session
of the crosstalk check passes, setup by +5.2 ps and hold by +5.9 ps.
Sign-off's slack, electrical, clocks, sdc, constrained and exceptions
checks pass::

    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        42 of 42 items passed, 425 s

Sign-off's drop check then failed on the tile::

    FAIL  ir           0 of 2 items passed, 1361 s
          fail drop/VDD: 0.59343 % (at most 0.4), 4.15 mV at clkbuf_3_2__f_clk (64.368, 92.61)
          fail drop/VSS: 0.43457 % (at most 0.4), 3.04 mV at clkbuf_3_2__f_clk (64.368, 92.88)

The released tile reads 0.347%. The power is about the same (53.8 mW
in sign-off), but the worst point is a cluster of the tree's large
buffers at the end of a channel beside a macro: the level-3 driver
``clkbuf_3_2__f_clk`` (BUFx12f), its leaf buffer ``clkbuf_leaf_23_clk``
(BUFx24) and the first buffers of two SRAM pairs' clock branches
(BUFx12f), which the tree's step places beside that driver, in four
adjacent rows. The released tile has a cluster of three. The tile's own
drop analysis of the hand-off reads the same place at 0.566%.

===========================================  =========  =========
Attempt on the drop                          VDD (own)  VSS (own)
===========================================  =========  =========
as routed                                    0.566%     0.394%
SRAM pairs' first buffers stepped 12 and     0.565%     0.331%
24 um up their channel (built)
leaf buffer or driver moved 6 um along its   0.433%     0.392%
row (drop analysis alone)
both clusters' buffers moved 3 to 6 um       0.403%     0.392%
(drop analysis alone)
===========================================  =========  =========

The stepped SRAM buffers left the driver's own drop as it was and made
the macros' clock later, which cost the tile 26 ps of setup as routed and
its margin under the bound, so that change was taken back. Moving buffers
in the drop analysis alone, without routing them again, shows that every
cluster of large tree buffers at a channel's end must be spread, which
touches the tree of both grades. The miss stands in ``signoff/pending``.

Top
---

===================================  ==========  ==========  ==========  ==========  ==========
Figure                               attempt 1   attempt 2   attempt 3   attempt 4   attempt 5
===================================  ==========  ==========  ==========  ==========  ==========
setup as routed, ECO timer (ps)      -158.4      -84.5       -55.7       not routed  -55.7
setup after the ECO, func SS (ps)    not run     not run     -39.7       not routed  -36.9
failing endpoints after the ECO      not run     not run     134         not routed  121
bound setup after the ECO (ps)       not run     not run     -51.0       not routed  -49.8
hold after the ECO, FF (ps)          not run     not run     +6.1        not routed  +2.1
SLVT share                           38.0%       34.3%       30.7%       not routed  30.7%
===================================  ==========  ==========  ==========  ==========  ==========

Attempt 1 read the scan chains' step from stop B's load register into the
ring's flit register 158.4 ps late. At 1.5 GHz the ring period is twelve
core periods and the step is timed over a whole core period; at 1.6 GHz
the ratio is 12.8 and the nearest edges stand 125 ps apart. Functional
mode holds ``scan_en`` low, so the step carries no data, and the grade's
functional constraints now bound it like the crossings (commit 8480651).

Attempt 2 met a second kind of step. A chain whose ring registers are all
synchronizer first stages ends on one core register, so it steps back
from ``u_ring.u_hold_sync.stage[0][7]`` into ``u_merge.landing[2][41]``,
60 ps late and 36 ps short of hold. That step is bounded too, and the
constraints find such steps in the netlist, so that a layout without one
gets no exception that matches nothing (commit acc9534).

Attempt 3 is the grade's layout. The ECO's sizing, spacing and hold
give-back met every path between registers, the merge's match counters
(-54.2 ps as routed) and the spine's copies into tiles 1 and 6 among
them. What stays is behind the input ports alone::

    ingress_valid -> u_distributor.credits[*][1]   -39.7 ps    8 endpoints
    ingress_valid -> u_merge.page_used[*]           -32.5 ps    2
    ingress_valid -> u_distributor.count_q[*]       -22.3 ps   13
    ingress_valid -> u_merge.page_info[*]           -16.5 ps   63
    ingress_valid -> u_desc_fifo.read_gray/binary    -9.6 ps    6
    result_ready  -> u_merge.head_select[*]          -9.0 ps    5
    ingress_valid -> u_distributor.tag_q[*]          -7.1 ps   16

``ingress_valid`` reaches these registers through up to 14 levels of logic,
two full adders among them, every cell at its fastest size. The input
delay counts from the mean clock arrival, about 560 ps at SS, while the
5% derate reads the capturing register's clock some 55 ps earlier, and
no common path is credited between a port's reference and a register.
The registers' own paths out keep 50 to 400 ps.

Attempt 4 delayed the clock of the 161 registers that ``ingress_valid``
reaches, with a buffer ahead of their clock pins on each of their five
leaf nets (one BUFx4 stage, 40.4 ps at SS). It was taken back before
routing: sign-off's clock check holds every register on a port path
within 5% of the period of the port registers' mean arrival, 31.25 ps,
and release 1.3's spread at 625 ps already took 11.9 ps of it. One stage
of the largest buffer still adds 24 ps with these loads, so no delay that
helps the path keeps that check.

Attempt 5 is attempt 3's layout with the constraints of commit acc9534,
and its final netlist is byte-identical to attempt 3's. Sign-off::

    FAIL  slack        41 of 42 items passed, 376 s
          fail setup/func/SS: -0.036937 ns (at least 0), ingress_valid to
               u_distributor.credits[2][1]$_SDFF_PP1_/D; 121 of 15341 endpoints miss, by 1.109 ns in all
    PASS  clocks       13 of 13 items passed, 1106 s
    PASS  constrained  19 of 19 items passed, 1107 s
    PASS  exceptions   3 of 3 items passed, 1107 s
    PASS  sdc          21 of 21 items passed, 1109 s
    PASS  electrical   13 of 13 items passed, 375 s

Flat and bound
--------------

=====================  ==========  ==========  =============================================
Session                Setup (ps)  Hold (ps)   Worst path
=====================  ==========  ==========  =============================================
flat func SS           -22.4       +18.1       ingress_valid into the distributor's credits
flat func FF           +85.9       -0.5        scan_in[0] into ``u_merge.landing[7][18]``
flat shift FF          +2,048.5    -4.1        the same
flat func TT           +51.8       +7.2        met
bound tile, func       +5.2        +5.9        met
bound top, func        -49.8       +2.7        ingress_valid into the distributor's credits
bound flat, func       -39.3       +2.7        core reset synchronizer into ingress_ready
bound flat, shift      +1,715.9    -3.5        ingress_data into the distributor's data
=====================  ==========  ==========  =============================================

Flat timing reads ``scan_in[0]``'s hold 4 to 6 ps worse than the top
alone, since its capturing register's clock arrives 70 ps after the flat
mean that the port's input delay counts from; the top alone keeps the
ECO's 2 ps. Each miss stands in ``signoff/pending`` under its key.

Left open
---------

- The ingress decisions and ``result_ready`` into the merge's head
  select. Decoding the count, credit and ready decisions a cycle ahead
  from registered state, as the 1.6 GHz grade plan proposes, is the fix,
  and it changes both grades' netlists.
- The handshake outputs' gate flops (R22) were not built. At this
  layout ``ingress_ready`` and ``result_valid`` meet their budget in
  sign-off and in flat timing (+114.6 and +96.2 ps), but under the bound
  flat timing reads ``ingress_ready`` behind the core reset synchronizer
  39.3 ps late, its worst path.
- The tile's static drop, 0.593% on VDD against its 0.4% share, at the
  clusters of large tree buffers at the channels' ends.
- The rest of the bound: the top's 105 failing endpoints are the ingress
  decisions, and flat timing adds ``result_data`` (-33.9 ps), the spine's
  copies into tiles 6 and 1 (-33.7 ps) and stop B's bitmap registers
  (-32.7 ps).
