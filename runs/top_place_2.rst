top_place_2: placement of the top on the gated scan ports
========================================================

The top was synthesized, floorplanned and placed again from the RTL with
gated scan ports, stop B's own reset copy and the match-count popcount
split over two registered stages. It was timed against the models of the
routed tile and the abstract of the tile's latest layout. Slack is at SS
with ideal clocks, after the placement's setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1
     - top_place_2
   * - WNS, TNS func
     - -1,224 ps, -124 ns
     - +11.1 ps, 0
   * - Worst shift setup
     - +1,667 ps
     - +1,821 ps
   * - Cells
     - 29,830
     - 28,554 (4,113 um2)
   * - SLVT share of cells
     - not counted
     - 20.4%
   * - Scan flops, top against tile
     - 5,089 against 4,524
     - 5,251 against 5,085, chains 1,271 to 1,313 (3.3% apart)

Every path meets. The worst functional path runs from ``ingress_valid``
to ``u_distributor.credits``.

Four faults were found and mended on the way. The scan swap and the
stitch drove ``scan_out[k]`` directly, which cut the top's new scan_out
gates out of their ports. Both now end the top's chains on pin A1 of
``gen_top_chain[k].u_scan_out_gate``. The stitch also never kept a
synchronizer's first stage off a chain's end, because the database keeps
the netlist's escapes in names (``stage\[0\]``). Top chain 1 ended on
``u_desc_fifo.u_read_pointer_sync.stage[0][0]`` and tile chain 1 on
``u_peer_sync.stage[0]``; the names are now matched without escapes.

The first repaired placement missed by 610 ps from ``u_stop_b.load_data``
to tiles 3 and 4. The repair's buffers joined stop B's region and were
legalized up to 281 um back into it, away from the wires that they split.
Tool-made cells now leave the region after the repair, and the largest
legalization move fell to 45 um.

The flow's constraints timed the scan ports against the core clock, so the
repair chased the far tiles' chain ends to ``scan_out`` (-1,091 ps) and
gave up on the rest. The tiles' scan inputs and every scan output carry
data in shift alone, and now get the 15 core periods of a shift phase.

With the popcount as it stood before it was split, the landing FIFO's
read pointer fed a 2:1 read mux and a 64-bit popcount of seven full-adder
levels into the skid buffer in one cycle, and missed by 265 ps within stop
A. The split removed that path.

The placement repair read the flow's own copy of the constraints, written
after the floorplan, which lacks some of the crossings' bounds. It chased a
false 374 ps miss from the descriptor FIFO's ring-clock entries into the
core clock and swapped cells to SLVT, 31.9% of them against the plan's
32%. It now reads the constraints themselves, and the share is 20.4%.
