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
     - -19.0 ps, -4,343 ps
   * - Hold func FF and SS, worst
     - +3.4 ps, +20.6 ps
     - +4.9 ps, +19.2 ps
     - -3.4 ps, +16.4 ps
     - -16.4 ps, -20.1 ps
   * - Hold shift FF and SS, worst
     - -77.6 ps, -61.7 ps
     - -45.8 ps, -46.4 ps
     - -53.1 ps, -45.5 ps
     - -72.5 ps, -34.8 ps
   * - Setup shift SS
     - +1,639 ps
     - +1,557 ps
     - +1,561 ps
     - +1,596 ps
   * - Latest core register at SS, tiles included
     - 635 ps
     - 645 ps
     - 618 ps
     - 679 ps
   * - Skew at SS, without the shift divider
     - 22 ps
     - 
     - 
     - 20 ps (tree stage)
   * - Global route overflow, over the adjusted capacity
     - 
     - 714 tracks
     - 714 tracks
     - 443 tracks
   * - Detailed route violations, antennas
     - 
     - 
     - 0, 0
     - 0, 0
   * - Cells, area, SLVT share
     - 30,074, 4,240 um2, 30.5%
     - 38,318, 4,984 um2, 38.2%
     - 38,318, 4,984 um2, 38.2%
     - 37,658, 5,047 um2, 38.5%
   * - Hold buffers
     - 1,394, 116 um2
     - 1,765, 153 um2
     - 1,765, 153 um2
     - 1,601, 136 um2 (2.7%)

The first three columns are the first pass. The last is the run after
the top's own scan inputs got back their functional budget and the
placement and global-route repairs read the constraints themselves. No
global-route edge lacked tracks in either pass; the overflow is over the
25% that the router holds back, at the spine's west end and at stop B.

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

The second pass put the latest register 679 ps after ``clk``, over the
650 ps budget, where the first had 618 ps. Column 3's leg sets it: the
trunk takes 216 ps to the group muxes, the RVT AND-OR mux 82 ps, and the
leg's three buffers and the tile's 151 ps the rest. Every other leg is
padded to it. A faster mux cell and a leg stage fewer on the far columns
are the next steps; the tile's own share is within its 170 ps.

The global route's repair buffers 10,000 nets by their routed length and
swaps about 5,000 cells to faster thresholds, and the SLVT share rises
from 20% after placement to 38.5%, over the plan's 32%.

The worst functional setup paths run from ``result_ready``, with half the
period outside, to the enables of the 576 output register bits. Functional
hold misses at ``u_ring.u_request_sync.stage[1]/SI`` (-20 ps), the one scan
step from the core tree to the ring tree, which the functional constraints
time although scan_en is low, and by 4 ps at a few output word bits at FF.
