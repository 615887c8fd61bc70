Specification
=============

Namchilo-SCU is the predicate scan cluster of a columnar-database offload
chip. Pages of a 32-bit dictionary-coded column arrive byte-sliced on a
512-bit ingress bus, are copied into eight identical tiles, and each tile
evaluates its own two-range query over the page. The top merges the tiles'
64-bit match bitmaps onto a 512-bit result bus and counts matches for each
tile. The cluster is built in the ASAP7 kit and runs at 1.5 GHz
(666.67 ps) at the SS corner (0.63 V, 100 C). A second grade runs the same
design at 1.6 GHz (see `1.6 GHz grade`_).

What the ports and registers do is given in the interface page. This page
gives the structure, the clocking and floorplan, and the main sizes and
margins with their derivations.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``scu_top``
   * - Hardened tile
     - ``scu_tile``, instances ``u_tile_0`` to ``u_tile_7``
   * - Sizing parameter
     - ``LANES`` on ``scu_tile`` (accepted range 32 to 64; 64 is built)
   * - Reorder depth parameter
     - ``ROB_DEPTH`` on ``scu_tile`` (default 16, never overridden)
   * - Modes
     - ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both 1)
   * - Functional clocks
     - ``clk`` (666.67 ps) and ``ring_clk`` (8 ns, asynchronous)
   * - Shift clocks, top
     - ``test_clk`` on port ``clk`` (2.5 ns), generated ``shift_clk0`` to ``shift_clk3`` (10 ns)
   * - Shift clock, tile
     - ``shift_clk`` on ports ``clk`` and ``ring_clk`` (10 ns)

Tiles are numbered in ring order. Tiles 0 to 3 form the north row from west
to east, and tiles 4 to 7 the south row from east to west, so column ``g``
holds tiles ``g`` and ``7 - g``.

Data flow
---------

A page descriptor is pushed over the ring into a four-entry asynchronous
FIFO in the top. The distributor pops it, waits until every tile in its
mask holds a buffer credit and has ``load_hold`` low, takes one credit from
each, sends ``load_start`` with the tag and count, and only then raises
``ingress_ready`` for the page's 256 words. Every masked tile writes each
word at row ``w`` of its idle page buffer, where the row address is
``{column[1:0], block[5:0]}``.

A tile scans a loaded buffer block by block. Four block contexts are served
round robin. Each read returns one 64-byte row, which is one byte column of
one block, and each of the 64 lanes compares its byte with the matching
byte of the four bounds. For each code and bound the lane keeps an equal
bit and a less-than bit. When no code of the block is still equal to a bound
of an enabled predicate, the block's remaining columns are skipped. A block
ends after column 3 or after a skip, and its match bitmap is evaluated from
the final masks. Blocks end out of order, so a 16-entry reorder buffer
restores block order before the bitmap link to the top.

A tile built with fewer than 64 lanes scans each block in two parts: codes
0 to ``LANES`` - 1, and the rest. Each part is a scan unit of its own in the
round robin, with its own four column reads and its own skip decision. It
reads the block's rows, and its lanes take the part's bytes of each row.
The lanes of the second part that hold no code are left out of its skip
test. The first part takes the block's reorder entry, each part writes its
own bits of the 64-bit bitmap, and the entry is sent once both parts are
in. The skip loop keeps its four cycles. The part's byte select lies in
cycle 3, and timing of the unplaced 32-lane netlist at SS gives it about
30 ps of that cycle's slack. Only the 64-lane tile is laid out.

The merge lands each tile's bitmaps in a two-entry FIFO, returns a bitmap
credit for each one it consumes, and assembles one result word per block
from every masked tile. Result words wait in two word slots that take turns
at the port. ``result_ready`` moves only the read select, which is kept in
one register pair for each 32 bits of the word, and the slots' full flags,
so the port drives no wide enable. An empty slot under the write pointer
loads the word being assembled on every cycle, and a new word is assembled
only while a slot is free.

The skip loop
-------------

A context issues a read every four cycles, and its next address must be
ready four cycles after its previous one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Budget at SS
   * - 1
     - Address register to the four macros of the active buffer, address setup
     - 45 ps clock-to-output, 150 ps of wire and buffers over 100 um, 50 ps setup
   * - 2
     - Macro clock-to-output, buffer select in the macro channel, read data register
     - 240 ps (218 ps typical view with 10% derate), 150 ps of select and wire
   * - 3
     - Byte compares against four bound bytes, mask update, OR of the new equal bits in each 16-lane group
     - About 12 gate levels, 450 ps
   * - 4
     - OR of the four group flags, skip or next column, next block, next row address
     - About 8 gate levels, 300 ps

After the 20 ps setup uncertainty, 646.67 ps of the period remain, and
under the 5% late derate a stage's delays at SS may add up to 616 ps
(646.67 / 1.05). Each stage leaves at least 150 ps of that, and cycle 3
leaves the least (166 ps). The skip decision of a block is therefore ready
exactly when its context's next slot comes round, and a block never waits
for its own decision.

Cycle 3 starts from registers that every lane reads: the select of the
context being updated, the column-0 flag and the four bound bytes. The
evaluation of a finished block, two cycles later, selects that block's
context from the mask banks of all 64 lanes before the reorder write. The
update and evaluation selects are kept in one copy for each 16-lane group,
loaded in the cycle before, so a copy drives only its own group, and the
bank clock gates have a copy of their own. The bound bytes stay single,
because a copy for each group still drives about 64 compare inputs and
placement showed no gain from it.

Throughput
----------

Without skips a tile of 64 lanes scans 16 codes per core cycle, one code
per four lanes. Every slot issues and a tile reads one row per cycle, which
at 64 lanes is 64 codes per four cycles for each context. The ingress bus
delivers one word, 16 codes of every tile's page, per cycle, so the two
rates match. A tile of 32 lanes reads each row twice, once for each part,
and scans 8 codes per cycle, again one per four lanes. At a ``LANES`` that
does not divide 64 the second part is short, but the tile still reads each
row twice and scans 8 codes per cycle, short of one code per four lanes:
12 at 48 lanes and 9.25 at 37. This is a miss against the requirements,
listed with the bench runs that show it (``make bench-misses``). No scan
rate is promised with skips.

Both page buffers are busy every cycle at that rate, so the buffer credit
loop must be hidden. A tile returns a buffer's credit once every block of
the page has started, and 10 cycles after the last block's first read. The
top needs at least 3 cycles from the credit at the tile's port to the next
``load_valid`` there, and the load register adds one more, so the first
write of the next page comes at least 14 cycles after the last block's
first read. That block's last read is 12 cycles after its first, so a
single-port macro is never read and written in one cycle.

In steady state the last block of a page starts 243 cycles after the
page's first read, so the next page into that buffer can start at cycle
257 for a near tile and cycle 259 for a far one, against 256 for a gapless
stream. The workload therefore runs at about 16 x 512 / 515, or 15.9 codes
per cycle for each tile. The specification's floor is 15.2.

Reorder depth
-------------

A context may start block ``b + ROB_DEPTH`` only after block ``b``'s bitmap
has left the reorder buffer, so a slow bitmap link stalls the scan instead of
overwriting a bitmap. Eight entries cover the four contexts in flight and
four more blocks that can end early by skipping, which is enough for a tile
that skips after column 0 to keep the bitmap link busy. The link's two
credits carry at most one bitmap every two core cycles. The tile has 16. The other eight let a tile that skips fast run further
ahead of a slower tile in the same mask, or of a held result bus, before its
scan stalls, and they bring the tile's flop count to the top's (see Scan).

Clocks
------

The core clock enters at the southwest corner and is built as one tree for
the whole cluster. A designed trunk runs north along the west strip on M7
(vertical in this kit) to the spine, then east along the spine on M6
(horizontal) with a non-default rule on reserved tracks to the spine's
midpoint. From there, balanced legs of matched wire and cells feed stop A,
stop B and one tap for each tile column, which drives the clock pins of both
tiles of that column. The non-common part of any two paths stays short, so
on-chip variation and corner spread use little of the skew budget. The legs are
balanced to the mean clock arrival of each tile's registers, which the
routed tile's views record, because the port budgets and the skew count from
the registers' mean.

.. list-table::
   :header-rows: 1

   * - Core clock budget
     - ps
   * - Port ``clk`` to a tile's clock pin (trunk and legs)
     - 430
   * - Inside a tile
     - 170
   * - Margin
     - 50
   * - Insertion delay, at most
     - 650
   * - Skew across all core registers of the flat design, at most
     - 120

The ring clock has its own tree of the same shape. ``clk`` and
``ring_clk`` are asynchronous, and every crossing between them uses a
two-stage synchronizer on a toggle, a level or a Gray-coded pointer, with
the data it qualifies held stable.

Resets
------

Each domain has its own reset synchronizer at each level. Resets assert
asynchronously and release on the second clock edge. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
handshake outputs of each port are gated by the synchronizer's
asynchronously asserted output, so a port closes in the cycle its reset
asserts.

Every crossing unit brings the other domain's reset in through its own
two-stage synchronizer, on assertion as well as release. Either reset first
stops transfers on the side that sees it. A side that sees the other
domain's reset clears its pointers and toggles at once, because that domain
stopped when its reset asserted. Under its own reset alone, a side clears
only after a set time, so the other side has seen the reset and stopped
first. The count that times this starts unknown at power-up, and it is
cleared while the other domain's reset is seen, so a power-up with both
resets applied leaves every crossing cleared and known.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Ring side sees a core reset (two-stage synchronizer), and clears its half
     - 3 ring cycles, 24 ns
   * - Core side clears its half under ``rst_n`` alone (48 core cycles after it sees the reset)
     - 32 ns
   * - Core side sees a ring reset, and clears its half
     - 3 core cycles, 2 ns
   * - Ring side clears its half under ``ring_rst_n`` alone (2 ring cycles after it sees the reset)
     - 8 to 16 ns
   * - Minimum length of either reset, covering both steps and the release
     - 64 ns (8 ring cycles, 96 core cycles)

Scan
----

In shift mode the tester drives ``clk`` at 400 MHz, and a two-bit Johnson
counter divides it into four 100 MHz phases 2.5 ns apart. The counter is
cleared by ``rst_n`` on the undivided clock, so it starts from a known
state, and phase 0 leaves on ``scan_clk_out`` as the tester's reference.
In shift mode every reset synchronizer passes its reset straight through,
and the tester releases ``rst_n`` in step with ``clk``, so the divider needs
no synchronizer of its own. Group ``g`` is tile column ``g``, and the top joins
group 0. Each group's two clock muxes select its phase for the core and the
ring clock.

There are 36 chains, four in the top and four in each tile. Every chain
stays inside one level and so inside one group, so no chain crosses a group
and no lockup latch is needed. The divider flops and the reset
synchronizers are outside the chains. Clock gates are the kit's ICG behind
``scu_clock_gate``, with SE tied to ``scan_en``.

The chains balance within 5% when the top's scan flops and a tile's agree
within 5%. The plan's budget is:

.. list-table::
   :header-rows: 1

   * - Registers
     - Tile
     - Top
   * - Mask banks
     - 2,048
     -
   * - Read data register
     - 512
     -
   * - Load register (data, tag, count)
     - 542
     -
   * - Reorder buffer (16 x 64 and state)
     - 1,050
     -
   * - Address generator, BIST, bitmap link, pipeline tags
     - 300
     -
   * - Configuration, ring node, status
     - 370
     - 200
   * - Ingress registers at stop A and stop B
     -
     - 1,028
   * - Bitmap links and credits of the far tiles at stop B
     -
     - 290
   * - Landing FIFOs (8 tiles x 2 entries x 70)
     -
     - 1,120
   * - Result word slots and their read selects
     -
     - 1,124
   * - Match counts and their ring-domain copies
     -
     - 800
   * - Descriptor FIFO and distributor
     -
     - 210

The landing FIFO depth (two or more) and the reorder depth (eight or more)
are set from the first synthesis's counts, each within its useful range, so
that the two counts agree. Synthesis counts 4,528 flops in a tile with eight
reorder entries, 14% below the top's 5,257 of that time. With 16 entries and
the per-group select copies of the skip loop the tile has 5,089. The two
result word slots with their read selects bring the top to 5,293, so the
tile is 4% below the top.

Size
----

The plan estimated about 34,000 cells for a tile and 25,000 for the top,
about 297,000 in all. That estimate scaled the register budget above at
about eight cells a register. At 64 lanes, the top of the accepted range,
the corrected planned size is the measured one:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Registers
     - Synthesized
     - Routed
   * - ``scu_tile``
     - about 34,000
     - 5,089
     - 20,447
     - 26,110
   * - ``scu_top``, without its tiles
     - about 25,000
     - 5,293
     - 19,387
     - 33,105
   * - Whole design
     - about 297,000
     - 46,005
     - 182,963
     - 241,985

Routed counts are standard cells without taps, fill and decap, from the
release_4 run of commit 36b3145. The whole design is eight tiles and the
top, with 64 SRAM macros on top of the cells.
With the mended RTL of release 2.1 (the release_7 run of commit 3a598bd,
1.5 GHz grade) the tile synthesizes to 20,400 cells and routes to 25,801,
and the top without its tiles to 19,038 and 34,493.

A tile built with fewer than 64 lanes keeps the eight 256x128 macros and
their 64-byte rows, which its two parts read in turn. The plan's sizing at
32 lanes assumed sixteen 256x64 macros instead. Only the 64-lane tile is
synthesized and laid out by the flow.

Synthesis with the modules kept (``make scu_tile-units`` and
``make scu_top-units``) splits the counts by unit. A tile holds about four
cells a register, half the plan's ratio, because most of its registers
only store: the mask banks, the read data and load registers and the
reorder buffer each need a flop and one or two gates of select or enable
logic a bit, since the kit has no flop with an enable. A lane's own compare
logic is about 84 cells. The kept modules add up to 20,475 cells, within
0.2% of the flat synthesis.

.. list-table::
   :header-rows: 1

   * - Unit of ``scu_tile``
     - Cells
     - Registers
   * - Lane array (64 lanes and the mask banks)
     - 8,537
     - 2,084
   * - Match evaluation, reorder buffer and bitmap link
     - 4,788
     - 1,128
   * - Page buffers (select, read data and load registers)
     - 3,144
     - 1,066
   * - Ring node, configuration and status
     - 2,075
     - 544
   * - Address generator
     - 667
     - 236
   * - BIST
     - 494
     - 27
   * - Reset synchronizers and glue logic
     - 770
     - 4

Measured against the plan's eight cells a register, every tile unit but
the BIST came in under the estimate. The lane array, the match evaluation
and the page buffers hold 84% of the registers and came in at 2.9 to 4.2
cells a register, so they account for most of the difference. The BIST's
address and pattern logic is 494 cells around 27 registers. The tile also
has 18% more registers than the budget, mostly from the reorder depth of
16.

The top synthesizes to 19,387 cells, also under its estimate, with the
merge unit (landing FIFOs, result word slots and match counts) at 9,765 of
the 19,109 that release_3's synthesis gave. The count moves with the
tile's timing models, which synthesis reads. Routed, the top grows to
33,105 cells, over its estimate, because the spine's buses run up to
700 um and need repeaters, and the clock legs, port buffers and hold
buffers of both modes are added in layout. A tile grows by 28% in layout,
the top by 71%.

Floorplan
---------

::

  +-------+------------+------------+------------+------------+
  |       |   tile 0   |   tile 1   |   tile 2   |   tile 3   |  R0, spine edge south
  | west  +------------+------------+------------+------------+
  | strip | stop A        spine              stop B           |
  | ports +------------+------------+------------+------------+
  |       |   tile 7   |   tile 6   |   tile 5   |   tile 4   |  MX, spine edge north
  +-------+------------+------------+------------+------------+
  clk, ring_clk

A tile places its eight macros (16.72 x 84 um each) in one row along its far
edge, as four facing pairs. Buffer 0's macro ``j`` is mirrored so that its
pins face east, buffer 1's macro ``j`` faces west, and the channel between
them holds that pair's buffer select and read register bits. The logic band
along the spine edge holds the lanes under their macro pair, the address
generator at the centre, and the ring node, BIST and bitmap unit. All tile
pins sit on the spine edge.

Tile signals route on M1 to M6 and the top's on M1 to M7. M8 and M9 carry
power only.

Power
-----

Bumps on a 50 um pitch cover the die, with VDD and VSS alternating along
every row and column, so each rail has one bump in every 5,000 um2. M9
(vertical) and M8 (horizontal) straps run in VDD and VSS pairs, so that
every bump lands on three straps of its own net. M7 straps drop into the
tiles' M6 straps and into the spine's rows. A tile's grid is M1 rails with
M5 and M6 straps, and M5 crosses the macros' M4 supply pins. The spine's
rows under stop A draw several times the die's mean power, so its M5
straps there run at half the tile's pitch.

The drop limit is 3% at 1.25 times the heaviest functional load, which is
2.4% at that load. It is shared out as 2.0% for the top and 0.4% for a
tile, since their drops add. The heaviest load is every tile scanning
random codes with skips disabled while ingress delivers a word every cycle.
Every macro is accessed in every cycle of that load and counts 2.5 mW in
the IR analysis. Shift-mode drop with every chain toggling is held to the
same 3%.

1.6 GHz grade
-------------

The cluster is also built with ``clk`` at 625 ps (1.6 GHz). This grade
serves HBM3 stacks at 6.4 Gb/s, whose four pseudo-channels deliver
102.4 GB/s, which is one 512-bit ingress word every 625 ps. The RTL, the
outline, the ports and their cycle behaviour, the ring, scan shift and
every other target are the same in both grades, and only the period of
``clk`` changes. The other sections of this page give the figures of the
1.5 GHz grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.5 GHz grade
     - 1.6 GHz grade
   * - ``clk``
     - 666.67 ps
     - 625 ps
   * - ``ring_clk``
     - 8 ns
     - 8 ns
   * - ``test_clk`` (top)
     - 2.5 ns
     - 2.5 ns
   * - ``shift_clk0`` to ``shift_clk3`` (top), ``shift_clk`` (tile)
     - 10 ns
     - 10 ns
   * - Sign-off configurations
     - ``scu_tile``, ``scu_top``
     - ``scu_tile_1g6``, ``scu_top_1g6``
   * - Build folders
     - ``build/scu_tile``, ``build/scu_top``
     - ``build/scu_tile_1g6``, ``build/scu_top_1g6``
   * - Make variable
     - none
     - ``GRADE=1g6``

You select the grade by giving ``GRADE=1g6`` to any make target. Without it
every target builds the 1.5 GHz grade, so ``make signoff`` still builds the
released design. Modules and instances keep their names in both grades.

The budgets below follow from the period. What the grade's layouts
reach is in `Layout of the 1.6 GHz grade`_.

Skip loop at 625 ps
~~~~~~~~~~~~~~~~~~~

The stage budgets of `The skip loop`_ are delays at SS and do not change
with the period. After the 20 ps setup uncertainty 605 ps remain, and under
the 5% late derate a stage's delays may add up to 576 ps (605 / 1.05), 40 ps
less than at 1.5 GHz.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Budget at SS (ps)
     - Left at 666.67 ps (ps)
     - Left at 625 ps (ps)
   * - 1
     - 245 (45 + 150 + 50)
     - 371
     - 331
   * - 2
     - 390 (240 + 150)
     - 226
     - 186
   * - 3
     - 450
     - 166
     - 126
   * - 4
     - 300
     - 316
     - 276

Cycle 3 keeps the least margin in both grades.

Port budgets at 625 ps
~~~~~~~~~~~~~~~~~~~~~~

A port budget is a share of its clock's period and counts from the mean
clock arrival at the level's registers. The share is the input or output
delay outside the level, and the level keeps the rest of the period for its
own path to or from the port register. At 625 ps that is 375 ps behind a
40% port and 312.5 ps behind a 50% port. The ring and shift ports keep
their budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Share
     - At 666.67 ps (ps)
     - At 625 ps (ps)
   * - Top
     - ``ingress_valid``, ``ingress_data`` and ``ingress_ready``
     - 40% of ``clk``
     - 266.67
     - 250
   * - Top
     - ``result_valid``, ``result_data``, ``result_tag``, ``result_block``,
       ``result_mask`` and ``result_ready``
     - 50% of ``clk``
     - 333.33
     - 312.5
   * - Top
     - ``scan_in``, ``scan_out`` and ``scan_clk_out`` in ``func`` mode
     - 50% of ``clk``
     - 333.33
     - 312.5
   * - Top
     - ``ring_in_valid``, ``ring_in_flit``, ``ring_out_valid`` and
       ``ring_out_flit``
     - 50% of ``ring_clk``
     - 4,000
     - 4,000
   * - Top
     - Functional ports and chains in ``shift`` mode
     - 50% of the group's phase
     - 5,000
     - 5,000
   * - Tile
     - ``load_valid``, ``load_data``, ``load_start``, ``load_tag``,
       ``load_count``, ``bitmap_credit`` and ``scan_in``
     - 40% of ``clk``
     - 266.67
     - 250
   * - Tile
     - ``load_credit``, ``load_hold``, ``bitmap_valid``, ``bitmap_data``,
       ``bitmap_block`` and ``scan_out``
     - 40% of ``clk``
     - 266.67
     - 250
   * - Tile
     - ``ring_in_valid``, ``ring_in_flit``, ``ring_out_valid`` and
       ``ring_out_flit``
     - 40% of ``ring_clk``
     - 3,200
     - 3,200
   * - Tile
     - Load, bitmap, ring and scan ports in ``shift`` mode
     - 40% of ``shift_clk``
     - 4,000
     - 4,000

The bounds on the resets and on the crossings between ``clk`` and
``ring_clk`` are whole core periods, so they follow the period too.

.. list-table::
   :header-rows: 1

   * - Level
     - Bound
     - Core periods
     - At 666.67 ps (ps)
     - At 625 ps (ps)
   * - Top
     - ``rst_n`` to ``ingress_ready`` and ``result_valid``
     - 1
     - 666.67
     - 625
   * - Top
     - ``rst_n`` to every other register
     - 4
     - 2,666.67
     - 2,500
   * - Top
     - Core reset release to the link inputs of tiles 2 to 5
     - 2
     - 1,333.33
     - 1,250
   * - Tile
     - ``rst_n`` to every endpoint
     - 1
     - 666.67
     - 625
   * - Both
     - Data of every crossing between ``clk`` and ``ring_clk``
     - 1
     - 666.67
     - 625

Spine hop at 625 ps
~~~~~~~~~~~~~~~~~~~

Every tile port is registered inside the tile and at the far end of its
spine run in the top. The top's side of such a path is estimated at SS as
follows.

.. list-table::
   :header-rows: 1

   * - Part of the top's side
     - ps
   * - Spine register, clock to output
     - 55
   * - Up to 250 um of spine wire, a repeater every 50 um
     - 150
   * - Clock skew between the levels
     - 60
   * - Total
     - 265
   * - Share at 666.67 ps
     - 266.67
   * - Share at 625 ps
     - 250

At 1.5 GHz the estimate fits with 1.7 ps to spare. At 625 ps it is 15 ps
over the share. The tile is signed off with its full 375 ps on its side of
the boundary, so the 15 ps must come out of the top's side. At the same
repeater spacing that means at most about 225 um of spine wire between a
spine register and the tile pin it drives or samples.

Resets at 625 ps
~~~~~~~~~~~~~~~~

The reset lengths are fixed in ns, while the core side's steps count core
cycles and so shorten with the period.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.5 GHz grade
     - 1.6 GHz grade
   * - Ring side sees a core reset and clears its half (3 ring cycles)
     - 24 ns
     - 24 ns
   * - Core side clears its half under ``rst_n`` alone (48 core cycles
       after it sees the reset)
     - 32 ns
     - 30 ns
   * - Core side sees a ring reset and clears its half (3 core cycles)
     - 2 ns
     - 1.9 ns
   * - Ring side clears its half under ``ring_rst_n`` alone
     - 8 to 16 ns
     - 8 to 16 ns
   * - Minimum length of either reset
     - 64 ns (8 ring cycles, 96 core cycles)
     - 64 ns (8 ring cycles, 103 core cycles)

Under ``rst_n`` alone the core side still clears after the ring side has
seen the reset, at 30 ns against 24 ns. The minimum of 64 ns is 102.4 core
cycles at 625 ps, so a reset counted in core cycles must last 103. The
interface page gives the 1.5 GHz figures, and its cycle counts hold in both
grades.

Clock targets at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~

The core clock keeps the targets of `Clocks`_: at most 650 ps of insertion
and at most 120 ps of skew across the core registers of the flat design.
Note that at 625 ps the insertion may be longer than one period. The port
budgets count from the registers' mean arrival, so the insertion does not
reduce them.

Layout of the 1.6 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the released RTL, so it adds no register. Its 36 chains are
the released grade's, 1,271 and 1,272 flops in a tile and 1,321 and 1,322
in the top, and balance within 4.0%. The changes are in the constraints
and the layout, and the released grade's netlists are unchanged by them;
the tree buffer spread below applies to both grades (``runs/grade_2.rst``,
``runs/grade_3.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Cost
   * - Both grades keep the tile's outline of 183.6 x 131.22 um of core
     - Sized from the grade's synthesis, the outline lost an M5 pitch and
       shut three pins out of pin access
     - None
   * - The tile's crosstalk ECO makes cells with more than 30 ps of setup
       slack smaller while the routed tile is over its utilization band,
       and leaves the cells of the scan enable and test mode trees as they
       are
     - The grade's routed tile carried 353 more hold buffers, on scan steps
       inside the core tree, and stood at 64.09%. Both modes hold
       ``scan_en`` and ``test_mode`` constant, so the layout's timer sees
       no slew on their trees, and a scan enable driver sized down broke
       the 320 ps slew limit
     - 3,421 cells smaller in release_5; setup at SS in the ECO's timer
       from +40.3 to +32.2 ps, and sign-off reads +43.2 ps
   * - The tile's clock tree step moves each tree buffer of drive 12 or
       more at least a strap pitch (2.7 um) from its row's ends and from
       the other such buffers within two rows (both grades)
     - A row reaches the grid by one-cut via stacks at the M5 straps, and
       a row that ends at a macro's halo is fed from one side. Four of
       these buffers in adjacent rows at such an end read 0.593% of static
       drop against the tile's 0.4% share. Without it the 1.5 GHz grade's
       tile read 0.424% on VDD
     - 32 of the 100 buffers moved; the core tree's mean arrival 0.3 ps
       later at SS (``runs/grade_3.rst``)
   * - The scan steps between ``clk`` and ``ring_clk`` are bounded by one
       core period in functional mode
     - The ring period is 12.8 core periods, so the nearest edges of the
       two clocks stand 125 ps apart
     - None: ``scan_en`` is low in functional mode

What the grade costs against the released grade, in cells, SLVT share,
drop and scan rate, is in the README's table of targets, which gives both
grades' figures from the layouts that are handed over.

The grade's tile meets every target once its tree's large buffers are
spread off the rows' ends (``runs/grade_3.rst``). The top misses setup at
SS by 34.3 ps in release_10, nearly all of it on the ingress decisions,
which take up to 14 levels of logic behind the port
while the derate reads the capturing registers' clock some 55 ps before
the mean arrival that the budget counts from. Decoding those decisions a
cycle ahead, as the grade's plan proposes, is the fix left, and it changes
both grades' RTL.
