.. ---------------------------------------------------------------------------
.. clean_base.rst : the base revision rebuilt from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Run clean: the base rebuilt from a clean checkout
==================================================

1. Run
======

Commit 3158068 was cloned into a new folder, its ``build/`` linked to an
empty folder, and ``make signoff`` started there at 21:26 (8 threads, the
Makefile's pinned count). Synthesis, floorplan, placement, clock tree and
global route ran from nothing. At 23:00, in its second optimisation pass,
the detailed route was stopped by the kernel's out-of-memory killer
(``Killed process ... (openroad.bin)``, make exit 2 after 93 min 57 s):
while it held up to 44 GB, trial sessions of the ECO's route rounds and
rule checks were run beside it, with up to 23 GB together (the record of
those trials is ``eco_z0.rst`` section 16). The same ``make signoff`` was
started again in the same folder at 23:01. Its stamps found the inputs of
synthesis to global route unchanged, and it went on from the detailed
route; the stages before it were not run again.

2. Stages up to the detailed route
==================================

================================ ============ ============ =================
Stage                            Time         Peak         Log against the
                                                           cached build
================================ ============ ============ =================
Synthesis (``1_2_yosys``)        5 min 21 s   0.8 GB       same
Floorplan, macros, taps, grid    1 min 0 s    1.3 GB       same
Global placement                 6 min 39 s   2.6 GB       same
Resizing, detailed placement     2 min 7 s    1.6 GB       same
Clock tree                       10 min 30 s  3.3 GB       same
Global route                     36 min 22 s  4.8 GB       same
Detailed route (second start)    59 min 29 s  44.0 GB      see below
================================ ============ ============ =================

The last column compares each stage's log with the log of the cached build
in which run ``trim`` was made (the base's stages of runs ``tree`` and
``trim``), leaving out lines of time and memory: the logs of synthesis to
global route are the same line for line. The detailed route's log differs
from run ``tree``'s from its guide count on (1,407,679 guides against
1,407,670), and it ended clean after five passes, as run ``tree``'s did
(markers 47,325, 5,982, 3,933, 116 and 0, against 47,193, 6,067, 4,249,
133 and 0; 59 min 29 s against 1 h 14 min 36 s).
The stages took about half the time of the cached build's, which shared
the machine with other runs.

3. Timing ECO and hold route
============================

The timing ECO's own extraction of the routed database (``5_4_eco.log``),
against run ``tree``'s, from which run ``trim`` was made:

=================================== ====================== ======================
Figure (ECO stage, scan_en free)    Run tree               Run clean
=================================== ====================== ======================
Setup at SS                         -6.96 ps               -4.32 ps
Hold at FF                          -2.60 ps               -4.30 ps
Setup and hold endpoints missed     16 and 38              10 and 108
=================================== ====================== ======================

The clock trim and the threshold-voltage swaps (82) left 39 hold endpoints
under 3 ps, which got hold buffers; the held-wire hold route then routed
78 nets. ``make hold-route`` stopped the build after its fifth round
(``hold-route: markers left after 5 rounds``, make exit 2 at 01:10, 2 h
9 min after the restart). The rule check after each round found
corner spacings between routed nets and held wires that the rounds did
not remove:

=========== ===================== ======================================
Round       Router markers        Rule check after the splice
=========== ===================== ======================================
1           6 (pass 8)            not run
2           0                     15 corner spacings, 51 end-of-line
                                  keep-outs
3           0                     11 and 58
4           0                     14 and 71
5           0                     19 and 79
=========== ===================== ======================================

This is the non-convergence of the ECO's route rounds in run eco_tile
(``eco_z0.rst`` sections 15 and 16): the held-wire router judges no corner
spacing against held wires, and each round routes the released nets anew,
meeting other held wires at the same rate. Run ``trim``'s hold route, on
run ``tree``'s slightly different route, ended clean in its fourth round.
The base's flow therefore does not rebuild to GDS from a clean checkout of
commit 3158068: the run gave no final database, and no sign-off.
The fix that the ECO's rounds now have (named nets only, with the rest
held, and line ends lengthened at corner spacings) was not applied to the
base's hold route in this run.
