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

4. Hold route in the late change's rounds, tried on run clean's database
========================================================================

Change
------

``make hold-route`` now runs ``flow/route_rounds.sh``, the rounds that
the late change's route also runs (commits 83b11a5 to 6762474; the ECO's
loop moved there from ``eco/eco.mk``):

* Round 1 routes the hold buffers' nets from the patched DEF with every
  other net held (``flow/eco_z0_route.tcl``, which keeps the tracks beside
  the clock trunk on M4 and above free).
* Each later round starts from the last spliced DEF and routes only the
  nets that the last markers name, with everything else held, the earlier
  rounds' routes too (``eco/route_spots.py``, into which the count reader
  of ``eco/route_markers.py`` moved; the release script and its self-test
  are gone).
* After each splice the rule check around the routed nets
  (``flow/eco_drc.tcl``) now keeps the corner spacings on the checker's
  tile edges whose two nets have facing corners, and the line ends at
  corner spacings are lengthened, less than 10 nm where a longer end would
  come within 32 nm of another net's shape (``flow/eco_z0_ends.tcl``;
  ``eco_z0.rst`` section 18).
* Markers left after the last round no longer stop the build: the
  sign-off run's routing check and deck judge them.

Trial
-----

A clone of commit 6762474 was given a copy of run clean's build folder
(its stamps found synthesis to the timing ECO unchanged) and ran ``make
final`` at 6 threads, beside run clean2 (section 5). The timing ECO's
files of run clean were taken as they were; the hold stage ran anew from
them:

=========================== ========== ========= ===============================================
Step                        Time       Peak      Result
=========================== ========== ========= ===============================================
Hold buffers (select, edit) 5 min      n/a       39 buffers, 78 changed nets
Round 1 route               10 min     13.9 GB   router markers 86, 7, then 6 (routed against
                                                 held); 6 held nets sent
Round 2 route               3 min      7.6 GB    31, 0
Check and rule check        3 min                65 markers: 14 corner spacings, 51 end-of-line
                                                 keep-outs of one net
Line-end step               1 min                14 corner spacings mended on 11 routed nets
Check and rule check again  3 min                51 markers, all end-of-line keep-outs of one
                                                 net: clean after 2 rounds
=========================== ========== ========= ===============================================

The check found the held wires of all 167,346 unchanged nets of the base
with their shapes, and 45 nets of the base routed anew: the 39 that the
buffers split and the 6 released ones. Run clean's own hold route, on the same
files, had stopped after five rounds with 15, 11, 14 and 19 corner
spacings (section 3).

Sign-off of the trial (run clean_hold)
--------------------------------------

``signoff run signoff/btag_slice.toml -j 6`` on the trial's final
database (30 min 23 s, without ``--record``) ended::

  figures: ... setup_slack_ns=0.004033 hold_slack_ns=0.002695 ...
  SIGNOFF PASS btag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================== ======================
Figure                              Run clean_hold
=================================== ======================
Setup at SS (func)                  +4.03 ps
Hold at FF / SS                     +2.70 / +5.96 ps
Clock slew, clock skew              44.9 ps, 45.0 ps
Routing check, deck                 0, 0
Static IR drop at TT                0.80%
Power on the workload at TT         112.1 mW
=================================== ======================

This is run clean's route (commit 3158068's flow up to the timing ECO,
from a clean checkout) with the hold route of commit 6762474; it is not a
rebuild from one clean checkout. The hold margin at FF is 0.30 ps under
the plan's 3 ps for the late change.

Own scripts of the trial
------------------------

``make signoff-scripts`` (4 threads) on the same database and extraction
passed the constraint, floorplan, SLVT, four-state, chain-flush and
fit-loop checks and the clock tree check's self-test, and failed the clock
tree check at FF by 0.2 ps on one macro:

::

  clock_tree_check: every clock tree target met at SS
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 19.8 ps ahead of the register mean (target 20 to 40)
  clock_tree_check: 1 failures at FF
  signoff-scripts: 1 failed

5. Clock trim in steps
======================

Diagnosis
---------

The timing ECO's clock trim (``flow/eco_clock.tcl``) swaps clock buffers
to SLVT where the excess over the tree targets, each narrowed by 3 ps,
falls. On run clean's route it ended with the same 19.8 ps that the clock
tree check read at sign-off:

::

  eco: clock routed: skew 63.1 ps at SS, 33.2 ps at FF; macro leads 22.0 to 54.8 ps at SS macro leads 11.4 to 28.2 ps at FF; excess 94.0 ps over the narrowed targets
  eco: clock trim: skew 47.0 ps at SS, 27.1 ps at FF; macro leads 43.9 to 57.6 ps at SS macro leads 19.8 to 28.1 ps at FF; excess 3.8 ps over the narrowed targets
  eco: vt: clock clkbuf_macro_rep_0_1 to SLVT (BUFx12_ASAP7_75t_L) not kept: excess 17.7 to 18.9 ps

``u_bdt.u_row_hi``'s chain leads the registers by 54.3 ps at SS and 19.8
ps at FF. A swap in the chain raises the lead at SS by about twice what it
gives at FF, so the narrowed window (23 ps at FF, 57 ps at SS) cannot be
met by it, and the trim refused the next repeater for the SS side. Run
trim's route left 20.9 ps at FF on the same chain, 0.9 ps inside the
target.

Fix
---

``eco_clock_trim_stepped`` (``flow/eco_clock.tcl``, called by
``flow/eco.tcl``) runs the trim at the narrowed targets and, where an item
still misses a target itself, again with the margin halved and then with
none, trying the refused swaps anew. On run clean's routed database (the
timing ECO alone, 4 threads, in the trial clone of section 4; stopped after
the clock trim):

::

  eco: clock: 0.2 ps over the targets themselves; trim again with a margin of 1.5 ps
  eco: vt: clock clkbuf_macro_rep_0_1 to SLVT (BUFx12_ASAP7_75t_L): excess 1.7 to 1.3 ps
  eco: clock trim: skew 47.0 ps at SS, 27.1 ps at FF; macro leads 43.9 to 59.2 ps at SS macro leads 20.9 to 28.1 ps at FF; excess 1.3 ps over the narrowed targets

Every lead is then inside its target at the stage's own extraction, with
0.8 ps to spare at SS and 0.9 ps at FF.

6. Run clean2: the base from a clean checkout to SIGNOFF PASS
=============================================================

Run
---

Commit 6762474 was cloned into a new folder, its ``build/`` linked to an
empty folder, and ``make signoff-run signoff-scripts`` (the base's half of
``make signoff``: the final database and GDS, the whole sign-off run with
``--record``, and the own scripts; the ECO half was left out, since both
take longer than one session) started at 03:42 at the Makefile's 8
threads. At 05:10, while the detailed route ran, the clone was moved
forward to commit d59c58f, whose changes to 6762474 are the clock trim in
steps (``flow/eco.tcl``, ``flow/eco_clock.tcl``, section 5) and this
record; the timing ECO stage had not started, and every stage before it
had run from files that d59c58f leaves as they are. Every stage of the
build therefore ran from d59c58f's files, in one make from an empty
build folder, but the clone was not at d59c58f when make started. Nothing
else ran in the clone.

Stages
------

================================ ============ ============ ======================================
Stage                            Ended        Peak         Result
================================ ============ ============ ======================================
Synthesis                        03:48:44     n/a          157,949 cells
Floorplan, macros, taps, grid    03:49:53     n/a
Placement                        04:01:02     n/a
Clock tree                       04:12:10     n/a
Global route                     04:57:27     n/a
Detailed route                   06:04:05     42.8 GB      markers 47,193, 6,067, 4,249, 133, 0
Timing ECO (trim and swaps)      06:13:04     n/a          70 swaps; 9 hold endpoints missed
Hold buffers (select, edit)      06:17:57     n/a          18 buffers, 36 changed nets
Hold route, round 1              06:23:08     10.4 GB      router markers 33, 2, then 1; 1 net sent
Hold route, round 2              06:25:32     7.2 GB       0; check: 4 corner spacings and 23
                                                           end-of-line keep-outs of one net
Line-end step, check again       06:31:07                  4 corner spacings mended on 3 nets;
                                                           23 keep-outs of one net left: clean
                                                           after 2 rounds
Final database and GDS           06:37:32
================================ ============ ============ ======================================

The detailed route gave run tree's markers pass for pass (run clean's,
whose first start the out-of-memory killer stopped, had given 47,325 and
5,982), and the timing ECO's clock trim ended where run trim's had (macro
leads 20.9 to 28.3 ps at FF after the trim), so the stepped trim of
section 5 had nothing to do here:

::

  eco: clock trim: skew 46.0 ps at SS, 25.8 ps at FF; macro leads 43.2 to 56.8 ps at SS macro leads 20.9 to 28.3 ps at FF; excess 2.7 ps over the narrowed targets

Sign-off
--------

The whole sign-off run (8 threads, ``--record``, 06:37 to 07:02) ended::

  figures: ... setup_slack_ns=0.005668 hold_slack_ns=0.003018 ...
  SIGNOFF PASS btag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================
Figure                              Run clean2
=================================== ======================
Setup at SS (func; shift)           +5.67 ps; +6695 ps
Hold at FF / SS                     +3.02 / +4.44 ps
Slew at SS, worst                   285 ps (limit 320)
Clock slew at TT, clock skew        45.8 ps, 42.7 ps
Routing check, deck                 0, 0 (deck on 105 of 522 windows)
LVS shorts, opens                   0, 0
Static IR drop at TT, VDD and VSS   0.80%, 0.69%
Power on the workload at TT         112.1 mW
Cells (buffers and ties aside)      148,353
Wire length                         754,454 um
=================================== ======================

Setup and hold equal run trim's (+5.67 ps, +3.02 ps at FF, +4.44 ps at
SS), which made the same detailed route and timing ECO from cached stages;
its hold route, in the old release rounds, had routed other shapes. The
figures written to ``runs/signoff.csv`` by this run replace run trim's.

Own scripts
-----------

``make signoff-scripts`` on the same database and extraction ended
``signoff-scripts: 0 failed`` (the whole make: 3 h 34 min, ``EXIT 0``):

::

  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  slvt_share: 13455 of 167579 cells SLVT, 8.03% (limit 28%)
  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  scan flush: PASS 16 chains
  PASS skew over all registers: ... 45.5 ps (target 50)
  clock_tree_check: every clock tree target met at SS
  PASS skew over all registers: ... 25.8 ps (target 30)
  clock_tree_check: every clock tree target met at FF
  signoff-scripts: 0 failed

The macro leads are 43.1 to 56.7 ps at SS (target 40 to 60) and 20.9 to
28.2 ps at FF (target 20 to 40); the constraint and floorplan checks and
the clock tree check's self-test passed.

What this run does not show
---------------------------

* The ECO revision was not built: ``make signoff`` would go on with
  ``eco-signoff`` on this base, which takes about as long again.
* The clone was moved forward once during the run (above); a make that
  starts at the commit it ends at has not been run.
* The deck judged 105 of the die's 522 windows, as in every sign-off run.
