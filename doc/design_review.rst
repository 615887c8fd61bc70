Design review
=============

The plan was reviewed against the requirements before design work began,
and a second review of the plan followed. The plan for the 1.6 GHz grade
was reviewed in the same way before work on the grade began. Each fault
below was shown with a concrete failing case. The tables give the case, its
severity, the fix in the design and the test or run that covers it. Bench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile that skips every block after column 0 finishes blocks far
       faster than a tile in the same mask that never skips. With the rule
       "start block b + 8 once b has ended", block b + 8 overwrote b's
       unsent bitmap once the landing FIFO stopped taking bitmaps. Holding
       ``result_ready`` low did the same in every tile.
     - High
     - A context starts block b + 8 only after block b's bitmap has left
       the reorder buffer, so bitmap credits throttle the scan.
     - ``hold``, ``skew``
   * - R2
     - Returning a buffer credit after the page's last read added the
       credit round trip to every page, about 261 cycles a page or 15.7
       codes per cycle.
     - High
     - The credit returns once every block of the page has started (with
       the delay of R10).
     - ``workload`` (codes_per_cycle), RTL assertion that no write reaches
       a buffer with a read still to issue
   * - R3
     - A descriptor needs two writes. A fifth push into a full FIFO was
       dropped with a normal-looking response, and later pages paired with
       the wrong descriptors. A push in the first ring cycle after a core
       reset was lost the same way.
     - High
     - Tag and mask go to a staging register, the count write pushes the
       whole descriptor, the response says accepted or refused, and
       ``DESC_FREE`` gives the free entries.
     - ``desc_fifo``, ``core_reset``
   * - R4
     - ``rst_n`` fell just after an edge while ``ingress_ready`` was high.
       The synchronous reset acted two edges later, and the memory
       controller completed two transfers that were thrown away.
     - Medium
     - Each port's handshake outputs are gated by the reset synchronizer's
       asynchronously asserted output.
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R5
     - The low half of a match count read 0xFFFF_FFC0, and 64 matches came
       before the high read, so the host built a value 2^32 too high. A
       clear written over the ring lost thousands of matches.
     - Medium
     - Counts are free running and cleared only by ``rst_n``. All 48 bits
       are copied at once, and a low-half read latches the high half.
     - ``counts``
   * - R6
     - BIST started in an idle tile while a descriptor that named it was
       queued. The distributor sent the page into buffers under test.
     - Medium
     - ``load_hold`` counts as zero credits at the distributor. The tile
       waits for the hold to arrive, loads and scans what it holds, runs
       the march and drops the hold.
     - ``bist``
   * - R7
     - The clock trunk was planned east along the spine on M7, which is
       vertical in this kit.
     - High
     - The trunk runs north on M7 in the west strip and east on M6 with a
       non-default rule, then as balanced legs to the stops and column
       taps.
     - ``make flat-timing`` over every register of the flat design
       (flat_1: at most 598.7 ps and 63.8 ps of skew at SS)
   * - R8
     - The top's flop count moves by about 800 for each spine stage, so
       scan balance reached by adding stages is logic added to reach a
       size.
     - Medium
     - Spine stages are set by timing alone. Balance comes from the
       landing, skid and reorder depths within their useful ranges.
     - ``make check-chains`` on the stitched placements (1,271 to 1,313
       flops, 3.3% apart)
   * - R9
     - One strap under a whole bump row reached both rails, and with one
       feed point per bump the top's drop was estimated at 2.4 to 3.4%.
     - High
     - M8 and M9 straps run in VDD and VSS pairs, several feed points sit
       under each bump, and the split is 2.0% for the top and 0.4% for a
       tile.
     - IR estimate on the first floorplan (top_place_1); sign-off's drop
       check on the tile (0.35% VDD, 0.31% VSS) and on the top (1.22% VDD,
       1.24% VSS) in release_2, after three straps per bump and denser M5
       under stop A (top_drop_1)
   * - R10
     - With both buffers full, scanning resumed and the last block's
       column 0 read released the credit. The next page's writes reached
       the buffer while that block's columns 1 to 3 were still to be read
       from the same single-port macros.
     - High
     - The credit leaves 10 cycles after the last block's first read, and
       the top takes at least 3 cycles to the next write, so the last read
       comes first.
     - ``hold``, RTL assertion that no macro is read and written
       in one cycle
   * - R11
     - A commit switched the query while the last blocks of one page and
       the first of the next were both in scan, so both pages mixed two
       queries.
     - Medium
     - A pending commit is taken only at a page boundary, after the last
       block of the page in scan is evaluated. The next page to start uses
       it, and ``STATUS`` reports that page's tag.
     - ``commit``
   * - R12
     - A page of 64 codes released its buffer after block 0 started,
       while 63 no-read blocks were still waiting for reorder entries. The
       next load into that buffer replaced the count that those blocks
       used.
     - High
     - A no-read block counts as started only when it takes its reorder
       entry, and every started block keeps its own count.
     - ``desc_fifo`` (short pages under held results)
   * - R13
     - The shift clock divider could power up in any of four states, and
       no port showed its phase, so the tester could not know when a chain
       shifts.
     - Medium
     - The divider is cleared by ``rst_n`` through a synchronizer on the
       undivided clock, and phase 0 leaves on ``scan_clk_out``.
     - ``both_resets`` (phase of ``scan_clk_out`` after reset); ``make
       shift-sim`` through all 36 chains of the final netlists, each
       checked on its group's phase
   * - R14
     - A ring reset alone asserted asynchronously into the descriptor
       FIFO's core side. Some pointer bits were cleared and others not, so
       the FIFO looked non-empty and a stale descriptor was popped.
     - High
     - Each crossing side brings the other reset in through a synchronizer
       on assertion too, stops at once, and clears its half only after the
       other side has stopped.
     - ``ring_reset``, ``core_reset``
   * - R15
     - The distributor committed to a page for a tile before BIST raised
       ``load_hold``, and the first word came 1,000 cycles later, while the
       march was using the buffers.
     - Medium
     - ``load_start`` is sent when the distributor commits, before
       ``ingress_ready`` rises. The tile waits 16 cycles after raising the
       hold, and loads and scans a committed page before the march.
     - ``bist``

Review of the result output stage
---------------------------------

After RTL freeze, the routed top missed setup on ``result_ready``, which
loaded the whole 542-bit output register. The output stage was changed to
two word slots that take turns at the port, with a registered read select
for each 32 bits, so that ``result_ready`` reaches only the selects, the
full flags and the valid flag. The change was reviewed against this
specification and the interface page before the RTL was written, with a
model of it run beside the old stage for one million cycles of random
stalls, toggling ``result_ready`` and resets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With the stage empty, the old output register loaded the unfinished
       word on every cycle, so ``result_data`` showed it while
       ``result_valid`` was low. Slots that load only on ``assemble`` kept
       showing the last word taken, and every port no longer matched the
       old stage cycle for cycle.
     - Low
     - The empty slot under the write pointer loads the assembly on every
       cycle, and the pointer moves only on ``assemble``. Its load enable
       then comes from registers alone.
     - ``ready``, ``random``; the review's model matched the old stage on
       every port for one million cycles
   * - R17
     - A placement region for the output stage against the result pins
       keeps out the port and repair buffers that the flow adds later, so
       each path would leave the region to its buffer and come back.
     - Medium
     - No region is used for the output stage.
     - Top placement and sign-off setup on the result outputs
   * - R18
     - With the wide enable gone, the path from ``result_ready`` to the
       select and flag registers is about 38 ps at FF, against a shift-mode
       hold requirement of about 84 ps at registers late in the tree.
     - Medium
     - Hold repair pads these few endpoints in both modes. The functional
       setup budget of about 216 ps at SS leaves room for the padding.
     - Sign-off hold in func and shift at FF; ``make flat-timing``
   * - R19
     - The specification still described a skid buffer behind a registered
       ``result_ready``, the top still set the skid depth, and its flop
       count was stale.
     - Low
     - The specification, the top and the counts are updated.
     - ``make check-chains``

Review of the 1.6 GHz grade
---------------------------

The 1.6 GHz grade runs the same RTL in the same outline with ``clk`` at
625 ps. The review of its plan found the faults below, and the plan was
fixed before work on the grade began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The routed tile fills 63.97% of its fixed core of 24,042 um2, 0.03
       points under the top of its 62 +/- 2% band. Three more copies of the
       128-bit query (384 flops of 0.3645 um2) take it to about 64.55%, and
       even 96 flops to about 64.12%. Both grades share one RTL, so the
       released tile would leave the band as well when it is rebuilt.
     - High
     - Every cell that the grade adds to the tile is paid for in the tile's
       own area, by SLVT twins of the same size first, then fewer hold
       buffers or area recovered in synthesis. Utilization is checked at
       the first placement of each change.
     - ``make check-cells`` (utilization within 62 +/- 2%) on the routed
       tile of both grades, in CI and in the release run
   * - R21
     - A spine stop added on the run from stop A into tiles 1 and 6 moves
       them one register further from the ingress port. The interface
       gives that extra edge to tiles 2 to 5 only, and the testbench times
       the scan start from it, so ``crossings`` fails at both grades. A
       stop of about 514 flops also puts the top's chains about 14% above
       the tile's, and the credit loop is already exposed (the next page
       starts at cycle 257 or 259 against 256), so every added cycle costs
       scan rate.
     - High
     - No stage is added on the ingress or spine paths. The paths from
       stop A are closed by placement, and the ingress decisions are
       decoded a cycle ahead from registered state instead of behind an
       added register.
     - ``crossings`` and ``workload`` on both grades, ``make
       check-chains``
   * - R22
     - ``ingress_ready`` is ``loading_q & rst_n``, where ``rst_n`` is the
       core reset synchronizer's output that also drives the synchronous
       reset of every register of the top. The flat design's worst miss
       under the crosstalk bound (-11.5 ps at 1.5 GHz) runs through it. At
       625 ps the top keeps 375 ps instead of 400 ps behind the output, so
       the miss grows to about -36.5 ps. ``result_valid`` is gated in the
       same way.
     - Medium
     - Each handshake output gets a gate flop of its own beside the west
       pins, of the synchronizer's kind and outside the chains. It is
       cleared at once by the port ``rst_n``, set from the synchronizer's
       output on the next edge, and passes the reset through in shift
       mode. A port then opens one cycle later after a reset, which cannot
       be seen at the ports, because neither output can rise that soon
       after a release.
     - ``core_reset``, ``ring_reset``, ``both_resets`` and
       ``reset_ports``, and ``make xtalk-timing`` on the flat design
   * - R23
     - The plan copied the query, loaded by a commit, for each lane group.
       ``bound_byte`` (4 x 8 flops) is loaded on every cycle from the
       query for the column being read and never by a commit, so cycle 3
       would still start from the single ``bound_byte`` and its four-stage
       tree, and the tile would stay about 35 ps short under the crosstalk
       bound.
     - Medium
     - ``bound_byte`` itself is copied for each 16-lane group and loaded on
       every cycle as before (96 flops). The copies are judged at
       placement under the bound.
     - The tile's setup under the crosstalk bound at placement, and after
       routing with ``make xtalk-timing``, and the testbench on the tile's
       netlist
   * - R24
     - The minimum reset is given as 64 ns, 8 ring cycles or 96 core
       cycles. At 625 ps, 96 core cycles last only 60 ns, and the core
       side's 48-cycle clear takes 30 ns instead of 32 ns, against the
       ring side's 24 ns to see the reset.
     - Low
     - The grade's documents give the minimum as 64 ns (103 core cycles at
       625 ps) and the clear as 30 ns. The testbench already holds each
       reset for 64 ns.
     - ``core_reset``, ``ring_reset``, ``both_resets`` and
       ``reset_ports`` at 625 ps (``+period_ns=0.625``)

Release 2.0 leaves the RTL as it was, so none of the planned RTL changes
was built. Each finding stands as follows.

- R20: the grade adds no cell to the tile. Its routed tile came out at
  64.09% all the same, through 353 more hold buffers on scan steps, and
  the crosstalk ECO now recovers area whenever the routed tile is over
  its band. The tile ends at 63.66% (``runs/grade_2.rst``). The grade's
  tile also spreads its clock tree's large buffers off the rows' ends,
  which moves cells but adds none, and the recovery keeps the cells of
  the scan enable and test mode trees (``runs/grade_3.rst``).
- R21: no stage was added. The spine's copies from stop A meet normal
  timing after the top's ECO and miss only under the crosstalk bound.
- R22: the gate flops were not built. ``ingress_ready`` meets its budget
  in sign-off and in flat timing. Under the bound it was the flat design's
  worst path in release_5; in release_6 it keeps +64.7 ps there, and the
  flat worst is ``result_data`` from the merge's head select
  (``runs/release_6.rst``).
- R23: the copies of ``bound_byte`` were not built. The ECO's area
  recovery gave the query bounds' fan-out smaller loads, and the tile
  meets the bound without them.
- R24: the specification gives the grade's reset figures, and the
  testbench's reset runs pass at 625 ps.
