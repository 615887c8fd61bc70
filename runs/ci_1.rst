ci_1: CI steps side by side
===========================

``make ci`` used to run its phases strictly one after another: the function
checks of both levels, then the flow of the tile and of the top with the
top's ECO and sign-off's layout and timing checks, then the early checks,
the own checks and the equivalence checks. Two runs on clean clones took
132.6 and 104.9 minutes on a loaded machine, against an aim of 30. Their
logs carry no clock, so the phase times below come from sign-off's own run
times and the equivalence checker's, and the rest of each run is the flows,
the own checks and the package install together.

Where the time went
-------------------

The function checks took 39 minutes in both runs, and nothing else ran
beside them, although they read only the RTL and the bench. The mutants
were the last check to end in each of their runs, for example::

    PASS  mutants      2 of 2 items passed, 1197 s     (tile, slower run)
    OPEN  mutants      2 of 3 items passed, 1652 s     (top, faster run)

Sign-off's layout checks took 17 to 47 minutes, most of it the top's
routing check, which runs its eight rule-check windows one after another
at four threads each::

    PASS  routing      5 of 5 items passed, 2054 s     (top, slower run)

The early checks, the own checks and the equivalence checks then each
waited for the phase before them, though each needs only the placed or the
finished layouts.

What changed
------------

Every step now runs under a small timer, which prints a ``ci-time start``
and a ``ci-time end`` line with the wall clock and the seconds since the
run began, keeps the step's output in ``build/ci/logs``, and shows the
last 40 lines of that log when the step fails. The run ends with a table of
every phase and step and a line such as ``steps: 24 passed, 0 failed``.
``grep '^ci-time'`` collects them.

The steps run under ``make -j`` in four lanes, each in its order, and each
step starts as soon as its inputs exist:

============  ================================================================
Lane          Steps (cores)
============  ================================================================
flow          tile flow (6), top flow with its ECO and bumps (4), the top's
              layout checks (6)
function      the top's function checks (8), then the tile's (5)
tile          four-state start (1) and the tile's layout checks (2) once the
              tile is routed; its early checks (2), floorplan (1) and
              equivalence (4) once the top's function checks end; shift
              simulation (1) and shift drop (4) once the top is routed
top           once the top is routed and its function checks end: the top's
              early checks (2), chains and cells (1), flat timing (4),
              equivalence of the top and the cases (4)
============  ================================================================

The flows keep their pinned thread counts. Sign-off took up to 11 cores on
the tile's function checks when left to itself, and the top's at ``-j 4``
took 26 minutes in a trial on the loaded machine, so each sign-off run now gets its own ``-j``, chosen so
that the lanes add up to 14 cores until the top's function checks end, and
to 15 for about five minutes after that, while both early checks run.
Steps after the flows call make with ``-o`` on every finished stage, so
that makes running side by side read the layouts as they stand and never
rewrite a stage's sums at the same time. A failing step still fails
``make ci``: make starts no further step, waits for those running, prints
the failed step's tail again under the table, and exits non-zero.

No check was left out or changed. Every sign-off check, own check and case
of the old run still runs on the same inputs, and the flows and own checks
at the same thread counts. Sign-off's ``-j`` sets only how many of its
sessions run at once, and with how many threads.

Results
-------

Three new runs were made on clean clones of main, each with an empty build
folder under ``/var/cache`` and an empty home, through ``.ci/run``. Other
long jobs ran on the machine at the same time: its load average had a
median of 14 to 17 during the runs, and reached 22 to 23 in runs A and B
and 39 in run C. Sampled every 2 s, the CI's own processes used 6.5 to 7.7
cores on average, and 14.3 at most in single samples.

==================  =============  =============  ========  ========  ========
Phase, minutes      before, 132.6  before, 104.9  run A     run B     run C
==================  =============  =============  ========  ========  ========
function checks     38.7           39.1           31.3      29.4      34.0
flows               in the rest    in the rest    13.4      16.8      18.9
layout checks       47.1           17.3           25.5      27.6      26.4
early checks        4.0            5.4            5.2       6.0       4.9
own checks          in the rest    in the rest    23.8      25.6      27.3
equivalence         about 2        about 2        5.9       4.7       3.8
rest: flows, own    40.8           41.1
checks, install
**whole run**       **132.6**      **104.9**      **31.4**  **30.6**  **34.1**
==================  =============  =============  ========  ========  ========

Before, the phases ran one after another, so the whole run is their sum.
After, a phase is the span from its first step's start to its last step's
end, and the spans overlap. Run A was made on commit abeb45d with the
tile's function checks at ``-j 4``, and passed. Runs B (commit abcb9e9) and
C (commit da9da75) had them at ``-j 5``. Run B failed one case of the shift
drop (see below), in the last step of its lane, which took 12 s, so its
time is that of a whole run. Run C passed. The steps of the three runs:

=========================  ==========  ==========  ==========
Step, seconds              run A       run B       run C
=========================  ==========  ==========  ==========
flow/scu_tile              144         170         228
flow/scu_top               658         837         907
function/scu_top (-j 8)    893         1038        1320
function/scu_tile          988 (-j 4)  725 (-j 5)  719 (-j 5)
layout/scu_tile (-j 2)     685         815         913
layout/scu_top (-j 6)      874         823         681
early/scu_tile (-j 2)      313         357         292
early/scu_top (-j 2)       233         256         188
checks/flat                232         173         123
checks/shift_sim           318         285         216
checks/shift_ir            34          12, failed  24
equivalence/cases          85          74          71
=========================  ==========  ==========  ==========

The floorplan, chain, cell and four-state checks with their cases took 1 to
16 s each, and each level's equivalence 8 to 18 s. In run A the tile's
function checks ran on alone for the last three and a half minutes, which
``-j 5`` removed. Run B ended with the flow lane, at the sum of the tile's
flow, the top's flow and the top's layout checks. In run C, under the
heaviest load, the top's function checks took 22 minutes, and the function
lane ended the run.

What failed or is still slow
----------------------------

Run B failed in ``shift-ir-cases``: the case
``tests/cases/ir_shift_tile_one_point.sed`` expects ``FAIL scu_tile VDD``,
and the drop analysis of commits 66e4245 and a4be995 rejected that source
list earlier, with ``FAIL scu_tile: no two VDD sources in ... share a
strap``. The old ``make ci`` runs the same case. Commit b8464c1 lets a lone
feed point be solved again: ``make shift-ir-cases`` on run B's layouts then
rejected all four cases, the one-point case with ``FAIL scu_tile VDD: 8.19
mW, worst drop 213.00 mV``, and run C passed.

The run now ends with the flow lane or the function lane, whichever the
load slows more, at 28 to 34 minutes. The top's flow took 11 to 15 minutes
and the top's layout checks 11 to 15, mostly the routing check's eight
windows in series. The top's function checks took 15 to 22 minutes at
``-j 8``. The early checks take about twice as long at ``-j 2`` as before
(3 to 6 minutes), off both lanes. Work is still repeated in the flow and
the own checks, which this change left as they were:

- The top's final stage runs the stock flow's final report and GDS merge on
  its base layout, which nothing reads, and its ECO then runs both again on
  its own result (53 s and 34 s in the older runs), in the flow lane.
- Each of the nine flat timing sessions loads both netlists and both SPEFs
  again (20 to 40 s a session); one loaded design could take every case.
- Each shift simulation case compiles both netlists again (about 85 s a
  case with its run).
- Each equivalence case writes the reference again, a small part of its
  35 s.
- The tile's bench is the top's, through the level above, so its bench
  runs repeat the top's. These are sign-off's own checks and stay.

A fourth clean-clone run, of commit dda893a with the release's bench and the
functional drop's failure cases added as a step, passed in 30.2 minutes
(``steps: 25 passed, 0 failed``), while no other long job ran beside it.
The function checks ended last (1,814 s), the top's layout checks at
1,594 s.

A fifth clean-clone run, of commit d85ad4f with release 1.1's grid and ECO,
passed in 31.0 minutes (``steps: 25 passed, 0 failed``), with no other long
job beside it. The flows took 12.3 minutes (the top's with its ECO 10.1),
the function checks ended last (1,858 s), and the top's layout checks at
1,725 s.

A sixth clean-clone run, of commit 9aafe70 (release 1.2's commit 78763e4
with its records and documents), passed in 43.5 minutes (``steps: 26
passed, 0 failed``), with an empty HOME and no other long job beside it.
The top's flow took 17.4 minutes, since its ECO now times the crosstalk
bound in scenes of its own and routes the spaced nets, and the top's
layout checks, which start after it, took 23 minutes and ended last
(2,608 s). The crosstalk bound's five failure cases
took 20 s.

Planned lanes with the tile's ECO
---------------------------------

The sixth run's time was set by one chain of steps: the tile's flow
(166 s), the top's flow with its ECO (1,046 s) and the top's layout checks
(1,393 s), of which the routing check alone took 1,389 s. Sign-off runs that
check's rule-check sessions one after another at four threads each, so
neither a larger ``-j`` nor a split of the layout checks makes it shorter.
The tile's coming ECO, about 10 minutes at six threads, adds to the same
chain.

The lanes below are a plan, not a measurement. Their times are the sixth
run's step times with 600 s added to the tile's flow, and the run is to be
timed on a clean clone once the tile's ECO is in. The top's flow now stops
once after placement, and writes its bumps there, so that the top's early
checks, scan chains and cells run beside its clock tree, routing and ECO.
The top's routing check runs in a sign-off run of its own at ``-j 4``,
beside the top's other layout checks at ``-j 2``, each with its own output
folder. The tile's function checks get ``-j 4``, since their lane no longer
ends the run.

===========================================================  ========  ==============
Step (cores)                                                 Lane      Planned, s
===========================================================  ========  ==============
tile flow with its ECO (6)                                   flow      3 to 770
top up to placement, with its bumps (4)                      flow      770 to 920
top flow to the end of its ECO (4)                           flow      920 to 1,820
the top's routing check (4)                                  flow      1,820 to 3,210
the top's function checks (8)                                function  3 to 1,165
the tile's function checks (4)                               function  1,165 to 2,165
four-state start (1), the tile's layout checks (2)           tile      770 to 1,610
the tile's early checks (2), floorplan (1), equivalence (4)  tile      1,165 to 1,505
flat timing, crosstalk, the top's equivalence, cases (4)     tile      1,820 to 2,095
the top's early checks (2), chains and cells (1)             top       1,165 to 1,520
the top's other layout checks (2)                            top       1,820 to 2,175
shift simulation (1), shift and functional drop (4)          top       2,175 to 2,560
===========================================================  ========  ==============

The planned run takes about 3,210 s (53.5 minutes), which is also what the
old lanes give with the same step times. The new lanes change when checks
report and how the cores are shared, not the length of the run. The cores
add up to 14, with peaks of 15 for a few seconds, and from about 2,560 s
only the routing check runs. The 30-minute aim cannot be reached by lanes
while both flows and the top's routing check run one after another, since
the two flows alone take about 30 minutes. Three short steps on the chain
could still move beside it, about a minute in all: the top's abstract of
the placed tile (23 s), the tile's models under the crosstalk bound (19 s),
and the GDS merge of the top's layout before its ECO (25 s), which nothing
reads.

A seventh clean-clone run, of commit 36b3145 with these lanes and the
tile's ECO, passed in 54.3 minutes (``steps: 28 passed, 0 failed``), with
an empty HOME. It ran beside the release_4 run of the same commit, whose
flows and sign-off runs took 6 to 11 cores the whole time, so every step
ran under load and the time is not the lanes' own. The tile's flow with
its ECO took 235 s, not the 770 s planned. The flow lane ended at 1,265 s
(the top's flow with its ECO 913 s), and the top's routing check then ran
alone to the end, 1,992 s against 1,389 s in the sixth run. The other
lanes ended between 2,863 s (the tile's function checks) and 3,037 s
(the own checks). With the sixth run's routing check, the same chain
comes to about 44 minutes; it stays over the 30-minute aim for the reason
given above.

Both grades
-----------

From release 2.0, ``make ci`` runs the whole set of steps for the 1.5 GHz
grade and then for the 1.6 GHz grade, each with its own folder and table
of times (``build/ci`` and ``build/ci_1g6``), so a run takes about twice
as long as before. The grade's step list adds the check of its design
descriptions and the verdict cases of flat timing.

An eighth clean-clone run, of commit 46c2b75, passed its 1.5 GHz half.
Its 1.6 GHz half failed in the top's flow, whose ECO a stop meant for the
development build ended, and the steps after it did not run.

A ninth, of commit 91740ca with an empty HOME, ran beside the release_5
sign-off, which kept 8 to 15 cores busy. Its 1.5 GHz half passed all 41
steps in 4,417 s (74 minutes), the top's routing check alone taking 35
minutes under that load. Its 1.6 GHz half was stopped after 20 minutes to
give the release run the cores, so the whole run was neither passed nor
timed. Each step of the 1.6 GHz half had passed on the same layouts in
the development build or in the release run, the drop's failure cases
after the window check of commit e82d586.

The CI run of commit fbaa259, on a clean clone with an empty HOME, passed
both halves in 5,887 s (98 minutes), within the 180-minute limit. Its
table of step times was not kept, so the share of each step is not known.

A tenth run, of commit 5edea4f on a clean clone with an empty HOME and an
otherwise idle machine, passed its 1.5 GHz half, 29 steps, in 2,498 s. Its
1.6 GHz half failed one step: the cell check of the placed top read 33.5%
SLVT against the 32% limit, on the top built again on release_6's tile.
The finished top stands at 31.5%, and the limit is the finished layout's,
so commit 98f1af0 moves both levels' cell checks to the finished layouts,
where the hold buffers are counted too. In the same clone, brought forward
to that commit, ``make ci-grade GRADE=1g6`` then passed all 28 steps of the
1.6 GHz half in 2,417 s, its flows already built; the cell checks of both
finished levels of both grades pass. The 1.6 GHz flows had taken 2,077 s
in the first run, and the top's routing check, the longest step after
them, 1,222 s, so a whole run takes about 97 minutes.

The CI run of commit cee18e5, the first with the testbench's run list as a
step, did not end within the 180-minute limit. It was stopped in its
1.6 GHz half at 10,800 s, after that half's routing check of the top had
passed at 10,286 s. Its 1.5 GHz half had taken about 8,100 s, where the
tenth run's took 2,498 s. Only the lines from 3,708 s on were seen, so its
table of step times is not known.

The new step and sign-off's bench, coverage, mutation and gate-level
checks each build the top bench in the simulator. Every task of the bench
was inlined into its main process, which became one C++ function of about
164,000 lines. The compiler took about 25 minutes to optimize it on an
idle core, and longer beside the flows. The new step builds it twice, for
64-lane and 32-lane tiles, and in release_7's sign-off on an otherwise idle
machine the tile's bench check ended at 1,959 s.

Commit 1beac99 keeps the bench's tasks out of line. Both builds and the 28
runs then took 138 s, and every run's log matched the inlined bench's. The
tile's bench check in sign-off ended at 113 s in release_8, its mutation
check at 802 s where release_7's ended at 3,193 s. Out of line, a task's
writes are not ordered ahead of the logic that reads them. The routed top's
gate-level run then kept chain data on a scan output after ``scan_en``
fell, so commit 743519a drives the five inputs that tasks write into the
DUT through copies made on their edges. The logs of all 30 runs are
unchanged by it.
