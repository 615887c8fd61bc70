Integration
===========

Namchilo-SCU reaches the chip as one hardened block, ``scu_top``, which
holds eight copies of the hardened tile ``scu_tile``. The chip places eight
clusters, so you receive the cluster as a block with its own abstract and
timing models, and the tile's views beside it for reference. What the ports
and registers do is given in the interface page, and the reasons behind
the sizes in the specification.

The figures on this page come from release_10, a clean checkout of
commit 97f9dfa that ran ``make signoff`` and ``make handoff`` at each grade
(``runs/release_10.rst``): clock figures from its flat timing, port timing
and drop figures from its hand-off, and chain lengths from its chain
check.

Hand-off views
--------------

``make handoff`` writes each level into ``build/handoff/scu_top`` and
``build/handoff/scu_tile`` from the level's finished layout, checks every
view and lists each file with its SHA-256 in ``MANIFEST``. It fails if any
view cannot be written or fails its check. It took 135 s for both levels
(release_10).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's GDS has the tile's layout merged in, placed eight times.
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins, supply pins and blockages
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF, functional mode
   * - ``LEVEL.v``
     - Netlist. The top's netlist instantiates ``scu_tile`` as a block.
   * - ``LEVEL.spef``
     - Parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as the finished layout resolves them
   * - ``pins.tsv``
     - Pin order: side, layer, order along the side and offset of every pin
   * - ``ir/MODE_VDD.png``, ``ir/MODE_VSS.png``, ``ir/MODE_regions.txt``
     - Static drop map of each rail in each mode, and its five worst regions
   * - ``port_timing.txt`` (top only)
     - Port timing from the model against the netlist, see below

The SRAM macro (``fakeram_256x128``) is an abstract in the kit. Its cell in
both GDS files is empty, and the check lists it as such. You must merge the
real macro's layout before you stream out the chip.

The kit's extraction rules hold one process corner, so one SPEF serves SS,
TT and FF. The delays of each corner's model differ by their cells only, and
the wires are at nominal resistance and capacitance in all three.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
   * - ``scu_top``
     - 763.128 x 319.68
     - 1,233 on the west edge, on M4 and M6, from y = 118.764 to 190.764 um. ``clk`` and ``ring_clk`` on M7 at the south edge.
   * - ``scu_tile``
     - 183.6 x 131.76
     - 729 on M5 along the south edge, which faces the spine

Every pin is 0.192 um deep. The top's west pins take every second track of
M4 and M6, so a pin stands 0.096 um from the next one on M4 and 0.128 um from
the next one on M6, with one free track between them. Along the edge the two
layers interleave as their tracks fall. No M6 pin stands in the rows of the
M6 supply straps, which begin 1.3 um inside the edge. The ports from
``ingress_data`` to ``result_mask`` run from y = 190.764 to 128.940 um,
centred on the spine (y = 132.84 to 186.84 um), so that their wires run
straight into it. The ring, scan and test ports follow below them. The
memory controller and the DMA engine should sit west of the cluster. The
west pins run north to south in this order: ``ingress_data``, the ingress
handshakes, ``rst_n`` with the result handshakes, ``result_data``,
``result_tag``, ``result_block``, ``result_mask``, ``ring_rst_n``, the ring
ports, ``scan_in``, ``scan_out``, ``scan_clk_out``, ``test_mode`` and
``scan_en``. Each bus is in bit order. ``pins.tsv`` gives the exact place of
every pin. It is the file that the floorplan reads, and the floorplan check
holds the placed pins to it to the nanometre.

The abstract blocks every layer that the level uses, over the whole outline,
except at the pins. The top's abstract gives its M9 straps as the ``VDD``
and ``VSS`` pins. The tile's abstract leaves its M6 supply straps open, so
that a parent's M7 straps can drop vias onto them.

Clocks
------

``clk`` enters at x = 8.016 um and ``ring_clk`` at x = 14.032 um on the
south edge, both on M7. Each runs north on an M7 trunk through the west
strip to the spine and is built as one tree for the whole cluster, tiles
included. You must drive both pins from the chip's clock trees with the
insertion below in mind. In shift mode the tester drives ``clk`` at 400 MHz.

Core clock insertion delay and skew over every register of the flat
design (release_10):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, shortest (ps)
     - Insertion, longest (ps)
     - Skew (ps)
   * - SS
     - 502.5
     - 533.7
     - 31.2
   * - TT
     - 390.4
     - 418.4
     - 28.0
   * - FF
     - 329.9
     - 358.4
     - 28.5

The timing models carry this insertion in their arcs, so the chip's timer
needs no latency of its own for the cluster's clock pins.

Power
-----

Bumps of 16 um stand on a 50 um pitch over the whole die, 90 in all, with
VDD and VSS alternating along every row and column (``flow/scu_top/bumps.toml``).
M9 runs vertical and M8 horizontal straps, each 1.5 um wide, in VDD and
VSS pairs 2.5 um apart with a pair every 5 um. Each bump row and column has
a pair centred under it, so a bump of either net lands on three straps of
its own net. M7 straps, 0.544 um wide on a 10.88 um pitch, cross the whole
core and drop onto the tiles' M6 straps and the spine's rows. The chip's
bumps must keep this pattern and pitch, because the drop figures below
assume it.

Static drop at the 0.7 V supply, the worst node of each rail (release_10,
with the analysis inputs of ir_maps_1):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Load (mW)
     - VDD
     - VSS
     - Share of the limit
   * - ``scu_tile``, functional at 1.25 x
     - 55.1
     - 0.326%
     - 0.420%
     - 0.5%
   * - ``scu_top`` with its tiles, functional at 1.25 x
     - 505.5
     - 1.267%
     - 1.219%
     - 2.5%
   * - ``scu_tile``, shift
     - 8.14
     - 0.052%
     - 0.044%
     - 0.4%
   * - ``scu_top`` with its tiles, shift
     - 75.7
     - 0.239%
     - 0.236%
     - 2.0%

The whole functional load is taken 1.25 times, and each level's share of
the limit (0.4% for a tile, 2.0% for the top, given at the heaviest load)
grows by the same factor. The shift load has every chain toggling, and it
is held to the shares as they stand. The worst tile node and the worst top
node together come to 1.59% on VDD and 1.64% on VSS against the 3% limit.

The analysis is ``scripts/static_ir.tcl``, one session for each level and
mode, on the routed netlist with its SPEF at TT (0.7 V, 25 C), the corner
whose voltage is the supply's. It rests on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Functional activity
     - The bench's ``workload`` test, every tile scanning random codes with
       no skips while ingress delivers a word every cycle, dumped as SAIF
       from 1,500 to 5,000 ns (``make ir-activity``). Ingress and all 64
       SRAMs are busy in every cycle of that window, and the step fails if
       they are not. Each register, data input and macro output of the
       netlist takes the toggle rate and time high of its RTL signal, and
       the logic between them gets what propagates. The tile takes the
       heaviest of the eight tiles' activity (tile 5, 58.0 mW in the power
       report before the SRAMs' figure).
   * - RTL of the activity
     - The commit whose RTL matches the top's synthesis record, with that
       commit's bench, so that every register of the netlist has its
       signal. An array of words that synthesis joined into one index
       (``landing[t][k]``) is matched by the bit within the word only.
   * - SRAMs
     - 2.5 mW each in functional mode, in place of the macro's own view
   * - Wire resistance
     - Every metal, M1 to M9, from the kit's extraction rules. The vias
       keep the platform's RC figures, since the kit has no other.
   * - Tile at the top
     - The tile's own power map in squares of 5 um, each square fed from
       the nearest M6 to M7 via of each net inside the tile instance
   * - Feed points
     - The top at ``flow/scu_top/bumps.toml``, four points 4 um apart on
       each of the three M9 straps under each bump, each tying a 4 um
       square so that the points cover the straps under the pad. The tile
       along its own M6 supply pins, 1 um apart.

A tile draws 44.1 mW at that load before the factor, of which 20 mW is its
SRAMs, and the top's own cells draw 51.6 mW. The drop of each step that
led to these inputs is given in the run record ir_maps_1.

Sign-off's drop check of the same layouts reads the tile at 0.283% on VDD
and 0.371% on VSS, within 0.05 points of these figures, and the top at
1.209% and 1.225%, against 1.267% and 1.219% here (release_10). Its worst
top nodes are the points at the tiles' centres where it hangs each tile's
whole current, while these figures put the top's worst cells in the
spine's top rows under stop A. The difference between the two analyses
has not been traced.
You should plan the chip's grid with the larger figures, and note the
band at stop A (``doc/images/scu_top_ir_func_vss.png``).

Each ``MODE_regions.txt`` lists the five worst 10 um (tile) or 20 um (top)
regions of each rail with their drop.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must stay
low for at least 64 ns (8 ring cycles, 96 core cycles). No order is
required: either may be applied alone at any time, with the other domain
running. ``rst_n`` closes ``ingress_ready`` and ``result_valid`` at once, and
``ring_rst_n`` closes ``ring_out_valid`` at once. After ``ring_rst_n`` rises,
the ring serves flits from the third rising edge of ``ring_clk`` on. After
``rst_n`` rises, ``ingress_ready`` stays low until a descriptor pushed after
the release is queued. The interface page, section Resets, gives each
port's behaviour edge by edge, for either reset and for both together, and
what each reset clears.

Register ring
-------------

The ring enters on ``ring_in_valid`` and ``ring_in_flit`` and leaves on
``ring_out_valid`` and ``ring_out_flit``, 48 bits on ``ring_clk`` with no flow
control. Every flit leaves ``ring_out`` 17 ring cycles after it entered,
and flits never overtake each other. You can chain several clusters, since
a request for a node above 8 leaves with its hop count decreased by nine.

.. list-table::
   :header-rows: 1

   * - Node
     - Block
     - Registers
   * - 0
     - ``scu_top``
     - ``ID``, ``DESC_STAGE``, ``DESC_PUSH``, ``DESC_FREE``, ``STATUS``, ``MATCH_LO[t]``, ``MATCH_HI[t]``
   * - 1 to 8
     - tiles 0 to 7
     - ``LO0``, ``HI0``, ``LO1``, ``HI1``, ``CTRL``, ``COMMIT``, ``STATUS``, ``BIST``, ``PAGES``

Addresses, fields and reset values are in the interface page, section Ring.
Its section Crossing latency gives the earliest and the latest edge at
which each handshake between ``ring_clk`` and ``clk`` takes effect and is
seen at the ports, so you can time a commit, a BIST start or a count read
from the ring.

Scan
----

Shift mode has ``test_mode`` and ``scan_en`` high, with the tester driving
``clk`` at 400 MHz. A two-bit Johnson counter divides it into four 100 MHz
phases 2.5 ns apart. Group ``g`` shifts on phase ``g``: it holds tiles ``g``
and ``7 - g``, and the top's own chains join group 0. Phase 0 leaves on
``scan_clk_out`` as your reference for every chain. A ``scan_in`` bit is
sampled on the rising edge of its group's phase, and ``scan_out`` changes
after that edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Group
     - Scan flops
   * - 0
     - top
     - 0
     - 1,321
   * - 1 to 3
     - top
     - 0
     - 1,322 each
   * - ``4t + 4`` to ``4t + 6``
     - tile ``t``
     - column of tile ``t``
     - 1,271 each
   * - ``4t + 7``
     - tile ``t``
     - column of tile ``t``
     - 1,272

The lengths are traced through the layouts of release_10 (``make
check-chains``), and ``make shift-sim`` shifts a pattern through all 36
chains of those netlists with the stagger. A full load takes 1,322 shift
cycles of 10 ns. The interface page, section Test, gives the counter's
start and the chain pattern.

Timing models
-------------

Each model is written in a session of its own with one corner's libraries,
the routed SPEF and propagated clocks, from the functional constraints
without their driving cells, because your cells drive the ports. The top's
models take the tile's models of the same corner.

The models cover functional mode at SS, TT and FF. They leave out the
following:

- shift mode, which you time with ``LEVEL_shift.sdc`` on the netlist
- path exceptions with ``-through`` or ``-to``, so the reset and crossing
  bounds inside the cluster are not in the arcs, which makes a model
  somewhat tight
- wire corners, since the SPEF is the same at every corner
- crosstalk, whose bound is given under Crosstalk below

The SRAM has a typical timing view only. Every arc of a tile's model that
passes through an SRAM, and every figure built on one, is an estimate.

The port budgets of ``LEVEL_func.sdc`` count from the mean clock arrival at
the level's registers and name one register's clock pin as the reference.
They are the budgets the cluster was built to. Your own constraints at the
chip should time the cluster's ports through the model.

Crosstalk
---------

Neither level is repaired for crosstalk by the router, whose own cures
stay off. ``make xtalk-timing`` bounds the effect instead: it times each
level alone and the flat design in both modes from the routed SPEF, with
the coupling capacitance counted twice for setup at SS and not at all for
hold at FF. Each level's ECO carries the same bound in scenes of its own.
The tile's ECO speeds up the cells on paths within 5 ps of the bound,
SLVT twins of the same size first, since the tile sits at the top of its
utilization band. The top's ECO sizes up the spine's drivers, spaces out
long nets on failing paths (port nets excepted), buffers an input pin
beside the pin where its buffer stands far inside and its paths have
little setup, buffers a tile output beside its pin where it drives a long
wire on a failing path, puts delay cells on pins that miss hold under the
bound, on the early branch of the path where none fits at the pin, and
gives back hold pads on paths that miss setup.

Release_10 reads:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at SS, coupling twice (ps)
     - Hold at FF, no coupling (ps)
   * - Tile, func
     - +5.1
     - +0.8
   * - Tile, shift
     - +5,342
     - +0.8
   * - Top, func
     - -5.5 (pending)
     - +5.9
   * - Top, shift
     - +1,674
     - +4.3
   * - Flat, func
     - -19.2 (pending)
     - +5.9
   * - Flat, shift
     - +1,603
     - +2.8

Every hold is met under the bound, and so is the tile's setup. Setup
still misses in functional mode at the top and in the flat design. At the
top, the misses are the distributor's data registers into the tiles' load
inputs, whose long spine wires couple for most of their capacitance. Flat,
they are result words, whose output budget counts from the mean arrival
over every register; the worst by far, ``result_data[281]`` at -19.2 ps
(the next -4.1 ps), is driven by an OAI21x1 over 57 um of wire into its
output buffer. Both stand in the pending list. If
your chip's noise analysis is stricter than this bound, or your
``ingress_valid`` arrives later than the constraints' 40% of the period,
include the cluster's netlist and SPEF in it.

Port timing of the model against the netlist
--------------------------------------------

``make handoff`` times the top's ports at SS and FF, once from its own model
in a shell and once from its netlist with its SPEF and the tile's models.
Both take the same port constraints, with the BUFx4 driving cell on every
input, counted from the clock edge at the port, so each slack below includes
the whole clock insertion and only the difference between the two views
matters. Lead is the model's slack less the netlist's, and a negative lead
is the model's pessimism. ``make handoff`` fails if the lead of any group
is over +2.0 ps. The figures come from ``make handoff`` in release_10.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup lead at SS (ps)
     - Hold lead at SS (ps)
     - Setup lead at FF (ps)
     - Hold lead at FF (ps)
   * - ``ingress_valid``, ``ingress_data``
     - +1.1
     - -1.6
     - +1.3
     - -2.0
   * - ``ingress_ready``
     - -2.4
     - +1.1
     - -2.2
     - +1.2
   * - ``result_ready``
     - +1.1
     - -1.3
     - +1.5
     - -1.8
   * - ``result_valid``, ``result_data``, tag, block, mask
     - -2.0
     - +0.8
     - -1.8
     - +1.1
   * - ``ring_in_valid``, ``ring_in_flit``
     - -1.2
     - -1.5
     - -0.6
     - -1.9
   * - ``ring_out_valid``, ``ring_out_flit``
     - -2.0
     - +1.0
     - -2.1
     - +1.1
   * - ``rst_n``, ``ring_rst_n`` (bounded, no hold check)
     - -1.2
     - no path
     - -1.3
     - no path
   * - ``scan_in`` (idle in this mode)
     - +1.1
     - -1.3
     - +1.5
     - -1.8
   * - ``scan_out``, ``scan_clk_out`` (held at 0, no path)
     - no path
     - no path
     - no path
     - no path

The model is at most 1.5 ps optimistic in any group (``result_ready`` and ``scan_in``, setup at FF). Most of the small
leads come from the clock input, whose 80 um wire the model puts on the pin
as a lumped load. In release_3 the driving cell was 2.4 to 2.9 ps slower there than on
the routed wire at SS, which delays the model's clock, so its input setup
and output hold are slightly optimistic and its output setup slightly
pessimistic.

Long input wires
~~~~~~~~~~~~~~~~

In release_2's layout some ingress inputs reached their input buffer over
up to 120 um of wire (``ingress_data[469]`` had 27 fF and 3.5 kOhm). The
model as written puts the whole wire on the pin, so the driving cell saw
27 fF at once and took 38.8 ps at SS, against 24.4 ps on the routed wire,
whose resistance hides the far part. The clock input and the hold arc give back 4.2 ps of that,
which left the ingress hold 10.2 ps optimistic at SS in release_2's
hand-off. Port by port it was up to 16.8 ps optimistic at SS and 7.6 ps at
FF, where the group showed -1.0 ps only because its worst ports differ
between the two views.

Each input's hold arcs in the top's models are therefore raised by the
driving cell's delay into its lumped wire less its delay into the routed
one, measured in the session that writes the model. On release_2's layout
that was up to 30.9 ps at SS (``ingress_data[362]``), and port by port no
input of the corrected model was more than 1.6 ps optimistic at either
corner. On the longest ingress wires its hold was up to 10 ps pessimistic,
because the lumped wire also gives the pin a sharper edge, and its setup up
to 23 ps pessimistic at SS. In release_10's layout the correction is at
most 2.0 ps at SS and at FF (``ring_in_flit[30]``). Setup keeps the lumped delay, which is the later
one.

The correction is measured with the BUFx4 driving cell of the constraints.
A weaker cell loses more delay to a lumped wire, and with BUFx2 one ingress
input came out 2.2 ps optimistic at SS. If you drive the ingress inputs
with a cell weaker than BUFx4, you should time their hold from the netlist
and its SPEF. ``port_timing.txt`` in the top's folder gives each figure
with both slacks and the worst port.

1.6 GHz grade
-------------

The 1.6 GHz grade is the same block in the same outline, with the same
pins, pin order, supplies and bumps. Only ``clk`` changes, to 625 ps, and
with it every budget that is a share of its period. ``make handoff
GRADE=1g6`` writes the grade's views into ``build/handoff_1g6``, with the
same files and checks as above. The figures below come from release_10.

The grade's tile is signed off; its top is not, and one miss reaches the
chip. The top misses setup at SS by 34.3 ps behind ``ingress_valid``.
Until the ingress decisions are decoded
a cycle ahead, the memory controller must deliver ``ingress_valid`` within
215 ps of the cluster's mean clock arrival at SS, 34% of the period instead
of the 40% that the port budget gives. The other ingress and result ports
meet their budgets. The tile's static drop at 1.25 times the heaviest load
is 0.30% of VDD and 0.32% of VSS in sign-off, within its 0.4% share.

Core clock insertion delay and skew over every register of the flat
design:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, shortest (ps)
     - Insertion, longest (ps)
     - Skew (ps)
   * - SS
     - 527.4
     - 580.5
     - 53.1
   * - TT
     - 410.0
     - 459.1
     - 49.1
   * - FF
     - 346.5
     - 395.2
     - 48.7

The longest insertion is 63% of a core period at FF and 93% at SS, so a
port's budget counts from an edge most of a period after the clock pin's.

Port budgets of the top at 625 ps, counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the cluster (ps)
     - Inside the cluster (ps)
   * - ``ingress_valid``, ``ingress_data``, ``ingress_ready``
     - 250
     - 375
   * - ``result_*`` and ``result_ready``
     - 312.5
     - 312.5
   * - ``ring_*``
     - 4,000
     - 4,000

The grade's model leads its netlist by at most 1.4 ps in any
port group (``port_timing.txt``), and its hold correction for long input
wires is at most 2.6 ps (``ring_in_flit[14]``). Its own drop of the top in functional
mode at 1.25 times the load is 1.66% of VDD and 1.30% of VSS, against the
top's 2.5% share, and in shift 0.26% and 0.27%, against its 2.0%; of the
tile, 0.33% and 0.31% in functional mode, against 0.5%, and 0.05% and
0.04% in shift, against 0.4%. The maps are in
``ir/`` of each level's folder as for the 1.5 GHz grade.
