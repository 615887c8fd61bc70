top_drop_1: the top's static drop and its SLVT share
=====================================================

Release_1 read the top's static drop at 1.84% on VDD and 2.11% on VSS
against the top's share of 2.0%:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.11% (at most 2.0)
    Worstcase IR drop: 1.48e-02 V      (VSS, clkbuf_leaf_43_clk_stop_a_net_12, 96.6 182.5 um)

Cause
-----

Every node above 1.5% lay in the spine's top rows under stop A (x 50 to
125 um). Those rows draw 1.1 to 1.2 mW in each 20 by 6 um square, about five
times the die's mean power density, from stop A's registers, its clock
leaves and the ingress input buffers. The 1.25% of signoff_2 came from a
run of the drop alone that counted 44 mW in all. The whole run after it,
on the same layout at 454 mW, read 1.84% on both rails, with the worst
node at the same place (12.9 mV), so the grid had been near its share
since then.

The project's own analysis (``scripts/static_ir.tcl``, functional
workload at 1.25 times) gives the same place. With the resistance of the
named layers cut to a hundredth, the worst VSS node of the release layout
moved as follows:

.. list-table::
   :header-rows: 1

   * - Layers at 1% of their resistance
     - Worst VSS drop (mV)
   * - none
     - 16.5
   * - M8 and M9
     - 8.5
   * - M7
     - 11.4
   * - M5 and M6
     - 8.3
   * - M1 and M2
     - 11.0

Two parts dominate. Each bump fed one 2 um strap of M9, so the mesh
carried every bump's current through a narrow neck. Under stop A, the rails
reached M5 through via stacks only every 5.4 um.

Fix
---

Grid variants were built on the release layout in scratch sessions (the
power grid removed and built again by the floorplan's commands, the feed
points written again by ``flow/scu_top/bumps.tcl``) and analysed the same
way. These scratch sessions were not kept.

.. list-table::
   :header-rows: 1

   * - Grid (own analysis, 1.25 times the load)
     - VDD
     - VSS
   * - Release grid, built again
     - 2.244%
     - 2.271%
   * - M8 and M9 in 1.5 um straps, a VDD and VSS pair every 5 um
     - 1.643%
     - 1.657%
   * - and M5 at 2.7 um over the whole spine
     - 1.130%
     - 1.319%
   * - and M5 at 2.7 um west of x = 157 um only
     - 1.131%
     - 1.319%

M8 and M9 allow 2 um at most and want 1 um between wide straps, so the
pairs every 5 um use 1.5 um straps, and each bump now lands on three
straps of its own net. Both M5 variants went through the whole top flow.
The whole-spine M5 raised global-route overflow from 50 to 170 tracks at
stop B, since each strap's via stacks take M4 tracks at every rail. The
west-only straps left it at 50, so ``flow/scu_top/floorplan_power.tcl``
keeps those.

SLVT share
----------

The re-routed top came out of global routing with 33.7% SLVT cells, over
the 32% limit, against 27.5% in release_1. The global route's repair had
spent longer on one distributor path. The ECO's power recovery
(``repair_timing -recover_power``) changed no cell, so the ECO now swaps
each SLVT cell outside the clock network to its LVT twin, most slack
first, while every pin of the cell keeps a set margin of setup slack.

With a 15 ps margin, 8,737 cells were swapped (7.5% SLVT left) and the
ECO's timer kept +4.9 ps, but sign-off read one path at -8 ps:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.007958 ns (at least 0), u_distributor.data_q[91]$_SDFF_PP0_/QN
            to u_stop_b.load_data[91]$_SDFF_PP0_/D; 2 of 15340 endpoints miss

The ECO's timer gave that path +20.9 ps. Sign-off's launch clock reached
stop A's register 23 ps later, mostly on the wires of stop A's clock leg,
and its data path was 15 ps slower. The margin is therefore 40 ps.

Results
-------

A whole sign-off run of the top on the layout with the 15 ps margin passed
DRC and LVS with the new M8 and M9 straps. Its drop figures (0.85% VDD,
0.87% VSS) do not count: that run had no sign-off run of the tile beside
it, so it gave each tile no power (``u_tile_0 0.0`` in its drop script)
and read 43 mW in all instead of 454. The figures below come from
release_2, whose clean checkout runs both levels in turn.

::

    PASS  ir           2 of 2 items passed      (release_2: 1.22% VDD, 1.24% VSS at 452.9 mW)
    PASS  slack        42 of 42 items passed
    figures: power_mw=452.88 setup_slack_ns=0.00847 hold_slack_ns=0.007417

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1
     - release_2
   * - Sign-off drop, VDD
     - 1.84%
     - 1.22%
   * - Sign-off drop, VSS
     - 2.11%
     - 1.24%
   * - Worst VSS cell in sign-off's map
     - 14.8 mV, stop A's top rows (96.6, 182.5 um)
     - 8.4 mV, the same place (97.0, 182.0 um)
   * - Own drop at 1.25 times, VDD / VSS
     - 2.121% / 2.357%
     - 1.229% / 1.281%
   * - Own shift drop, VDD / VSS
     - 0.363% / 0.360%
     - 0.221% / 0.216%
   * - Global-route overflow
     - 50
     - 50
   * - SLVT share of the top's cells
     - 28.0%
     - 11.5%
   * - Sign-off setup / hold, func
     - +4.6 / +7.0 ps
     - +8.5 / +7.4 ps
   * - Top power in sign-off
     - 453.7 mW
     - 452.9 mW

Sign-off's worst VSS node is now the node at tile 1's centre (8.66 mV),
where its analysis hangs the tile's current; the worst cell of the top
is 8.4 mV. The own analysis spreads each tile's current over the vias
into its straps, and reads the stop A band at 7.2 mV at the workload's
load (8.97 mV at 1.25 times), 1.2 mV under sign-off's, against 1.6 mV
under it in release_1. The difference is still not traced.
