.. ---------------------------------------------------------------------------
.. ci_time.rst : CI run time, serial and in parallel parts
.. ---------------------------------------------------------------------------

=========================================
CI run time, serial and in parallel parts
=========================================

1. Cause
========

``make ci`` ran its eleven steps one after another and took 49 min 19 s
on commit 0c75a09, against the statement of work's aim of 20 min. Its times were read from the
dates of the files in that run's ``build/`` and from its log. The flow
through global placement takes more than half of it, and every other step
waited for it or for the one before.

The steps of that run are listed in the table below.

============================== ========= ===========================================
Step                           Time      Note
============================== ========= ===========================================
ci-function                    6:28      bench 27 s, coverage 28 s, mutants 388 s (``-j 4``)
ci-model                       0:02
four-state                     0:00
four-state-selftest            0:01
fit-loop                       0:37
fit-loop-selftest              1:35
ci-place                       26:21     synthesis 9:09, floorplan 1:51, global placement 11:37,
                                         constraint check 0:53, floorplan and SLVT checks 0:43,
                                         early sign-off run 2:02
check-constraints-selftest     0:50
check-floorplan-selftest       6:09      nine cases of about 40 s
check-slvt-selftest            0:08
ci-scan                        7:08      netlist 0:02, flush 3:25, self-test 3:43
Whole run                      49:19     18:17:37 to 19:06:56, ``11 passed, 0 failed``
============================== ========= ===========================================

Synthesis and global placement hardly use their threads, as their own
lines in that log show:

::

  Elapsed time: 8:30.88[h:]min:sec. CPU time: user 538.85 sys 4.37 (106%). Peak memory: 790544KB.
  Elapsed time: 10:22.80[h:]min:sec. CPU time: user 1448.48 sys 103.21 (249%). Peak memory: 2636612KB.

2. Fix
======

``make ci`` now hands a table of parts to ``scripts/ci_parallel.sh``,
which runs them side by side. Each part is one make target with its own
log in ``build/ci/logs``, and the table gives its thread count and the
part that it follows. A part starts when that part has passed and its
threads fit within 15, the size of the CI machine. A part whose
predecessor failed is not run and counts as failed, as does a part that
exits with an error or is killed. ``build/ci/logs/parts.txt`` lists every
part's start, time and result, and the last line keeps the form
``N passed, M failed``.

The parts and their threads are listed in the table below.

================================= ======= ========= ==========================================
Part                              Threads After     Command
================================= ======= ========= ==========================================
place-gp                          8                 flow through global placement and the
                                                    placed netlist, ``NUM_CORES`` 8 as before
signoff-mutants                   4                 ``signoff run --only mutants -j 4``
signoff-bench                     1                 ``--only lock,design,bench -j 1``
signoff-coverage                  1                 ``--only coverage -j 1``
fit-loop and its self-test        1 each            as before
four-state and its self-test      1 each            as before
ci-model                          1                 as before
scan-flush and its self-test      4 each  place-gp  as before (``scan_flush.sh`` uses 4)
early                             4       place-gp  ``signoff run --early -j 4``
selftest-floorplan_* (nine)       1 each  place-gp  one case of the floorplan self-test
check-constraints, -floorplan,    1 each  place-gp  as before, with ``NUM_CORES=1``
-slvt and their self-tests
================================= ======= ========= ==========================================

The old step ``ci-function`` is now three parts, ``ci-place`` is
``place-gp`` and its four checks, ``ci-scan`` is ``place-gp`` and the two
flush parts, and the floorplan self-test is one part per case, so 26 parts
are counted where there were 11 steps. No check was dropped.

The checks on the placed design get ``NUM_CORES=1`` for their own OpenROAD
sessions. They name the database by its absolute path, which no rule
builds, so the setting cannot reach placement, which keeps its 8 threads.
The early run was tried beside other parts at 3 and 4 threads. At 3 its
two audits ran one after the other and it took 5:16, and at 4 it took
3:31.

3. Result
=========

The whole CI was run once from a fresh clone of commit 2f2b7e1, with an
empty home folder as ``.ci/run`` has it::

  env -i PATH=$PATH HOME=... FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE CI=true bash .ci/run

It passed, and ``.ci/run`` took 28 min 35 s, of which ``make ci`` took
28 min 30 s. The machine was shared with other flow and sign-off runs
throughout. Its one-minute load average, read every minute, stood between
11 and 16 on 15 cores. The placed database is bit for bit the one of the
serial run (SHA-1 ``75d88bd2e86c...`` for ``3_3_place_gp.odb`` in both).

The table below sets the old steps against the parts that now do their
work. Times are min:s, and the start is counted from the start of
``make ci``.

============================== ======= ======================================== ======= =======
Step before                    Before  Part after                               Start   Time
============================== ======= ======================================== ======= =======
ci-function                    6:28    signoff-mutants                          0:00    7:15
\                                      signoff-bench                            0:00    0:40
\                                      signoff-coverage                         0:00    0:45
ci-model                       0:02    ci-model                                 0:46    0:00
four-state                     0:00    four-state                               0:45    0:00
four-state-selftest            0:01    four-state-selftest                      0:45    0:01
fit-loop                       0:37    fit-loop                                 0:40    0:38
fit-loop-selftest              1:35    fit-loop-selftest                        0:00    2:00
ci-place                       26:21   place-gp (synthesis 10:08, floorplan     0:00    25:00
                                       1:49, global placement 13:00, netlist
                                       0:03)
\                                      check-constraints                        27:09   1:18
\                                      check-floorplan                          27:12   1:00
\                                      check-slvt                               27:50   0:04
\                                      early                                    25:00   2:50
check-constraints-selftest     0:50    check-constraints-selftest               27:10   1:06
check-floorplan-selftest       6:09    selftest-floorplan_* (nine parts)        25:00   0:36 to
                                                                                        0:51
check-slvt-selftest            0:08    check-slvt-selftest                      27:50   0:07
ci-scan                        7:08    scan-flush                               25:00   3:18
\                                      scan-flush-selftest                      25:00   3:30
Whole run                      49:19   ``26 passed, 0 failed``                          28:30
============================== ======= ======================================== ======= =======

The run now lasts as long as ``place-gp`` and the longest part after it
(``scan-flush-selftest``). Every part beside the flow had finished by
7:15, and from then until 25:00 only the flow's 8 threads were held.

4. Failure of one part
======================

``make ci CI_THREADS=7 CI_COMMAND_fit-loop=false`` replaced the fit-loop
part's command on the command line, in a checkout whose flow was already
placed. The run failed with exit 2 and named the part:

::

  ci: FAIL  fit-loop in 0:00 (exit 2), last lines of build/ci/logs/fit-loop.log:
      false
      make[1]: *** [Makefile:515: ci-part-fit-loop] Error 1
  ...
  ci: fit-loop failed
  25 passed, 1 failed

That run used a budget of 7 threads, since the machine was shared, and
took 19:10. With a stand-in make file of ``sleep`` commands, a part whose
make was killed was reported as ``failed, killed by signal 9``, and a
scheduler stopped by ``SIGTERM`` ended the process group of each running
part and counted it as failed.

5. Open and unchecked
=====================

* The aim of 20 min is not met. Synthesis, floorplan and global placement
  take 22:37 in the serial run and 24:57 in this one, one after the other,
  and the chain flush must follow them. A shorter CI needs a faster flow
  through placement, which this change does not touch.
* The new times were taken under load (section 3). The load during the
  serial run is not known, so part of the difference in the flow's own
  times (synthesis 9:09 against 10:08, global placement 11:37 against
  13:00) may come from the machine.
* The thread counts are the settings given to each tool (``-j``,
  ``NUM_CORES``, the 4 threads of ``scan_flush.sh``), not measured use.
  The sign-off command's layout export in the early run starts OpenROAD
  with ``-threads 0`` for about 8 s (its ``export.log.cmd``), which the
  table does not count.
* The failure in section 4 was shown on commit 1eb86fe, where a part that
  waited for threads held back the parts behind it. Commit 2f2b7e1 lets
  narrower parts start past it. The count, the naming of failed parts and
  the exit status are handled alike in both. A killed part was tried only
  with the stand-in make file, outside the repository.
* The targets ``ci-place`` and ``ci-scan`` still run their steps in
  series for use by hand. ``ci-function`` is gone, since its three
  groups are now parts.

6. Parts of the ECO revision
============================

The ECO revision's function checks were added as six parts. ``eco-rtl``
writes the patched copy once, and the five others follow it and read that
copy, so no part rewrites it under another. The parts are listed in the
table below, with the times of one run of these parts alone at a budget
of 4 threads (``make ci CI_THREADS=4 CI_PARTS="eco-rtl 1 - eco-mutants 4
eco-rtl ..."``), on a machine shared with other flow runs.

=========================== ======= ========= ======= ==============================
Part                        Threads After     Time    Command
=========================== ======= ========= ======= ==============================
eco-rtl                     1                 0:00    ``make eco-rtl``
eco-mutants                 4       eco-rtl   5:58    ``--only mutants -j 4``
eco-bench                   1       eco-rtl   0:49    ``--only lock,design,bench -j 1``
eco-coverage                1       eco-rtl   0:55    ``--only coverage -j 1``
eco-four-state              1       eco-rtl   0:00    ``make eco-four-state``
eco-four-state-selftest     1       eco-rtl   0:01    ``make eco-four-state-selftest``
=========================== ======= ========= ======= ==============================

The whole CI was not run with these parts, because ``place-gp`` alone takes
8 threads and this run was held to 4. The effect on the whole run follows
from the schedule of section 3, in which every part beside the flow had
ended by 7:15 and only the flow's 8 threads were held from then until
25:00. The ECO parts need at most 4 threads at a time and 7:43 in all when
run one after the other, so at the latest they start at 7:15 and end near
15:00, well before ``place-gp`` ends. The whole CI should therefore take as
long as before, now with 33 parts.

The schedule was also played through ``scripts/ci_parallel.sh`` with a
stand-in for make that sleeps each part's time from section 3 and the
table above, one minute as 4 s (a probe in the build folder, not
committed). The results, scaled back, are given in the table below.

======================== ======= ========== ==========================
Table                    Parts   Whole run  eco-mutants
======================== ======= ========== ==========================
before the ECO parts     27      28:45
with the ECO parts       33      29:00      7:15 to 13:15
======================== ======= ========== ==========================

The 15 s between the two is one step of the stand-in's clock. Every ECO
part had ended by 13:15, and ``place-gp`` ended at 25:00 in both. Neither
figure is a measured CI run, and a whole run with the new parts was not
made.

7. Whole run with the ECO parts
===============================

``.ci/run`` in a fresh clone of commit 05c7940, with an empty HOME and the
33 parts of the table, ended as below. The flow's hold repair of the
base ran at 8 threads on the same machine for most of the time.

::

  33 passed, 0 failed
  real	21m17.487s

An earlier whole run of commit dc23f7c, with the same parts, took 23 min
54 s beside the flow's final stage and a second OpenROAD session.

8. Whole run with the marker self-test
======================================

``route-markers-selftest`` (1 thread, no predecessor) joined the table.
``.ci/run`` in a fresh clone of commit 0927c5d, with an empty HOME and the
34 parts, ended as below, while the ECO revision's held-wire route ran at
4 threads on the same machine:

::

  34 passed, 0 failed
  real	21m47.547s

A second whole run, of commit c40b3aa (the same parts), ended with
``34 passed, 0 failed`` in 22 min 26 s, beside the ECO revision's sign-off
run at 12 threads.

9. Whole run on an idle machine
===============================

``.ci/run`` in a fresh clone of commit 4e5dad6, with an empty HOME and the
same 34 parts, ended as below with no other run on the machine:

::

  34 passed, 0 failed
  real	17m18.221s

The parts and their threads are those of section 8; the 4 to 5 minutes
against sections 7 and 8 are the time that the other runs beside them
took from the parts.

10. Whole run with the route-spots self-test alone
==================================================

The self-test of ``eco/route_spots.py`` joined the table at commit
eb179f6, and a fresh clone of commit b9cd6ba ended with ``35 passed, 0
failed`` in 17 min 46 s. ``route-markers-selftest`` left the table with
the release script that it tested (commit 83b11a5). ``.ci/run`` in a fresh
clone of commit 4061710, with an empty HOME, the 34 parts and no other run
on the machine, ended:

::

  34 passed, 0 failed
  real	17m34.778s

11. Whole run beside the base's hold route
==========================================

``.ci/run`` in a fresh clone of commit 1e3b41f (the bench with run
``reset_write``, the ECO bench with ``z0_registers``), with an empty HOME
and the same 34 parts, ran from 21:56 while run clean3_hold's hold route
used 8 threads (``clean3.rst`` section 3):

::

  34 passed, 0 failed
  real	29m39.021s

The run beside the route took 12 minutes more than section 10's on an idle
machine, so the aim of 20 minutes holds only with the machine to itself.

12. Whole run beside the base's own scripts
===========================================

``.ci/run`` in a fresh clone of commit 6b69157 (section 11's tests with
the run records and README of run clean3_hold), with an empty HOME and the
same 34 parts, ran while ``make signoff-scripts`` of run clean3_hold ended
on the same machine:

::

  34 passed, 0 failed
  real	35m59s

The place-gp part's synthesis shared the machine with those scripts, so
this run too is over the aim of 20 minutes.

13. Whole run beside the ECO's route rounds
===========================================

``.ci/run`` in a fresh clone of commit 4cab7fb (the rule check's
tile-edge filter and its cases in the route-spots self-test), with an
empty HOME and the same 34 parts, ran from 04:19 while the ECO's route
rounds used 6 threads (``clean3.rst`` section 9):

::

  34 passed, 0 failed
  real	38m10.884s

14. Whole run on an idle machine after the mend
===============================================

``.ci/run`` in a fresh clone of commit 28c1615 (section 13's tests with
the ECO records of run clean3_edge), with an empty HOME, the same 34 parts
and no other run on the machine, ended:

::

  34 passed, 0 failed
  real	33m50.199s

The part ``place-gp`` (8 threads) was the whole critical path, 29 min 2 s
of it: synthesis took 10 min (ABC alone 465 s) and the timing- and
routability-driven global placement 828 s. Section 10's idle run, before
the RTL mend of commit e2c8e8b, took 17 min 35 s in all; its part times
were not kept, so the growth is not traced to a step. CI is over the aim
of 20 minutes on an idle machine too.

15. Whole run beside the ECO's route, after the clock trim change
=================================================================

``.ci/run`` in a fresh clone of commit ecb0ca7 (the flow of run
clean3_lead and the ECO edit of run eco_leaf; no CI part reads either),
with an empty HOME and the same 34 parts, ran from 17:07 while run
eco_leaf's third route round used 6 threads (``lead.rst`` section 6):

::

  34 passed, 0 failed
  real	18m46.939s

The part ``place-gp`` took 16 min 17 s, against 29 min 2 s in section
14's idle run of the same RTL and flow; the difference was not traced to
a step. CI met the aim of 20 minutes in this run.

16. Whole run on an idle machine after the clock trim change
============================================================

``.ci/run`` in a fresh clone of commit 2fe21c7 (the records of runs
clean3_lead and eco_leaf on section 15's flow and tests), with an empty
HOME, the same 34 parts and no other run on the machine, ended:

::

  34 passed, 0 failed
  real	17m24.724s

The part ``place-gp`` took 15 min 7 s. Section 14's idle run of the same
RTL took 33 min 50 s, 29 min of it in that part; the RTL and the
synthesis, floorplan and placement scripts did not change between the
two runs, and the difference was not traced.
