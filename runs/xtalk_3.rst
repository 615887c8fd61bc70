xtalk_3: the top's ingress pins under the crosstalk bound
=========================================================

In release 1.2 the top alone misses the crosstalk bound of ``make
xtalk-timing`` in three of its four sessions. Hold at FF without coupling
fails on two ingress pins into ``u_distributor.data_q`` (-5.3 ps in
functional mode, -13.9 ps in shift), and setup at SS with the coupling
counted twice fails on paths from ``ingress_valid`` into
``u_merge.page_info[3]`` and ``u_distributor.credits`` (-4.2 ps). This
record follows four changes to the top's ECO (``flow/scu_top/eco.tcl``).

Every run starts from release 1.2's routed top (commit 78763e4, base flow
variant) and redoes only the ECO, ``make scu_top-eco THREADS=4``, with the
ECO script of the commit that each section names. The four top sessions
(``make xtalk-session-top_*``) then read the ECO's new extraction. The
tile, its build and its bound models are those of release 1.2.

Why hold repair stops on the ingress pins
-----------------------------------------

The ECO's hold repair already times the bound's FF scenes. Its last line
names ``data_q[40]`` at -16.6 ps, which only the shift mode's bound scene
reads, and it ends by warning that some hold checks stay short. The delay-cell step after it also
searches every scene, since a search that names no scene covers them all
(checked against each scene alone on the same layout). Both give up for
the same reason: a delay cell on these pins costs more setup under the
bound than the pin has.

The slack at ``u_distributor.data_q[40]`` in each of the ECO's scenes, on
release 1.2's layout:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +104.4
     - +59.7
   * - func, FF
     - +237.4
     - +13.9
   * - shift, SS
     - +4,687.7
     - +40.6
   * - shift, FF
     - +4,829.8
     - +5.5
   * - func, bound SS (coupling twice)
     - +34.3
     - +99.1
   * - func, bound FF (no coupling)
     - +272.9
     - **-8.1**
   * - shift, bound SS
     - +4,617.3
     - +79.9
   * - shift, bound FF
     - +4,865.4
     - **-16.4**

Only the bound's two corners squeeze the pin. Its input buffer
``input391`` (BUFx2, RVT) stands at the pin, 14.6 um of port wire from
it, and drives 65.7 um of wire to the AND gate beside the register. That
wire is 6.7 fF without coupling and 23.3 fF with it counted twice, so the
weak buffer and the gate behind it are slow late and fast early::

    late, func SS, coupling twice (slack +36.4 ps)
         1    2.7   20.2    5.8  895.5 ^ ingress_data[40] (in)
         1   23.3  187.9   97.0  992.5 ^ input391/Y (BUFx2_ASAP7_75t_R)
         1   15.0  122.4  128.9 1121.4 ^ _27601_/Y (AND2x2_ASAP7_75t_R)

    early, shift FF, no coupling (slack -13.9 ps)
         1    1.9    8.1    1.6  339.5 v ingress_data[40] (in)
         1    6.7   22.5   18.7  358.2 v input391/Y (BUFx2_ASAP7_75t_R)
         1    4.4   16.5   28.5  386.7 v _27601_/Y (AND2x2_ASAP7_75t_R)

A delay cell ahead of the pin costs about 2.5 times more setup in the
bound's SS scene than it gains hold in its FF scene. BUFx2 and HB1 gained
17 ps of hold and cost 43 to 44 ps of setup, HB3 gained 35 ps and cost
90 ps, so none fits in the 34 ps that the pin has. ``data_q[438]`` is the
same case with its buffer 85 um from the pin: 87.9 um of port wire
(7.7 fF, 33.1 fF with the coupling twice) behind the outside driver, and
the BUFx2 then takes 101.4 ps on a 140 ps input slew, which left 4.8 ps of
setup against 7.9 ps of missing hold.

The cure is to size the cells on the pin's late path within their own
threshold voltage. On release 1.2's layout, BUFx12f and AND2x4 in place of
BUFx2 and AND2x2 took ``data_q[40]`` from +34.3 to +63.4 ps of setup under
the bound with an HB3 in place, and ``data_q[438]`` to +13.2 ps with an
HB2, while both kept 7 to 10 ps of hold in every scene. A move of the
input buffer to its pin could not be judged in the same session, since
the moved port net kept its old wire in the estimate (setup fell to
-150 ps there), so it was not pursued.

Attempt 1: delay cells after sizing, and the end registers (commit b6aa114)
---------------------------------------------------------------------------

The delay-cell step now tries BUFx2 and HB1 to HB4 at each pin that misses
hold in any scene, and keeps the first that leaves 2 ps of hold and of
setup in every scene. Where none fits, the cells on the pin's latest path
take the larger size of their own threshold voltage that gives the pin the
most setup, and the cells are tried again. The bound's setup sizing also
tries the register at the end of each failing path. On release 1.2's
layout the SLVT twin of the end register gained 4 to 13 ps on 40 of the
50 failing endpoints (``page_info[3][8]`` from -6.3 to +5.2 ps).

The first round sized nothing on the pins' paths, and the second round
mended ``data_q[40]`` and ``data_q[438]`` with 3 to 6 ps to spare. Hold
under the bound improved, but setup became worse, on the ingress valid
nets that the ECO routed again (the port net from 11.4 to 15.9 fF and its
buffer's net from 13.8 to 21.8 fF with the coupling twice)::

    ingress_valid (in)                        15.9 fF   28.9 ps
    input559/Y (BUFx12f_ASAP7_75t_SL)         21.8 fF   33.2 ps
    u_distributor.credits[4][1]/D             -13.1 ps slack

Attempt 2: the latest path by slack (commit 1f044cb)
----------------------------------------------------

The path ahead of a missed pin was the first that the search returned,
which at the distributor's data register is the reset input's max delay
path, so the first round sized the reset tree and not the ingress cells.
Sorted by slack, the first round mended all three ingress pins::

    ECO delay cell HB3xp67_ASAP7_75t_R ahead of u_distributor.data_q[40]$_SDFF_PP0_/D: hold 7.1 ps, setup 61.0 ps
    ECO delay cell HB2xp67_ASAP7_75t_R ahead of u_distributor.data_q[438]$_SDFF_PP0_/D: hold 8.8 ps, setup 3.0 ps
    ECO delay cell BUFx2_ASAP7_75t_R ahead of u_distributor.data_q[481]$_SDFF_PP0_/D: hold 2.5 ps, setup 8.3 ps
    ECO no delay cell fits ahead of u_merge.landing[6][53]$_SDFFE_PP0P_/SI: hold -2.4 ps, setup 7.3 ps

After routing, ``data_q[40]`` keeps +22.9 ps of setup under the bound and
+28 ps of hold in shift at FF. One scan input is left. Its path to
``landing[6][53]`` ends on 124.9 um of wire from ``load_slew16228``, which
takes 16.6 ps without coupling and 66.3 ps with it twice (199 ps of slew
at the pin), so a delay cell there costs too much setup again::

    scan_in[3] (in)                           0.6 ps
    hold27848/Y (HB2xp67_ASAP7_75t_R)        24.1 ps
    input642/Y (BUFx6f_ASAP7_75t_SL)         10.6 ps
    load_slew16228/Y (BUFx12f_ASAP7_75t_SL)  14.3 ps
    u_merge.landing[6][53]/SI                16.6 ps   -0.6 ps slack

Setup under the bound came back to -4.1 ps on 15 endpoints, the same
ingress valid paths as in release 1.2.

Attempt 3: spacing in every round but the last (not kept)
---------------------------------------------------------

The ECO ran in three rounds, and the first two gave the spacing rule to
the long nets of paths still failing setup and to the long nets on the
latest path of each pin that no delay cell mends. The scan input's
124.9 um net was spaced in the first round, and the second round's hold
repair then mended the pin, so every hold session passed. The five nets
spaced in the second round moved their neighbours, however, and the third
round read normal setup at -1.4 ps as routed (+9.4 ps after the second
round). Its sizing took that back to 0.0 ps in the ECO's own view, but
under the bound setup ended at -13.9 ps on 124 endpoints. The Makefile
change for the third round was dropped with it.

Attempt 4: spacing for the squeezed pins in the first round (commit bb23cc8)
----------------------------------------------------------------------------

The scan input's case needs its late wire shortened, not its buffers
sized. Where no delay cell fits a pin in the first round, the long nets
(over 30 um, port nets excepted) of the pin's latest path now get the
spacing rule, as the failing setup paths' nets already do, and the
second round times them routed. Only ``net16228``, the 124.9 um net into
``landing[6][53]``, was spaced so, and the second round's hold repair
mended the pin::

    ECO no delay cell fits ahead of u_merge.landing[6][53]$_SDFFE_PP0P_/SI: hold -2.4 ps, setup 7.3 ps
    ECO 1 long nets on its latest path spaced out
    ECO after hold repair  shift bound setup   1686.3 ps slow, hold     0.2 ps fast

    scan_in[3] (in)                           0.6 ps
    hold27848/Y (HB2xp67_ASAP7_75t_R)        24.1 ps
    input642/Y (BUFx6f_ASAP7_75t_SL)         10.9 ps
    load_slew16228/Y (BUFx12f_ASAP7_75t_SL)  17.6 ps
    u_merge.landing[6][53]/SI                16.9 ps   +3.2 ps slack

Both hold sessions of the top now pass. Setup under the bound reads
-5.6 ps on 18 endpoints, the ingress valid paths again.

Result
------

.. list-table::
   :header-rows: 1

   * - Session (top alone)
     - Release 1.2 (ps)
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Attempt 4
   * - func, setup at SS, coupling twice
     - **-4.2** (39)
     - **-13.1** (83)
     - **-4.1** (15)
     - **-13.9** (124)
     - **-5.6** (18)
   * - func, hold at FF, no coupling
     - **-5.3** (1)
     - +7.1
     - +7.3
     - +7.1
     - +7.1
   * - shift, setup at SS, coupling twice
     - +1,708.8
     - +1,709.6
     - +1,709.4
     - +1,709.4
     - +1,709.4
   * - shift, hold at FF, no coupling
     - **-13.9** (2)
     - **-0.5** (1)
     - **-0.6** (1)
     - +3.3
     - +2.9

Failing endpoints are in parentheses.

Normal timing and cells of attempt 4's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
     - Attempt 4
   * - Top setup, sign-off's slack check (func SS)
     - 0 ps or better
     - +11.7 ps
     - +12.4 ps
   * - Top hold, sign-off's slack check (FF)
     - 0 ps or better
     - +7.2 ps
     - +7.0 ps
   * - Flat setup, func SS (``make flat-timing``)
     - 0 ps or better
     - +9.4 ps
     - +8.9 ps
   * - Flat hold, shift FF
     - 0 ps or better
     - +4.6 ps
     - +5.4 ps
   * - Core clock insertion at SS, flat
     - at most 650 ps
     - 541.9 ps
     - 542.4 ps
   * - Core clock skew at SS, TT and FF, flat
     - at most 120 ps
     - 29.8, 25.9 and 30.4 ps
     - 29.8, 25.9 and 30.4 ps
   * - SLVT share of the top's cells
     - at most 32%
     - 17.4% (5,681 of 32,734)
     - 17.6% (5,775 of 32,764)
   * - Hold buffers, share of cell area
     - under 7%
     - 3.90%
     - 3.93%
   * - Router violations after each ECO round
     - 0
     - 0
     - 0

Sign-off's check is ``signoff run signoff/scu_top.toml --only slack``,
which passed (setup and hold in both modes at SS, TT and FF). The port
nets keep their normal spacing, and the normal slack of the ports is in
the sign-off figures above. The ECO took 10.7 minutes in two rounds.

Under the bound, the flat design reads -35.7 ps of setup in func (the
tile's own misses, unchanged), +6.3 ps of hold in func (-10.5 ps in
release 1.2) and -1.6 ps of hold in shift (-18.4 ps). The flat shift misses
are five of the top's own pins, ``data_q[338]``, ``landing[6][53]``,
``data_q[484]``, ``data_q[436]`` and ``data_q[493]``, at -1.6 to -1.0 ps.
Flat timing counts their input delay from the mean clock arrival over
every register, the tiles' too, which comes 4.5 ps earlier there than in
the top with its tile models (333.4 against 337.9 ps at the pin of
``data_q[338]``).

What stays short
----------------

Under the bound, the top alone still misses setup in func by 5.6 ps on
18 endpoints (attempt 4), all on paths from ``ingress_valid`` to
``u_distributor.credits``, ``count_q`` and ``data_q[340]``, and to two
scan inputs of ``u_merge.landing``. The best figure was -4.1 ps
(attempt 2). The worst path::

    ingress_valid (in)                        12.3 fF   23.1 ps
    input559/Y (BUFx12f_ASAP7_75t_SL)         21.0 fF   30.7 ps
    _19996_/Y (INVx8_ASAP7_75t_SL)                       17.4 ps
    ...                                        nine more SLVT stages
    u_distributor.credits[4][1]/D                        -5.6 ps slack
    clock at the register 548.2 ps, at the input's reference 624.3 ps

Every cell on it is SLVT and at the size that leaves the most slack, the
end registers are SLVT since attempt 1, and the port net stays at normal
spacing. What limits it is the wire from the west pin (the port net and
the buffer's 43 um net) and the register's clock, which arrives 76 ps
before the mean arrival that the input delay counts from. The figure
moves by several ps with the routes of the ingress valid nets, which
every ECO round routes again around its own changes: -4.2, -13.1, -4.1,
-13.9 and -5.6 ps over the same paths. Each attempt changed the
following for it:

- attempt 1 tried the end registers' SLVT twins, which gained 4 to 13 ps
  on release 1.2's layout but was outweighed by the new routes;
- attempt 2 changed only hold and came back to -4.1 ps;
- attempt 3 spaced the nets of the still failing paths in a second round
  of three, which cost normal setup 11 ps as routed and the bound 9 ps;
- attempt 4 spaced one more net in the first round, for hold.

The next step is the ingress valid input itself, such as a placement of
its input buffer and first gates nearer the pin, which the ECO cannot
judge before the nets are routed. The flat shift hold misses of 1 to
1.6 ps need the top's pins to keep about 5 ps of hold under the bound
beside its tile models. A fifth run asked the delay cells for 6 ps of
hold on every pin under that figure. It was stopped in its first round,
which took about 5 s a pin and found no cell for ``data_q[481]`` at that
target, where attempt 4 had found one at 2 ps, so it has no result.

Not checked: no whole sign-off run was made on the new top, so its other
checks (the drop, the hand-off views, equivalence and the gate-level
runs among them) were not rerun. The tile and its bound models are
unchanged.
