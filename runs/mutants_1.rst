mutants_1: the survivors of release_7's mutation checks
=======================================================

Sign-off's mutation check left four survivors in the tile's control draw
and five in the top's wide draw at release_7 (commit 3a598bd), with both
scores over the bar. Each survivor was read against the RTL and the
interface page. Two now fail new bench runs. The other seven change no
value that any port or documented register can show, for the reasons
below, and no run is written for them.

Each kill was shown on a copy of the RTL with the one register's logic
changed as the check describes, built with ``tb/run.sh``. The same run
passes on the true RTL at 666.67 and 625 ps. Sign-off runs both new runs
among its twelve bench runs (``designs/*.json``) from commit 1d6c384 on.

Runs that kill
--------------

.. list-table::
   :header-rows: 1

   * - Draw, survivor
     - Change
     - Run
     - On the changed RTL
   * - tile control 107, ``scu_tile_ring.sv:332``
     - ``bist_seen`` takes the request whenever ``bist_start`` is low,
       also while a march runs, so a start accepted during a march from
       before ``ring_rst_n`` is lost
     - ``bist_restart``: starts a march on tile 0, pulses ``ring_rst_n``,
       starts again, and expects the second march to be reported done,
       passed, no earlier than one and a half march times after the first
       start
     - ``BENCH FAIL at 23507.300 ns: BIST on tile 0 not done 19464 ns
       after its start (STATUS 00000002)``
   * - tile control 108, ``scu_reset_sync.sv:22``
     - the tile's ring reset synchronizer passes the raw ``ring_rst_n``
       in functional mode, so the tile's core side sees the release up to
       two ring cycles early
     - ``ring_release``: after two pages through tile 0, six releases of
       ``ring_rst_n`` at three phases; a read of ``STATUS`` or ``PAGES``
       served on R5 must return 0 and one served on R6 the kept value
     - ``BENCH FAIL at 1667.300 ns``: the read served on R5 returns
       ``5c560000`` (the kept tag), expected ``00000000``

Without the change, the two runs pass in 19,924 and 6,905 core cycles at
666.67 ps.

Survivors with no visible change
--------------------------------

- Tile control 96, ``scu_addr_gen.sv:251``, the reset of ``buffer_tag[1]``
  removed. The tag reaches the ports only as the tile's ``STATUS`` tag,
  taken from ``buffer_tag[scan_pointer]`` when a page starts its scan.
  ``scan_pointer`` reaches 1 only after buffer 0's page, and the tile's
  port rules put the second ``load_start`` after a reset, which writes
  ``buffer_tag[1]``, ahead of that page's words. The stale value is
  always written over before it is read.
- Tile control 109, ``scu_bist.sv:61``, ``element`` resets to 4. The march
  state is entered only from the drain state, on the edge that sets
  ``element`` to 0, and ``bist_data`` and the expected read value count
  only during the march.
- Top 6, ``scu_bist.sv:145`` in tile 2, ``check_value[1]`` resets to 1. It
  is compared with read data only when ``check_valid[1]`` is set, which
  the same reset clears, and the first edge after the reset writes it
  from ``check_value[0]``. The tile's RTL has no scan chain, so shift mode
  cannot show it either.
- Top 12, ``scu_top.sv:478``, ``scan_en`` stuck at 1 on the scan output
  gate of chain 3. In the RTL the gate's other input is tied low, since
  the chains are stitched into the layout, so ``scan_out[3]`` is 0 in
  every mode with or without the change. The netlist's stitched chain is
  covered by the shift simulation.
- Top 7, ``scu_xing_reset.sv:36``, ``held[1]`` of the top ring's count
  copy reset unit stuck at 1. The ring side then clears on R1 of a
  ``ring_rst_n`` fall instead of R3. Nothing reads the copies or the
  acknowledge toggle between the two: ring input is ignored from R1, the
  node is held in reset for at least 8 ring cycles, and the merge sees the
  ring reset through its own synchronizer before the changed toggle
  arrives, so it ignores it.
- Top 26, ``scu_tile_ring.sv:235`` in tile 5, the ring side takes the BIST
  acknowledge while stopped. The ring side is stopped without clearing
  only on R1 and R2 of a ring reset, and on the two edges after ``rst_n``
  rises while the ring reset is low. In the first case the clear on R3
  writes the flag over before any reader, all of which are gated by the
  stop, and in the second both toggles are already 0.
- Top 107, ``scu_xing_reset.sv:38`` in tile 7, the core side's reset count
  starts at 2. The core side then clears 46 core cycles after ``rst_n``
  falls instead of 48, at least 28.75 ns at 625 ps. Its only reader is
  the ring side while it runs, and that side sees the core reset within
  two ring edges and stays stopped until after ``rst_n`` rises, by which
  time both versions hold the same cleared values.

For the last three, a copy of the bench that runs each changed register
beside the true one, and fails when the two differ on a cycle where the
design reads the value, saw the registers differ on up to 162 edges and
no difference read, over a sweep of ``ring_rst_n`` around tile 5's BIST
acknowledge, ``rst_n`` on tile 7 during traffic and BIST, and the runs
``core_reset``, ``ring_reset``, ``both_resets``, ``reset_ports``,
``reset_tiles``, ``bist_reset``, ``crossings`` and ``ring_release``. That
copy is not kept.

In release_8 (``runs/release_8.rst``), whose sign-off runs the two new
runs, the tile's control draw caught 18 of 20 and left survivors 96 and
109, and its wide draw caught all 30. The top's draws left the same five
survivors as in release_7 (26 of 30 and 19 of 20), the five above.
