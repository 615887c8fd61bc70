Interface
=========

Namchilo-SCU is seen from outside through five port groups: the ingress
bus, the result bus, the register ring, the resets and clocks, and the
test ports. This page gives each port, each ring register and the outcome
of every case in which two requests meet on one resource. Everything that
a testbench needs to check the cluster from its ports is stated here. The
reasons behind the numbers are in the specification.

Data format
-----------

A page is 4,096 unsigned 32-bit codes. Code ``n`` belongs to block
``n / 64`` and to position ``n % 64`` in it. A page arrives as exactly 256 ingress
words. Word ``w`` (0 to 255, in order) holds byte column ``w / 64`` of
block ``w % 64``. Byte column 0 is bits 31:24 of each code, column 3 is
bits 7:0. Byte ``i`` of the word (bits ``8i+7:8i``) belongs to position ``i``.

A query is two range predicates over the code ``c``::

    p0    = en0 ? (lo0 <= c && c <= hi0) : 1
    p1    = en1 ? (lo1 <= c && c <= hi1) : 1
    match = (op ? (p0 || p1) : (p0 && p1)) && (n < count)

Bounds are unsigned and inclusive. ``count`` is the page's number of valid
codes (1 to 4,096). The words of a page beyond ``count`` are still
delivered, and their codes never match.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 666.67 ps. In shift mode the 400 MHz tester clock.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 8 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``ingress_valid``
     - in
     - 1
     - clk
     - An ingress word is offered
   * - ``ingress_ready``
     - out
     - 1
     - clk
     - The cluster takes the word offered in this cycle
   * - ``ingress_data``
     - in
     - 512
     - clk
     - Ingress word
   * - ``result_valid``
     - out
     - 1
     - clk
     - A result word is offered
   * - ``result_ready``
     - in
     - 1
     - clk
     - The DMA engine takes the word offered in this cycle
   * - ``result_data``
     - out
     - 512
     - clk
     - Bits ``64t+63:64t`` are tile ``t``'s bitmap of the block
   * - ``result_tag``
     - out
     - 16
     - clk
     - Tag of the page
   * - ``result_block``
     - out
     - 6
     - clk
     - Block number within the page
   * - ``result_mask``
     - out
     - 8
     - clk
     - Tile mask of the page
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A flit is on ``ring_in_flit``
   * - ``ring_in_flit``
     - in
     - 48
     - ring_clk
     - Request flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A flit is on ``ring_out_flit``
   * - ``ring_out_flit``
     - out
     - 48
     - ring_clk
     - Response, or a request that no node served
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 36
     - shift
     - Chain inputs, bit ``k`` for chain ``k``
   * - ``scan_out``
     - out
     - 36
     - shift
     - Chain outputs, 0 in functional mode
   * - ``scan_clk_out``
     - out
     - 1
     - shift
     - Shift phase 0, the tester's reference for every chain. 0 in functional mode.

Ingress and result transfers follow the usual valid/ready rule: a word
moves on a rising edge of ``clk`` at which both signals are high. Once
``result_valid`` is high, the word and its side-band signals stay unchanged
until it is taken. ``ingress_valid`` may rise and fall freely. Both
``ingress_ready`` and ``result_valid`` are low while ``rst_n`` is low.

Pages and descriptors
---------------------

A page is announced before its data by a descriptor written over the ring.
A descriptor holds a 16-bit tag, the count of valid codes and an 8-bit tile
mask. The host writes tag and mask to ``DESC_STAGE`` and then writes the
count to ``DESC_PUSH``, which pushes the whole descriptor into a four-entry
FIFO. The response to that write says whether the push was accepted.

Pages are taken in push order. The cluster accepts a page's 256 words only
once every tile in its mask has a free page buffer and is not running BIST.
``ingress_ready`` is low whenever no descriptor is queued or a masked tile
has no free buffer. The data of a page may arrive at any pace, and the
cluster never takes a word of the next page before the last word of the
current one. Every masked tile scans the page with its own query.

A page starts on the ``clk`` edge after which ``ingress_ready`` is high for
its first word. A queued page can start when every tile in its mask has a
free buffer and ``load_hold`` low and fewer than four earlier pages still
owe result words. A page no longer counts once its last result word is in
the result word slots, that is, offered on the port or next behind the word
offered. If it can start on the edge that takes the last word of
the page before it, it starts on that edge, so ``ingress_ready`` stays high
from one page to the next. A tile that holds no other page starts to scan a
page on the second ``clk`` edge after the page's last word is taken.

Tiles 2 to 5 sit one register stage further from the ingress port than
tiles 0, 1, 6 and 7. Every step between such a tile and the ingress port
takes one ``clk`` edge more, so the scan above starts on the third edge.

A tile returns a page buffer to the distributor once every block of the
page has been handed to the scan engine, and the next page into that
buffer is written only after the last read of the old page. Without skips
a tile of 64 lanes scans 16 codes per core cycle, which matches one
ingress word per cycle while ``result_ready`` stays high, and a tile of 32
lanes scans 8. A tile whose ``LANES`` does not divide 64 also scans 8, short
of one code per four lanes (12 at 48 lanes): this is a listed miss. No scan
rate is promised with skips.

Result words
------------

Every page gives exactly 64 result words, one for each block, in block
order, and pages leave in push order. Bit ``64t + i`` of the word for block
``b`` is the match of code ``64b + i`` in tile ``t``. Slots of tiles outside
the mask are zero. ``result_tag``, ``result_block`` and ``result_mask`` give
the page's tag, ``b`` and the page's mask.

``result_ready`` may be held low for any time. A tile that is held up
stops scanning, and no bitmap is lost. Tiles in one mask may skip at very
different rates, and the result words still leave in order.

Match counts
------------

For each tile the top keeps a 48-bit count, which adds the number of set
bits in that tile's slot of every result word taken on the result bus.
Counts are free running, wrap at 2^48 and are cleared only by ``rst_n``.
The host reads a count as two ring reads, low half first. The core domain
copies all 48 bits of a count into the ring domain at once, at least once
every 64 core cycles. A read of ``MATCH_LO`` returns bits 31:0 of the latest
copy and latches its bits 47:32, which the next read of that tile's
``MATCH_HI`` returns. A pair read in this order is never torn, however the
count moves between the two reads. Which result words a count read
reflects is given under Crossing latency. The one exception is the start
after a ``ring_rst_n`` release, in which a read still returns the cleared
copy (0), as given under Resets.

Ring
----

The ring carries 48-bit flits, one per ring cycle, with no flow control.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - ``response``
     - 0 in a request, 1 in a response
   * - 46
     - ``write``
     - 1 for a write, 0 for a read
   * - 45:40
     - ``hop``
     - Node that serves the request, counted from node 0
   * - 39:32
     - ``address``
     - Register byte address
   * - 31:0
     - ``data``
     - Write data in a request; read data or the write outcome in a response

Node 0 is the top and nodes 1 to 8 are tiles 0 to 7. A flit entering on
``ring_in`` passes every node in that order and leaves on ``ring_out``. A
node that receives a request with ``hop`` equal to 0 serves it and sends
on a response with ``response`` set and the same ``write``, ``hop`` and
``address``. Every other node passes a request on with ``hop`` decreased
by one, and passes a response unchanged. A request for a node above 8
leaves ``ring_out`` as a request with its ``hop`` decreased by nine.

A request is sampled on ``ring_in`` on one ``ring_clk`` edge, and node 0
serves it on that same edge. Tile ``t`` serves it ``2t + 2`` ring cycles
later. A flit sampled on ``ring_in`` on edge S is driven on ``ring_out``
after edge S + 17, so the next node samples it on S + 18. Flits never
overtake each other.

A read response carries the register's value, with unused bits 0. A write
response carries 1 in bit 0 if the write took effect and 0 if it was
refused, with the other bits 0. Reads of unlisted addresses return 0, and
so do reads of ``DESC_PUSH``, ``COMMIT`` and ``BIST``. Writes to read-only
or unlisted addresses are refused. A write ignores the bits outside the
register's fields.

Node 0 (top) registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x5343_5501
     - Identification
   * - 0x04
     - ``DESC_STAGE``
     - RW
     - 0
     - Bits 15:0 tag, bits 23:16 tile mask of the next descriptor
   * - 0x08
     - ``DESC_PUSH``
     - W
     -
     - Bits 12:0 count. Pushes {tag, mask, count}. Refused when the FIFO is full, when either reset is active at node 0, or when the count is 0 or over 4,096 or the staged mask is 0.
   * - 0x0C
     - ``DESC_FREE``
     - R
     - 4
     - Free FIFO entries, 0 to 4
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - Bits 7:0 ``load_hold`` of tiles 7 to 0
   * - 0x20 + 8t
     - ``MATCH_LO[t]``
     - R
     - 0
     - Bits 31:0 of tile ``t``'s count copy, and latches bits 47:32
   * - 0x24 + 8t
     - ``MATCH_HI[t]``
     - R
     - 0
     - Bits 15:0: bits 47:32 latched by the last ``MATCH_LO[t]`` read

Nodes 1 to 8 (tiles) registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``LO0``
     - RW
     - 0
     - Lower bound of predicate 0 (shadow)
   * - 0x04
     - ``HI0``
     - RW
     - 0
     - Upper bound of predicate 0 (shadow)
   * - 0x08
     - ``LO1``
     - RW
     - 0
     - Lower bound of predicate 1 (shadow)
   * - 0x0C
     - ``HI1``
     - RW
     - 0
     - Upper bound of predicate 1 (shadow)
   * - 0x10
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``en0``, bit 1 ``en1``, bit 2 ``op`` (0 AND, 1 OR), bit 3 ``skip_en`` (shadow)
   * - 0x14
     - ``COMMIT``
     - W
     -
     - Any write hands the shadow query to the scan engine. Refused while a commit is pending.
   * - 0x18
     - ``STATUS``
     - R
     - 0
     - Bit 0 commit pending, bit 1 BIST running, bit 2 BIST done, bit 3 BIST failed, bit 4 ``load_hold``, bits 31:16 tag of the first page scanned with the active query
   * - 0x1C
     - ``BIST``
     - W
     -
     - Writing 1 to bit 0 starts BIST. A write with bit 0 clear is refused. Refused while BIST runs or while a start is on its way.
   * - 0x20
     - ``PAGES``
     - R
     - 0
     - Pages whose last bitmap has left the tile, modulo 2^32

Shadow writes (``LO0`` to ``CTRL``) are refused while a commit is pending,
so the query that a commit hands over is the one that was written. A read
of a shadow register returns the shadow value.

Query commit
------------

A commit is pending from the write to ``COMMIT`` until the scan engine
takes the query. The engine takes it at a page boundary: immediately if
no block is in flight and no page has started, else after the last block
of the page in scan has been evaluated and before the first block of the
next page starts. The first page whose scan starts after the commit reaches
the core domain therefore uses the new query in full, and every earlier
page uses the old one in full. The edges are given under Crossing latency.
``STATUS`` bits 31:16 give the tag of the first
page scanned with the query now active. After ``rst_n`` the active query
is the reset value (both predicates disabled, AND, skips disabled), so
every valid code matches.

BIST
----

A BIST start raises the tile's ``load_hold``. From then on the distributor
gives that tile no new page, and a page whose mask names it waits at the
distributor. The tile finishes loading a page that the distributor had
already committed to it, scans all pages it holds, runs March C- over all
eight macros through the page buffer's own write and read paths, and then
drops ``load_hold``. Result words of the pages scanned before the march are
complete and correct. ``STATUS`` shows BIST running until the march ends,
and then BIST done with the outcome. The march leaves the buffers' contents
undefined, which no later page can see. Pages whose masks do not name the
tile go on during the march, up to the first queued page that names it.
A start accepted while a march from before a ``ring_rst_n`` still runs
takes effect when that march ends, as a start served then would, so a page
that the old march held back still starts and is scanned first. Only the
new march is reported.

Crossing latency
----------------

Every handshake between ``clk`` and ``ring_clk`` passes a toggle, a level or
a Gray-coded pointer through a two-stage synchronizer, and some pass
through two or three synchronizers in turn. A synchronizer takes a new
level on the first edge of its clock after the change, or on the next edge
when the change comes too close to the first one to settle. For each
handshake, the table gives the earliest edge, on which every synchronizer
on the way took its level on the first edge, and the latest, which is one
edge later for each synchronizer. An entry such as "C3 to C4" gives both.
If you see an effect before its earliest edge, a synchronizer stage is
missing.

Edges are counted from the edge that launches the handshake. For a
``ring_clk`` edge S, S + 1 and S + 2 are the ring edges after it, C1 is the
first ``clk`` edge after S and C2 is the next. For a ``clk`` edge K, K + 1
is the next ``clk`` edge and Q1 is the first ``ring_clk`` edge after K. A
``clk`` edge that meets a ``ring_clk`` edge exactly may count on either side
of it. A ring read or write counts on the edge on which its node serves
it. In simulation every synchronizer takes its level on the first edge.
The status snapshot and the count copy also wait for a loop that runs on
its own, so a testbench can see them anywhere within their bounds.

The edges are those of tiles 0, 1, 6 and 7. Tiles 2 to 5 take one ``clk``
edge more where a row says so.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Launched on
     - Takes effect
     - Seen at the ports
   * - Descriptor push
     - S, the edge after the one on which node 0 serves the push. S writes the FIFO entry.
     - The distributor sees the entry, C2 to C3.
     - With no page loading and every masked tile ready, the page starts (``ingress_ready`` rises) on C3 to C4. A push counts as a used entry in ``DESC_FREE`` and ``DESC_PUSH`` from the ring edge after the one that serves it.
   * - Descriptor pop
     - K, the edge on which the page starts
     - Node 0 counts the entry free, Q2 to Q3.
     - ``DESC_FREE`` and ``DESC_PUSH`` count the entry free from Q3 to Q4.
   * - ``COMMIT``
     - S, the edge on which the tile serves the write
     - A tile with no page in scan takes the query, C3 to C4. A tile with a page in scan takes it when that page ends.
     - A page whose scan starts on C2 or earlier uses the old query, and one whose scan starts on C4 or later uses the new one. ``STATUS`` shows the commit pending on S + 1 and S + 2. For a tile with no page in scan, it no longer does from S + 3 to S + 4.
   * - BIST start
     - S, the edge on which the tile serves the write
     - ``load_hold`` rises, C3 to C4. The distributor holds back pages for the tile from C5 to C6, or from C6 to C7 for tiles 2 to 5.
     - A page naming the tile that can start on C4 or earlier still starts, and none starts on C6 or later. For tiles 2 to 5 these edges are C5 and C7. Node 0 ``STATUS`` shows the hold from S + 3 to S + 4, and the tile's ``STATUS`` from S + 4 to S + 9. The tile's ``STATUS`` shows BIST running from S + 1.
   * - BIST outcome
     - K, the edge after ``load_hold`` falls at the end of the march. A page held by the march starts on K + 1, or on K + 2 for tiles 2 to 5.
     - The ring side takes the outcome, Q3 to Q4.
     - ``STATUS`` shows BIST running up to Q3, and BIST done with the outcome from Q4 to Q5.
   * - Hold in node 0 ``STATUS``
     - K, the edge on which the distributor takes a change of a tile's ``load_hold``. A page held by the march starts on K + 1.
     - Node 0 takes the level, Q2 to Q3.
     - Node 0 ``STATUS`` shows the change from Q3 to Q4.
   * - Status snapshot
     - K, an edge that changes a tile's ``load_hold``, ``PAGES`` or ``STATUS`` tag. The tag changes on the edge on which the scan of its page starts.
     - The ring side copies the change with the next snapshot, Q3 to Q8.
     - The tile's ``STATUS`` and ``PAGES`` show the change from Q4 to Q9.
   * - Match-count copy
     - K, the edge on which the core requests a copy. A result word taken on edge T is in the count from T + 2.
     - The ring side copies the counts, Q3 to Q4. The core requests the next copy C3 to C4 after that ring edge.
     - A count read shows a result word taken on edge T from Q4 to Q9, where Q1 is the first ``ring_clk`` edge after T + 2.

Resets
------

Both resets are asynchronous and active low, and each must stay low for at
least 64 ns (8 ring cycles, 96 core cycles at 1.5 GHz and 103 at 1.6 GHz).
Either may be applied alone, at any time, with the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Pages in flight and their result words, tile buffers and credits, active queries (to the reset query), match counts, ``PAGES``, the tile ``STATUS`` tag, BIST in progress, the descriptor FIFO, every pending commit and BIST start
     - Shadow queries, ``DESC_STAGE``, flits on the ring
   * - ``ring_rst_n``
     - Flits on the ring, shadow queries, ``DESC_STAGE``, the descriptor FIFO, every pending commit and BIST start, BIST status, the ring copies of the match counts, the latched high halves
     - Pages in flight and their result words, active queries, match counts, a running march (it completes, but its outcome is not reported)

A march that ``rst_n`` stops is never reported, and from R3 of the fall the
tile's ``STATUS`` shows it neither running nor done. A march that has ended
when ``rst_n`` falls is reported with its outcome, or not at all.

The cycles below count rising edges from the moment a reset changes. R1 is
the first rising edge of ``ring_clk`` that samples the reset's new level, R2
is the next, and R0 is the last edge before the change. C1, C2 and so on
count the rising edges of ``clk`` in the same way. Each edge is the earliest
one of Crossing latency, with every synchronizer taking the new level on
its first edge.

Two rows depend on a signal that the core domain raises on a fixed ``clk``
edge after the reset changes and that the ring domain then synchronizes. For
these, Q1 is the first rising edge of ``ring_clk`` after that ``clk`` edge,
and Q2 and Q3 follow. The ``clk`` edge lies within 2 ns of the change, so Q1
is R1 or R2, depending on the phase between the two clocks.

When a reset falls:

.. list-table::
   :header-rows: 1

   * - Port or handshake
     - ``rst_n`` falls
     - ``ring_rst_n`` falls
   * - ``ingress_ready``
     - Low at once
     - Not closed. A page already started is taken in full. From C3 on, ``ingress_ready`` does not rise for a new page, although the first word of a page for which it rose on C2 is still taken on C3.
   * - ``result_valid``
     - Low at once
     - Not affected
   * - ``ring_out_valid``
     - Not affected
     - Low at once. Every flit on the ring is lost.
   * - ``ring_in``
     - Served
     - Ignored from R1
   * - ``DESC_PUSH`` write
     - Accepted up to R2, refused from R3. ``DESC_FREE`` reads 0 from R3. Every queued descriptor is cleared, including pushes accepted on R1 and R2.
     - Ignored from R1. Every queued descriptor is cleared.
   * - ``COMMIT`` and ``BIST`` writes
     - Refused when the tile serves them on R3 or later, so every such write sampled on ``ring_in`` from R1 on is refused. A commit or BIST start that the core has not taken is dropped, including one accepted on R2 or earlier.
     - Ignored from R1. A pending commit or BIST start is dropped.
   * - ``MATCH_LO`` and ``MATCH_HI`` reads
     - A ``MATCH_LO`` read up to R3 returns the last copy, as before the reset. From R4 it returns the cleared copy (0) and latches 0 for ``MATCH_HI``.
     - Ignored from R1. The copies and the latched high halves are cleared.

When a reset rises:

.. list-table::
   :header-rows: 1

   * - Port or handshake
     - ``rst_n`` rises
     - ``ring_rst_n`` rises
   * - ``ingress_ready``
     - Low until a descriptor pushed after the release is queued. For a push accepted on ring edge P, it rises on the third ``clk`` edge after ring edge P + 1 (the push with P = R3 is the earliest).
     - Not affected
   * - ``result_valid``
     - Low until the first result word of a page pushed after the release
     - Not affected
   * - ``ring_out_valid``
     - Not affected
     - Low until the first flit served after the release leaves, 17 ring cycles after it entered
   * - ``ring_in``
     - Served
     - Ignored on R1 and R2, served from R3
   * - ``DESC_PUSH`` write
     - Refused up to R2, accepted from R3. ``DESC_FREE`` reads 0 up to R2 and 4 from R3.
     - Served from R3. ``DESC_STAGE`` is cleared, so the earliest push that can be accepted is on R4, after a ``DESC_STAGE`` write on R3.
   * - ``COMMIT`` and ``BIST`` writes
     - Refused when the tile serves them before Q3, accepted from Q3. Q1 is the first ``ring_clk`` edge after C2, on which the tile's core side leaves reset. A write to tile 0 sampled on ``ring_in`` on Q1 is the earliest accepted.
     - Accepted from R3, the first edge served
   * - ``MATCH_LO`` and ``MATCH_HI`` reads
     - The counts restart from 0 and are copied as in normal operation.
     - A ``MATCH_LO`` read from R3 up to Q3 returns the cleared copy (0), and from Q4 on it returns the counts. Q1 is the first ``ring_clk`` edge after C3, on which the core raises its copy request, so the counts return from R4 or R5.
   * - Tile ``STATUS`` and ``PAGES`` reads
     - Not affected
     - The tile's ``STATUS`` tag and ``load_hold`` bit and ``PAGES`` read 0 after the release until the first status snapshot after it, and then the kept values. A read that the tile serves from R3 up to Q3 returns 0 for them, and from Q4 on the kept values. Q1 is the first ``ring_clk`` edge after the third ``clk`` edge after R2, on which the tile's core side raises its snapshot request, so the kept values return from R6. Node 0 ``STATUS`` is not cleared.

When both resets are applied, each row of the first table takes effect at
the earlier of its two entries, so if both fall together the ring column
holds for the ring rows and the core column for ``ingress_ready`` and
``result_valid``. When both are released, ``ring_in`` and ``ring_out_valid``
follow ``ring_rst_n``, and every other row follows the reset that rises
last, counted from that rise. If both rise together (R1 is the same edge for
both), ``DESC_PUSH``, ``COMMIT``, ``BIST`` and the match counts follow the
``ring_rst_n`` column, and ``ingress_ready`` and ``result_valid`` the
``rst_n`` column.

The match-count copies, the descriptor FIFO, the commit and the BIST
handshakes cross between the two domains. Each is cleared by either reset.
The side whose reset is not applied first stops using the crossing, and
both sides clear their half only after that, so a crossing never shows a
transfer that did not happen.

Test
----

In shift mode (``test_mode`` and ``scan_en`` high) the tester drives
``clk`` at 400 MHz. A two-bit Johnson counter divides it into four 100 MHz
phases, 2.5 ns apart. Phase ``g`` rises on the rising ``clk`` edges
``4m + g``, counted from 0 at the first edge after ``rst_n`` is released
with ``test_mode`` high. Phase 0 is driven on ``scan_clk_out``. Group ``g`` is
tile column ``g`` (tiles ``g`` and ``7 - g``), and the top's own registers
join group 0. Every register of a group, core and ring alike, is clocked by
that group's phase. The counter is held at zero while ``rst_n`` is low and
while ``test_mode`` is low.

There are 36 chains: chains 0 to 3 in the top (group 0) and chains
``4t + 4`` to ``4t + 7`` in tile ``t``. Each chain shifts on the rising edge
of its group's phase. A ``scan_in`` bit is sampled by its chain's first
flop on that edge, and ``scan_out`` changes after it. Chain lengths are
in the specification. A chain's flops hold inverted and non-inverted
data in a fixed pattern, which the chain flush test shows.

Tile ports
----------

The tile (``scu_tile``) is hardened on its own, with its own netlist,
timing models and sign-off, and the top connects to it only through these
ports. Every port but the clocks and resets is registered inside the tile.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock. In shift mode the tile column's shift phase.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock. In shift mode the same phase as ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``load_start``
     - in
     - 1
     - ``clk``
     - Start of a page, a one-cycle pulse with ``load_tag`` and ``load_count``
   * - ``load_tag``
     - in
     - 16
     - ``clk``
     - Tag of the page
   * - ``load_count``
     - in
     - 13
     - ``clk``
     - Valid codes of the page, 1 to 4,096
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     - One page word on ``load_data``
   * - ``load_data``
     - in
     - 512
     - ``clk``
     - Page word, in the ingress word's format
   * - ``load_credit``
     - out
     - 1
     - ``clk``
     - Returns one page buffer credit, a one-cycle pulse
   * - ``load_hold``
     - out
     - 1
     - ``clk``
     - Level, high from a BIST start to the end of the march
   * - ``bitmap_valid``
     - out
     - 1
     - ``clk``
     - One bitmap on ``bitmap_data`` and ``bitmap_block``
   * - ``bitmap_data``
     - out
     - 64
     - ``clk``
     - Match of codes 0 to 63 of the block, bit ``i`` for code ``64b + i``
   * - ``bitmap_block``
     - out
     - 6
     - ``clk``
     - Block ``b`` of the bitmap
   * - ``bitmap_credit``
     - in
     - 1
     - ``clk``
     - Returns one bitmap credit, a one-cycle pulse
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - 1, 48
     - ``ring_clk``
     - Flit from the previous node
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - 1, 48
     - ``ring_clk``
     - Flit to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - shift
     - The tile's four chains

Pages and bitmaps follow these rules:

- ``load_start`` comes once for each page, before the page's first
  ``load_valid`` or on the cycle of the previous page's last one.
- The page's 256 words follow on ``load_valid`` with ``load_data``, in
  order and at any pace.
- After ``rst_n`` the top holds two buffer credits. Each ``load_start``
  spends one, and each ``load_credit`` pulse returns one. The first
  ``load_valid`` of a page comes at least 3 cycles after the credit that the
  page spends.
- A ``load_start`` sampled on any ``clk`` edge up to the 16th edge after the
  one on which ``load_hold`` rises is still loaded and scanned before the
  march. None may come later while ``load_hold`` is high.
- Bitmaps leave in block order on ``bitmap_valid``. After ``rst_n`` the tile
  holds two bitmap credits, each bitmap spends one, and each
  ``bitmap_credit`` pulse returns one.
- The ring node serves a request on the ring edge after the one that
  samples it, and the next node samples the flit one edge after that.
