xtalk_4: the top on the new tile under the crosstalk bound
==========================================================

The tile's crosstalk ECO (``runs/xtalk_2.rst``) changed sixteen cells and
so the tile's views, which the top's synthesis, floorplan and every later
stage read. The top was built again on them from synthesis, at the thread
counts of ``make signoff-layouts``.
Its layout came out differently from release 1.2's: as routed, before
its ECO, it read -22.4 ps of normal setup at SS (release 1.2: -21.0 ps)
and -178.5 ps under the bound (release 1.2: -111.1 ps). Global routing
left 14 tracks of overflow on 14 edges, all inside stop A, and the
detailed router cleared them.

The ECO changes of ``runs/xtalk_3.rst`` were made on release 1.2's top.
This record follows the ECO on the new layout. Figures marked "ECO" are
the ECO session's own timer at the end of its second round; "top" and
"flat" are the sessions of ``make xtalk-timing`` on the result.

Runs
----

=================================  ==========  ==========  ==========  ==========
Figure                             run A       run B       run C       run E
=================================  ==========  ==========  ==========  ==========
normal func setup, ECO timer (ps)  -4.1        -3.7        -3.5        +3.1
top func setup, x2 (ps)            -27.1       -14.9       -13.7       -12.2
top func hold, x0 (ps)             +7.2        +7.2        +5.2        +4.7
top shift hold, x0 (ps)            +2.9        +3.7        +2.8        +3.1
flat func setup, x2 (ps)           -15.8       not run     -8.1        -11.5
flat shift hold, x0 (ps)           not run     not run     not run     +1.1
=================================  ==========  ==========  ==========  ==========

Run A is release 1.2's ECO on the new layout. Normal setup misses by
4.1 ps on ``result_ready`` into the merge's read selects, which sign-off
would fail. The path carries two delay cells, the port's own buffer taken
down to ``HB1xp67`` (47 ps at SS) and a hold pad ahead of the register
(26 ps), while the same endpoints keep 20 to 35 ps of hold at FF in both
modes. Under the bound the same path misses by 27.1 ps.

Run B takes the hold changes of ``runs/xtalk_3.rst`` and adds a step that
gives back delay on paths that miss setup: each delay cell on such a path
takes a plain buffer where the endpoints it drives keep 2 ps of hold in
every scene. It swapped six cells in the first round, and lifted the
bound from -27.1 to -14.9 ps, but the second round's hold repair took
normal setup from +3.4 to -3.7 ps again.

Run C takes the remaining changes of ``runs/xtalk_3.rst``, lets the step
take pads out altogether, and lowers the hold repair's margin from 5 to
2 ps. The second round's sizing left 0.7 ps of normal hold at FF on
paths that it had sped up, and the hold repair's 57 pads on those paths
cost 7 ps of setup (+3.5 to -3.5 ps).

Run D stopped with an internal error: a pad taken out for one endpoint
left the paths found before it for other endpoints stale. The step now
finds each endpoint's path again when its turn comes. The same run tried
one more step, a clock buffer ahead of a register that misses setup from
an input, since the distributor's registers take the clock 70 ps before
the mean arrival from which the input delays count. It gained 19 to 24 ps
of setup at eight registers, but the hold of the whole design at FF fell
from +5.7 to -2.9 ps, because each changed clock net lost its extracted
wires until routed again. The step was dropped.

Run E keeps a size in the bound's sizing only while the cell's pins keep
2 ps of hold in every scene, or what they had. The second round then
needed no pads on the sped-up paths, and normal setup ended at +3.1 ps in
the ECO's timer. This is the ECO as committed (eed9874). Every hold under
the bound is met, at the top (+4.7 and +3.1 ps) and flat (+4.7 and
+1.1 ps), and so is the tile's setup (+6.8 ps).

What is left
------------

Setup under the bound misses at the top alone by 12.2 ps and flat by
11.5 ps::

    top   ingress_valid -> u_distributor.count_q[10]      -12.2
    top   ingress_valid -> u_merge.page_info[*][*]          37 of the 88 endpoints
    top   u_distributor.data_q -> u_tile_6/load_data         12 of the 88
    flat  u_core_reset.stage[1] -> ingress_ready           -11.5   (25 endpoints)
    flat  u_merge.slot_word[0][209] -> result_data[209]     -3.5

Of the top's 88 endpoints, 72 are reached from ``ingress_valid`` (the
merge's page information, the distributor's counts, credits and masks,
the descriptor FIFO's read pointer) and 14 are the distributor's data
copies into tiles 6 and 1. The ingress paths run from the west pins
through up to 14 levels of credit and count logic, every cell SLVT at its
best size, into registers that take
the clock 70 ps before the mean arrival over every register, from which
the input delays count. Flat timing counts the same inputs from its own
mean, which lies later, and reads them as met. Its misses are outputs
instead, whose budget counts from the same mean: the core reset
synchronizer's output into ``ingress_ready`` and a few result words.
Giving those registers more clock insertion is the next step, in the
clock tree itself rather than by buffers in the ECO, where the changed
clock nets lose their extracted wires until routed. Both misses stand in
``signoff/pending`` under ``xtalk-timing-top_func_slow`` and
``xtalk-timing-flat_func_slow``.
