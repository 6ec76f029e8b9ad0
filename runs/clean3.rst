.. ---------------------------------------------------------------------------
.. clean3.rst : both revisions after the tree-row write mend
.. ---------------------------------------------------------------------------

====================================================
Runs clean3 and clean3_hold: the mended RTL to GDS
====================================================

1. Run clean3
=============

Commit e2c8e8b takes the reset off the tree-row write register of
``cfg_regs`` (run ``reset_write`` of the bench fails without it). It was
cloned into a new folder with ``build/`` linked to an empty folder, and a
script outside the repository ran ``make synth``, ``make eco-synth`` beside
``make final``, then the base's sign-off run and the ECO (8 threads for the
base, the Makefile's pinned 6 for the ECO). At 17:48, during placement, the
clone was moved forward to commit 9262180, whose changes are tests and
documents only (the ``reset_write`` run, the ECO bench's twelfth run, the
specification's wording); no stage reads them. The machine had nothing of
the project's earlier builds, so every stage ran from nothing.

================================ ============ ============ ======================================
Stage                            Time         Peak         Result
================================ ============ ============ ======================================
Synthesis                        7 min 56 s   0.8 GB       158,954 cells
Floorplan, macros, taps, grid    1 min 32 s   1.3 GB       18,873 scan registers
Placement                        18 min 51 s  2.6 GB       worst slack -6.4 ps (timing-driven
                                                           placer's own figure)
Clock tree                       17 min 31 s  3.3 GB       setup +4.05 ps, hold +9.59 ps
Global route                     1 h 21 min   4.7 GB       setup repair to -17.0 ps against its
                                                           11 ps margin; hold repair of 2,856
                                                           endpoints with 2,851 buffers
Detailed route                   1 h 28 min   44.1 GB      markers 47,109, 6,109, 3,889, 108,
                                                           4, 0
Timing ECO (trim and swaps)      5 min        n/a          41 swaps; setup +10.21 ps, hold
                                                           +0.73 ps at FF
Hold buffers (select, edit)      8 min        n/a          6 buffers, 12 changed nets
Hold route, 1 round              12 min       n/a          router markers 17, 0; check: 15
                                                           markers, 1 corner spacing mended,
                                                           14 end-of-line keep-outs left
Final database and GDS           10 min       n/a
================================ ============ ============ ======================================

Placement and the clock tree took longer than in run clean2 (12 and 11
minutes) because the mutant runs of both revisions ran beside them. The
global route's hold repair met 2,856 endpoints under its 14 ps margin and
took 68 minutes of the stage. The detailed route held 44.1 GB at its peak,
against 42.8 GB in run clean2, with nothing else running.

The clock trim reached every tree target but one. Macro clock leads at FF
stayed at 17.9 to 30.5 ps against 20 to 40 after three steps (margins 3,
1.5 and 0 ps), because each repeater of the late macro's own chain was
already swapped to SLVT:

::

  eco: clock routed: skew 58.9 ps at SS, 31.4 ps at FF; macro leads 15.4 to 53.1 ps at SS macro leads 6.8 to 30.5 ps at FF; excess 74.4 ps over the narrowed targets
  eco: clock trim: skew 46.7 ps at SS, 28.4 ps at FF; macro leads 42.7 to 58.4 ps at SS macro leads 17.9 to 30.5 ps at FF; excess 2.1 ps over the narrowed targets

2. Sign-off of run clean3
=========================

The base's sign-off run started at 21:35 on the final database. Its timing
check failed on hold at input ports, in both modes:

::

  FAIL  slack        32 of 36 items passed, 688 s
          fail hold/func/SS: -0.003016 ns (at least 0), jet_data[3] to u_seeds.in_data_0[3]$_DFF_P_/D; 9 of 38791 endpoints miss, by 0.01135 ns in all
          fail hold/func/FF: -0.001023 ns (at least 0), trk0_data[14] to u_rx.in_data_0[14]$_DFF_P_/D; 3 of 38791 endpoints miss, by 0.002164 ns in all

The timing ECO stage had read +3.01 ps at SS and +0.73 ps at FF as the
worst hold, and its hold buffer selection saw none of these endpoints. The
port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the SDC). Sign-off times one corner a session and
picks that corner's nearest register (``u_cfg.push_word[80]`` at SS, 339.6
ps). The ECO stage loads all three corners in one session, where one
register is picked for all three, and its arrival lies up to 6.89 ps from
a corner's mean, so every path from or to a port reads later or earlier
there than at sign-off. Run clean2's ports had more margin, and its
sign-off passed.

Design, bench (13 runs), coverage, size, placement, structure, grid,
crossings, equivalence, LVS, electrical, parasitics, corners and macros
passed before the run was stopped at 21:58, together with the ECO that had
started on this database; the routing check, the deck, power and IR drop
had not ended.

3. Run clean3_hold: port paths in the hold selection
====================================================

Commit 1e3b41f makes the hold selection (``flow/eco_hold.tcl``) take the
chosen register's largest distance from a corner's mean (6.89 ps here) off
the hold slack of every path that starts or ends at a port. It was cloned
into a new folder, given a copy of run clean3's base build (its stamps
found every stage up to the timing ECO unchanged), and ``make final`` ran
the hold stage and the final database again at 8 threads:

=========================== ========== ===============================================
Step                        Ended      Result
=========================== ========== ===============================================
Hold selection              21:55      port paths judged 6.89 ps short; 50 endpoints
                                       under 3 ps, every one with over 300 ps of setup
Hold buffers                21:57      50 buffers, 100 changed nets
Hold route, round 1         22:08      router markers 479, 13, 4, then 2 against held
                                       wires; 2 nets sent to round 2
Hold route, round 2         22:12      router markers 0
Rule check, line-end step   22:32      115 markers: 29 corner spacings mended on 20
                                       nets, 86 end-of-line keep-outs of held nets;
                                       clean after 2 rounds
Final database and GDS      22:42
=========================== ========== ===============================================

The whole sign-off run (8 threads, ``--record``, 22:42 to 23:25, beside the
ECO at 6 threads) ended::

  FAIL  routing      4 of 5 items passed, 2550 s
          fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net21640 and net22164 at 79.803 108.173 um
  SIGNOFF FAIL btag_slice (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, timing among them:

=================================== ======================
Figure                              Run clean3_hold
=================================== ======================
Setup at SS (func; shift)           +10.21 ps; +6716 ps
Hold at FF / SS                     +2.66 / +2.81 ps
Clock slew at TT, clock skew        52.8 ps, 45.0 ps
Routing check, deck                 1 marker, 0
LVS                                 clean
Static IR drop at TT, VDD and VSS   0.80%, 0.69%
Power on the workload at TT         109.6 mW
Cells (buffers and ties aside)      149,293
Wire length                         751,041 um
=================================== ======================

The corner spacing lies between ``net22164``, which the hold route routed,
and ``net21640``, a held net. The rule check after the splice reported an
end-of-line keep-out of ``net21640`` at 79.830 108.131 um, and left the
corner spacing out among the 299 markers on its tiles' edges, whose two
nets it did not find with facing corners. The router sees no corner spacing
against held wires, so the rounds ended clean. Hold is 0.34 ps under the
plan's 3 ps margin at FF and 0.19 ps at SS; the margin is the late change's
(plan section 4.1), not a sign-off limit.

4. The ECO revision
===================

The ECO (``make eco-signoff``) started at 22:45 on run clean3_hold's
final database, once the base sign-off's extraction was written, and was
still in its first route round when this record was written. Its edit
stage added 297 cells and removed 2. It has no result here.

5. What these runs do not show
==============================

* Neither revision is signed off on the mended RTL: the base misses one
  corner spacing, and the ECO revision was not finished.
* Run clean3_hold is not a build from an empty folder: its stages up to
  the timing ECO are run clean3's, copied with their stamps.
* The macro clock lead at FF (17.9 ps against 20 after the trim) is the
  timing ECO stage's figure. ``make signoff-scripts`` ran on run
  clean3_hold's database from 23:25 (section 6).
* No views were written from either run.

6. Own scripts on run clean3_hold
=================================

``make signoff-scripts`` on run clean3_hold's final database and the
sign-off extraction reported:

::

  slvt_share: 12187 of 169199 cells SLVT, 7.20% (limit 28%)
  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  scan flush: PASS 16 chains
  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 46.7 ps (target 50)
  clock_tree_check: every clock tree target met at SS
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 28.4 ps (target 30)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 17.8 ps ahead of the register mean (target 20 to 40)
  clock_tree_check: 1 failures at FF

The constraint and floorplan checks passed. Macro leads are 44.3 to 58.3
ps at SS and 17.8 to 30.5 ps at FF. The clock trim could lift
``u_bdt.u_row_hi`` no further, because every repeater of the macro's own
chain was SLVT already (section 1); a swap of a shared buffer or a new
repeater was not tried. The clock tree check's self-test was still running
when this record was written.
