top_overflow_1: the top's global-route overflow
================================================

The global route of the top in release_2 ended with 50 tracks of overflow
on 50 gcell edges, each short by one track. The detailed router cleared
them, but it started from 4,008 violations in its first pass. The edges lay
in three places: along stop B's east end (x = 427 to 431 um), at the
spine's west corners (x = 25 to 40 um, near both spine edges) and in stop
A's top rows (x = 54 to 222 um). Every one of them was a horizontal edge.
Two earlier attempts had changed the tracks held back on M4 and M6 and the
length of stop B's region. This run changed the west pins and the
membership of stop B's group, and was carried from the floorplan through
the ECO.

Cause
-----

The demand behind each place was read from the global routes of
release_2. For each gcell the routed segments of M2, M4 and M6 that
cross it were counted and drawn as a map, and the nets that cross a given
x were traced through their buffers to the registers, ports and tile pins
at their ends.

Stop B's east end was a wall in that map. Inside the spine, 2,172 horizontal
segments crossed x = 431 um, against 1,089 at x = 250 um and 860 at x = 500
um. Over half of the 2,890 crossings there belonged to the nets that feed
stop B's own registers. The floorplan builds stop B's group by tracing
forward from its registers, so the gates in front of them, the reset gating
of the 512 load bits among them, are traced as stop A's logic and join no
group. The placer keeps every cell that is not a member out of a region, and
these gates stood in a line along the region's east face while their
registers filled its last 20 um::

    u_stop_b.load_data[0]  register  (410.9, 167.7) um
    _29575_ (AND2)         its gate  (431.6, 163.9) um
    buffer driving the gate          (307.0, 169.3) um

Each load bit therefore crossed the face three times: east into its gate,
back west to its register and east again to the far tiles.

The west corners took the ports beyond the spine's height. The 1,233 west
pins alternated M4 and M6 at 0.096 um, so they spanned 118 um of edge
against the spine's 54 um. Of them, 335 ingress pins lay above the spine
and 335 result, ring and scan pins below it. Their wires came down or up the
strip and turned into the spine's outer rows, which also carry stop A's
links to the pins of tiles 0 and 7. At x = 30 um, M4 was close to full in
most rows of the spine.

Stop A's top rows followed from the same pins. The ingress pins above the
spine drew the distributor's data registers into the spine's top rows and
into the strip above it (y = 184 to 207 um). Their 512-bit links to tiles
0, 1, 6 and 7 and to stop B then ran along those rows beside tile 0's
bitmaps.

Fix
---

Two changes went into one run.

- ``flow/scu_top/place_stop_b.tcl`` adds to stop B's group, before global
  placement, every gate whose loads all lie in the group, walking back
  from its registers. It added 809 gates (795 AND2, 12 NOR2 and 2 tie
  cells). No gate that also feeds other logic is taken.
- The west pins take every second track of M4 and M6 (0.096 um apart on
  M4 and 0.128 um on M6), skip the rows of the M6 supply straps and keep
  their order. The 1,059 ports of the core clock now run from y = 190.764
  to 128.940 um, centred on the spine, and the ring, scan and test ports
  follow down to y = 118.764 um. The whole edge is 72 um instead of 118 um.
  The Integration page, section Outline and pins, gives the new places.

The spine's buses were not given layer pairs of their own. Every edge
that overflowed was full in the sum of M2, M4 and M6, so holding nets to
some of those layers would add no capacity there.

Results
-------

The placed pins match the pin file to the nanometre, and both sign-off
checks pass::

    pass  every pin stands exactly where flow/scu_top/pins.tsv puts it
    PASS  slack        42 of 42 items passed, 406 s
    PASS  routing      5 of 5 items passed, 876 s
    figures: wire_length_um=9.2729e+05 period_ns=0.66667 setup_slack_ns=0.006903 hold_slack_ns=0.007898

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - This run
   * - Global route overflow, first routes (tracks)
     - 136,819
     - 81,820
   * - Global route overflow at the end (tracks on edges)
     - 50 on 50
     - 8 on 8
   * - Detailed route, violations of the first pass and at the end
     - 4,008 and 0
     - 156 and 0
   * - Routed wire length
     - 968,270 um
     - 926,950 um
   * - Routed segments across x = 431 um, all layers
     - 2,890
     - 1,318
   * - Setup func SS at global route
     - +2.1 ps
     - +2.6 ps
   * - Hold at global route, func FF and shift FF
     - +4.7 and +2.2 ps
     - +6.0 and +5.3 ps
   * - Setup func SS, ECO's own timer after its last round
     - +5.2 ps
     - +5.1 ps
   * - Setup func SS (sign-off's slack check)
     - +8.5 ps
     - +6.9 ps
   * - Hold func FF (sign-off's slack check)
     - +7.4 ps
     - +7.9 ps
   * - SLVT share of the top's cells after the ECO
     - 11.5%
     - 11.9%
   * - Top cells at global route, hold buffers
     - 33,105, 1,550
     - 31,735, 1,613

Setup at sign-off is 1.6 ps lower. The worst path of both runs leads from
a scan input port, with half the period outside, to a scan input of stop
A's first chain flop through the hold buffers that the repairs put there
(``scan_in[1]`` to ``u_merge.landing[7][85]`` before,
``scan_in[0]`` to ``u_distributor.data_q[99]`` now). Its slack is what the
ECO's setup repair leaves at its own margin, which is the same in both
runs.

In the new map the wall at stop B is gone (1,029 segments inside the spine
cross x = 431 um) and stop A's cells have moved east. Its first 20 um of
spine hold 12% to 21% of their area in cells, against 46% to 58% before,
and it now reaches x = 160 um.

Remaining overflow
------------------

Eight edges stay short by one track, all in stop A, where the spine's rows
are 50% to 63% full of cells. Three lie at x = 68 to 71 um in the spine's
bottom rows. They carry the output ports' wires, whose port buffers stand
inside stop A (half of them east of x = 80 um), tile 7's bitmaps, and the
ring hop from tile 6 to tile 7 along tile 7's edge. Four lie at x = 106 um
and one at x = 141 um in the top rows, under the distributor's links to
tiles 0, 1, 6 and 7 and tile 0's bitmaps. The port buffers and stop A's
density were not changed here.

Not run here: the whole sign-off, DRC, LVS, the static drop, flat timing
and the hand-off. Stop A's cells moved, and its top rows were the place of
the worst drop in release_2, so the drop must be read again before a
release. The routed wire length (4.3% shorter) and the setup slack now
differ from release_2's recorded sign-off figures by more than the record
check's 2%, so that check fails until the next release records them.

The run was made twice from the floorplan, the second time from the
committed files. The second gave the same final DEF to the byte, and
sign-off's slack and routing checks passed on it again with the same
figures.

Run times at 4 threads: floorplan to global route 5 min 2 s, detailed
route to the ECO's GDS 6 min 3 s, and sign-off's slack and routing
checks 14 min 37 s together (406 s and 876 s).
