tile_place_1: first placement of the tile
=========================================

The tile was synthesized, floorplanned and placed at full size (64 lanes,
eight macros) from the RTL of the tile's first complete version, before the
reorder buffer was deepened.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 18,653 (8 macros)
   * - Registers
     - 4,528 (4,524 scan, 4 in reset synchronizers)
   * - Area after synthesis
     - 13,900 um2, of which 11,236 um2 macros
   * - Die
     - 181.44 x 130.14 um
   * - Utilization
     - 62.0% after the floorplan, 62.9% after placement
   * - SLVT share
     - 3.9% after synthesis, 7.4% after placement
   * - WNS, TNS func at SS
     - -23.4 ps, -23.4 ps (one endpoint)
   * - Worst shift setup
     - +5.5 ns

The cell count is 55% of the plan's estimate of 34,000 for a tile. LANES is
at the top of its range (64), which is the nearest to the estimate, so the
tile is built at 64 lanes.

The one failing path runs from ``u_addr_gen.update_valid`` through a buffer
tree (fanout 6, 16 and 27, about 250 ps) into the mask update and the OR of
a 16-lane group, ending at ``u_lane_array.group_equal[0]``. The cause is in
the RTL: a single register drives the update controls of all 64 lanes. The
fix that followed gives each 16-lane group its own copy of the controls,
registered a cycle earlier.

Two faults of the flow were found on the way. The floorplan stage's own
repair swapped 5,515 cells to a lower threshold voltage while chasing an
impossible path of -1,965 ps: the bound on the test pins ended at an output,
whose output delay was subtracted from it. The bound now ends at register
data pins, and the list of barred cells is set before that repair. The
first scan stitch walked back from ``scan_out`` through a shared repair
buffer and rewired ``load_data[471]`` onto the ring output logic, which a
-100 ps crossing path showed. The stitch now passes only buffers with a
single load.
