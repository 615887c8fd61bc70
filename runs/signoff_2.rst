signoff_2: whole sign-off runs of both levels
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from commit
f87ec25, and the top again through its ECO at de376b0, and ran the command
on each level in turn.

Tile
----

::

    PASS  crossings    11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row scu_tile:record: remove the row
    SIGNOFF FAIL scu_tile (not signed off): 27 passed; failed: record
    figures: setup_slack_ns=0.044312 hold_slack_ns=0.003932 power_mw=51.191
             cell_area_um2=4042.2 synth_cells=20447

Every check passed. The run wrote runs/signoff.csv itself, which made the
pending row for the record stale, and a stale row fails. With the row gone,
a second whole run on the same layout gave::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS scu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The first whole run of the top stopped early, since two checks had already
failed on the layout:

::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 10646 crossings with no [[crossing]] entry
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ingress_data[27]

The crossings were the descriptor FIFO's pointers and entries, the hold
levels, the count copy and the resets, and are now listed with their
schemes. The flow's setup repair had taken out the input buffer of
``ingress_data[27]``, and the ECO now puts one back beside any port pin that
meets logic. The second whole run, on the layout of de376b0:

::

    PASS  crossings    11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.026049 ns (at least 0), result_ready to
            u_merge.output_word[373]$_SDFFE_PP0P_/D; 242 of 15268 endpoints miss
    FAIL  gatesim      23 of 24 items passed
            fail final/test=both_resets: fails from seed1, seed2, seed3, ones:
            BENCH FAIL at 32838.642 ns: result word changed before it was taken
    OPEN  mutants      2 of 3 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 24.744, 27.22] lies on no wire of VDD
    FAIL  levels       0 of 1 items passed
            fail scu_tile: build/signoff/scu_tile/report.json says FAIL
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL scu_top (not signed off): 24 passed; failed: gatesim, ir, levels; open: mutants, slack
    figures: setup_slack_ns=-0.026049 hold_slack_ns=0.0069 power_mw=453.95 cell_area_um2=5266

The gate-level failure was the bench's: in shift mode with ``rst_n`` high,
the stitched chains move every register behind the handshake ports, and
the bench took the moving valid and data for transfers. The RTL has no
chains, so it passed there. The bench now takes no transfers in shift mode
(commit a624756). The drop could not be solved because the committed bump
feed points came from the die before the tile grew by 1.6 um; they were
written again from the floorplan (commit adb9652). The levels check read
the tile's failing report. A run of the two mended checks on the same
layout:

::

    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    (worst drop 1.32% VDD, 1.25% VSS, against the top's 2.0% share)

A second whole run of the top, on the same layout with the tile's passing
report beside it:

::

    PASS  crossings    11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    OPEN  slack        41 of 42 items passed
    OPEN  mutants      2 of 3 items passed
    SIGNOFF OPEN scu_top (not signed off): 28 passed; open: mutants, slack

Both open items stand in ``signoff/pending``: setup at SS on ``result_ready``
(-26.0 ps, 242 endpoints; see top_eco_1) and the mutant score (83.3%). The
rule check took 67 of the run's 68 minutes.
