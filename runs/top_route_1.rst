top_route_1: clock tree and routing of the top
==============================================

The placed top of top_place_2 was taken through the designed clock trunk,
global and detailed routing, fill and the GDS merge with the routed tile's
layout. The top is timed against the models that the routed tile's own
view step wrote, and the tile's clock latency is taken from their clock
tree paths (151 ps on ``clk`` and 129 ps on ``ring_clk`` at SS). Slack is
from the flow's own timer, by placement estimates after the tree, by the
global routes' estimates and by extraction after routing, each mode and
corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Final, first pass
     - Final
   * - Setup func SS, WNS and TNS
     - -18.3 ps, -2,079 ps
     - -42.7 ps, -523 ps
     - -28.1 ps, -57.3 ps
     - -55.9 ps, -4,223 ps
   * - Hold func FF and SS, worst
     - +3.4 ps, +20.6 ps
     - +4.9 ps, +19.2 ps
     - -3.4 ps, +16.4 ps
     - -23.8 ps, -24.3 ps
   * - Hold shift FF and SS, worst
     - -77.6 ps, -61.7 ps
     - -45.8 ps, -46.4 ps
     - -53.1 ps, -45.5 ps
     - -68.0 ps, -51.0 ps
   * - Setup shift SS
     - +1,639 ps
     - +1,557 ps
     - +1,561 ps
     - +1,471 ps
   * - Latest core register at SS, tiles included
     - 635 ps
     - 645 ps
     - 618 ps
     - 647 ps
   * - Skew at SS, without the shift divider
     - 22 ps
     - 
     - 
     - 31 ps
   * - Global route overflow, over the adjusted capacity
     - 
     - 714 tracks
     - 714 tracks
     - 652 tracks
   * - Detailed route violations, antennas
     - 
     - 
     - 0, 0
     - 0, 0
   * - Cells, area, SLVT share
     - 30,074, 4,240 um2, 30.5%
     - 38,318, 4,984 um2, 38.2%
     - 38,318, 4,984 um2, 38.2%
     - 40,755, 5,140 um2, 40.2%
   * - Hold buffers
     - 1,394, 116 um2
     - 1,765, 153 um2
     - 1,765, 153 um2
     - 1,478, 125 um2 (2.4%)

The first three columns are the first pass. The last is the final run:
the top's own scan inputs have their functional budget back, the placement
and global-route repairs read the constraints themselves, and the group
muxes are SLVT cells. No global-route edge lacked tracks in any run; the
overflow is over the 25% that the router holds back, at the spine's west
end and at stop B.

The final run was taken from placement to GDS in one go, and its stages
read as follows. Its global-route slack would not have passed the bar for
detailed routing; the extracted slack is better by 32 ps.

.. list-table::
   :header-rows: 1

   * - Final run
     - Clock tree
     - Global route
     - Final
   * - Setup func SS, WNS and TNS
     - -31.9 ps, -9,900 ps
     - -87.9 ps, -32,293 ps
     - -55.9 ps, -4,223 ps
   * - Hold func FF and SS, worst
     - +3.5 ps, +14.7 ps
     - -22.4 ps, -24.5 ps
     - -23.8 ps, -24.3 ps
   * - Hold shift FF and SS, worst
     - -105.9 ps, -105.6 ps
     - -63.0 ps, -56.2 ps
     - -68.0 ps, -51.0 ps
   * - Latest core register at SS, tiles included
     - 664 ps
     - 672 ps
     - 647 ps
   * - Cells, area, SLVT share
     - 30,041, 4,233 um2, 29.8%
     - 40,755, 5,140 um2, 40.2%
     - 40,755, 5,140 um2, 40.2%
   * - Hold buffers
     - 1,082, 89 um2
     - 1,478, 125 um2
     - 1,478, 125 um2

The tree
--------

Both clocks run north on M7 through the strip and east on M6 to the group
muxes at stop B, on double width and spacing, with a BUFx12f every 100 um.
Three buffers carry each leg from its mux to a tap: one per tile column,
driving the clock pins of the column's two tiles, and for group 0 one at
stop A and one at stop B, under which the tree builder adds the trees of
the top's registers. After the tree, pad buffers at the taps bring each
leg to the latest one, and the ring legs to 15 ps ahead of the core legs.

The first tree was built against a model of the placed tile. That model
has no clock tree inside, so its clock pin carries every register's clock
pin (1,450 fF against 7.8 fF routed), and the legs reached 2.2 ns. The top
now reads the routed tile's models. The group muxes are AND-OR cells whose
edge into a long wire cost 80 ps in the next buffer, so each leg now
starts beside its mux. The shift divider's two flops are clocked at the
trunk's end, ahead of the muxes, about 400 ps before the rest; they have no
functional path.

Open items
----------

Shift hold misses at two kinds of endpoint, neither of which the flow's
repair sees, since its constraints have no shift clocks. The scan inputs
of tiles 1 and 6 miss by up to 78 ps, because the shift constraints count
their input delay from a mean arrival of ``shift_clk1`` of 218 ps while the
tiles' clock pins see the phase at about 400 ps. The tile holds' first
synchronizer stage ``u_ring.u_hold_sync.stage[0]`` misses by up to 38 ps
where the core tree launches after the ring tree captures. A hold repair
under the shift constraints mended both, but also buffered functional port
paths and took functional setup to -107 ps, so it was left out.

A second pass, with RVT group muxes, put the latest register 679 ps after
``clk``, over the 650 ps budget, where the first had 618 ps. Column 3's
leg set it: 216 ps of trunk to the muxes, 82 ps in the mux, then the leg
and the tile's own 151 ps, with every other leg padded to it. The SLVT
flavour of the mux cell brought the latest register to 647 ps. The top's
share to a tile's clock pin is about 495 ps against the plan's 430, and
the tile's within its 170.

The global route's repair buffers 10,000 nets by their routed length and
swaps some 5,000 cells to faster thresholds, and the SLVT share rises
from 20% after placement to 40%, over the plan's 32%.

The worst functional setup paths run from ``u_distributor.data_q`` at stop
A to the load data pins of tiles 6 and 1 (-56 ps), and from
``result_ready``, with half the period outside, to the enables of the 576
output register bits. Functional hold misses at
``u_ring.u_request_sync.stage[1]/SI`` (-24 ps), the one scan step from the
core tree to the ring tree, which the functional constraints time although
scan_en is low, and by 2 ps at one more scan input at FF.
