signoff_1: first sign-off runs on the finished layouts
======================================================

The finished tile of tile_route_1 went through a whole sign-off run, and the
finished top of top_route_1 through the layout and timing checks
(placement, macros, grid, routing, parasitics, slack), each with its own
output folder.

Tile, whole run: 24 checks passed, four failed.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 5271 crossings with no [[crossing]] entry
    FAIL  gatesim      23 of 24 items passed
            fail final/test=both_resets: fails from seed1, seed2, seed3, ones:
            Assertion failed in scu_tb.dut.u_distributor
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.522 % (at most 0.4), 3.65 mV at clkbuf_3_1__f_clk
            fail drop/VSS: 0.47471 % (at most 0.4), 3.32 mV at clkbuf_sram_1_1
    ERROR record       runs/signoff.csv has no row for scu_tile
    figures: synth_cells=20447 cell_area_um2=3974.4 power_mw=50.721
             setup_slack_ns=0.018195 hold_slack_ns=0.006794

The crossings were unlisted. The tile's configuration now names each
scheme: the toggle handshakes and the peer resets as synchronizers, the
shadow query and status words as data qualified by them, and the reset
synchronizers' asynchronous assertion into their own domain as "other"
with its reason. A crossings run then passed, 11 of 11.

The gate-level failure came from the bench's shift-mode step. It released
``rst_n`` in shift mode to watch ``scan_clk_out``, and in a netlist with
stitched chains every tile register then shifts chain data, including the
link outputs that the top's RTL checks. The bench now leaves shift mode
under both resets, and the top's link checks hold in functional mode only.
A rebuild of the failing gate-level run passed after that.

The drop is over the tile's 0.4% share at clock buffers between the M6
straps, and stays open. The tile's strap pitch is the fix to try next.

Top, layout and timing checks: placement, parasitics, grid, macros and
routing passed; slack failed in 7 of 42 items.

::

    fail setup/func/SS: -0.059966 ns, u_distributor.data_q[374] to u_tile_6/load_data[374];
         498 of 15268 endpoints miss
    fail hold/func/FF: -0.026389 ns, u_merge.output_word[374] to u_ring.u_request_sync.stage[1]/SI
    fail hold/shift/FF: -0.071894 ns, scan_in[8] to u_tile_1/scan_in[0]; 38 of 15278 endpoints miss

These agree with the flow's own figures in top_route_1 and are listed in
``signoff/pending``.
