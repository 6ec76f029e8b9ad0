.. ---------------------------------------------------------------------------
.. clean3.rst : both revisions after the tree-row write mend
.. ---------------------------------------------------------------------------

==================================================================
Runs clean3, clean3_hold and clean3_edge: the mended RTL to GDS
==================================================================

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
stopped at 23:37 in its first route round, to leave the machine to CI.
Its edit stage added 297 cells and removed 2. It has no result; the ECO
of section 9 ran on run clean3_edge's base.

5. What these runs do not show
==============================

* Runs clean3 and clean3_hold sign off neither revision: clean3_hold's
  base misses one corner spacing, which run clean3_edge mends (section
  7); the ECO revision's layout on run clean3_edge fails hold at one
  scan input and has no sign-off verdict (section 9).
* Runs clean3_hold and clean3_edge are not builds from an empty folder:
  their stages up to the timing ECO are run clean3's, copied with their
  stamps, and clean3_edge's hold stage ran in clean3_hold's folder.
* The macro clock lead at FF (17.9 ps against 20 after the trim) is the
  timing ECO stage's figure. ``make signoff-scripts`` ran on run
  clean3_hold's database from 23:25 (section 6).
* Views were written from run clean3_edge only (``views.rst`` section
  11).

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

7. Run clean3_edge: corner spacings level along one axis
========================================================

The rule check after each splice (``flow/eco_drc.tcl``) leaves out the
markers on its checker's tile edges, except corner spacings whose two
nets have convex corners facing each other in the marker's box. The
marker that sign-off found on run clean3_hold (section 3) has a box of
zero height, (79.794, 108.173) to (79.812, 108.173) um on M3: the end of
``net21640`` and the end of ``net22164`` meet level in y, 18 nm apart in
x. The filter asked for corners apart along both axes, so it left the
marker out. A check in a box around the spot on run clean3_hold's hold
database reported it; with the filter of commit 4f57e0b (corners level
along one axis face each other too), the check around that stage's
routed nets keeps this marker and no other tile-edge marker (1 kept, 280
left out, 13 minutes at 4 threads).

Run clean3_edge is run clean3_hold's build folder with the hold stage and
the final database made again at commit 4f57e0b (8 threads, 01:23 to
02:24); the stamps found every stage up to the timing ECO unchanged:

=========================== ========== ===============================================
Step                        Ended      Result
=========================== ========== ===============================================
Hold selection, buffers     01:31      50 buffers, 100 changed nets (as in section 3)
Hold route, rounds 1 and 2  01:49      router markers 2 in round 1 (2 nets sent on),
                                       0 in round 2
Rule check, line-end step   02:13      116 markers, 1 corner spacing on a tile edge
                                       kept; 30 corner spacings mended on 21 nets, 86
                                       end-of-line keep-outs of held nets; clean after
                                       2 rounds
Final database and GDS      02:24
=========================== ========== ===============================================

Its sign-off run (8 threads, ``--record``, 02:24 to 03:07, beside the ECO
at 6 threads) passed the routing check and every other check; it ended
``SIGNOFF FAIL`` only because the pending row ``btag_slice:routing``
then named nothing that failed. Commit 0219a49 removed the row, and the
whole run again on the same database (8 threads, ``--record``, its own
output folder, 03:08 to 03:57, beside the ECO) ended::

  PASS  routing      5 of 5 items passed, 2664 s
  SIGNOFF PASS btag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================
Figure                              Run clean3_edge
=================================== ======================
Setup at SS (func; shift)           +10.21 ps; +6716 ps
Hold at FF / SS / TT                +2.66 / +2.81 / +3.83 ps
Clock slew at TT, clock skew        52.8 ps, 45.0 ps
Routing check, deck                 0 markers, 0
LVS                                 clean
Static IR drop at TT, VDD and VSS   0.80%, 0.69%
Power on the workload at TT         109.6 mW
Cells (buffers and ties aside)      149,293
Wire length                         751,041 um
=================================== ======================

Timing, power and wire length equal run clean3_hold's: the line-end
patches add metal of a few nanometres. Hold at FF is still 0.34 ps under
the plan's 3 ps margin for the late change; the worst hold path runs from
``u_lane0.phi_pipe[0][82]`` to a scan input of ``u_loader``.

8. Own scripts on run clean3_edge, and the macro clock lead
===========================================================

``make signoff-scripts`` on run clean3_edge's final database and the
sign-off extraction of section 7 reported:

::

  slvt_share: 12187 of 169199 cells SLVT, 7.20% (limit 28%)
  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  scan flush: PASS 16 chains
  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  clock_tree_check: every clock tree target met at SS
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 28.4 ps (target 30)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 17.8 ps ahead of the register mean (target 20 to 40)
  clock_tree_check: 1 failures at FF
  signoff-scripts: 1 failed

The constraint and floorplan checks and the clock tree check's
self-test (six damaged trees and a missing database, each rejected)
passed.

The clock tree is run clean3_hold's (the hold stage adds no clock
buffer), so ``u_bdt.u_row_hi`` still leads the register mean by 17.8 ps
at FF, against 20, and by 58.3 ps at SS, against at most 60. Its clock
runs through ten buffers from the clock input at the south edge, east
along the core and then north to the macro's pin at the north-east
corner, about 280 um of wire. A trial in OpenSTA on run clean3_hold's
database and sign-off extraction (not a flow stage; the cell replaced in
memory, the parasitics kept) measured two moves on that chain:

=========================================== ================ ================
Change                                      Lead at FF (ps)  Lead at SS (ps)
=========================================== ================ ================
None                                        17.8             58.3
``clkbuf_macro_tap_0`` BUFx4 to BUFx12 SLVT 20.4             65.2
``clkbuf_macro_rep_0_1`` BUFx12 to BUFx16f  19.3             61.1
=========================================== ================ ================

The two moves shifted the lead at SS 2.7 and 1.9 times as far as at FF:
a cell on this chain takes about twice as long at SS (the tap 29.1 ps
against 15.3, a repeater 25.3 against 13.9). The FF lead needs 2.2 ps
more while the SS lead has 1.7 ps to spare, so a faster cell on the
chain, which moves SS at least as far as FF, cannot meet both. Sign-off reads SS and FF with one
set of RC rules, so a shorter wire moves both leads alike; a shorter
chain wire on the upper layers together with slower cells could meet
both. That needs the chain routed again and was not tried. The target stays missed at FF.

9. The ECO revision on run clean3_edge
======================================

``make eco-signoff NUM_CORES=6`` started at 02:27 on run clean3_edge's
final database, once the base sign-off's extraction was written. Its edit
stage gave 628 changed nets, 297 new cells and 2 removed, as on run
clean3_hold's base (section 4). Round 1 of its route (6 threads, 168,702
held nets) went from 2,799 router markers after pass 0 to 81 after
pass 7, with a peak of 21.9 GB; in pass 8, the first on stubborn tiles,
the router grew to 26 GB in two minutes while the base's sign-off run,
its own scripts and views shared the machine, and the kernel ended it at
03:20 for want of memory (47 GB in all). ``make views-revision
REVISION=eco``, which the same script ran next, started the ECO's layout
again at 03:20 from the same edit, and the route rounds ran as below (6
threads; from 03:57 alone on the machine but for CI from 04:19 to 04:57):

=========== ======== ============================================== ==============================================
Round       Ended    Route                                          Check after the splice
=========== ======== ============================================== ==============================================
1           04:18    628 nets; router markers 2,799 after pass 0,   not run: 65 router markers send 57 nets
                     81 after pass 7, 65 after pass 8; peak 32 GB
2           04:38    57 nets; 5, then 0 markers; peak 13.0 GB       427 markers: 256 corner spacings mended on 175
                                                                    nets; then 4 markers name routed nets and
                                                                    send 4 nets with 4 keep-outs
3           05:13    4 nets; 0 markers                              7 corner spacings mended on 4 nets; 171
                                                                    end-of-line keep-outs of held nets: clean
=========== ======== ============================================== ==============================================

The rounds ended clean at 05:43. The threshold-voltage stage (its own
extraction, three corners in one session) found no setup path under its
3 ps margin at SS and six hold endpoints under 3 ps at FF, the worst at
-6.08 ps; it kept 3 of 6 swaps and left three endpoints under the
margin, the worst at -6.19 ps. The final database and GDS were written
at 06:01.

The ECO's sign-off run (``make eco-signoff-run``, 8 threads) started at
06:01:48. By 06:16 these checks had ended:

::

  PASS  lock, size, placement, bench (15 of 15), structure, design, grid, coverage,
        crossings, macros, equiv, frozen, electrical, parasitics, corners
  FAIL  slack        30 of 36 items passed, 749 s
          fail hold/func/SS: -0.001431 ns (at least 0), u_lane1.phi_pipe[0][240]$_DFF_P_/QN to u_lane1.z0_reject_q$_SDFF_PN0_/SI; 1 of 38811 endpoints miss
          fail hold/func/TT: -0.003567 ns (at least 0), same path
          fail hold/func/FF: -0.006187 ns (at least 0), same path
          (and the same three in mode shift)

Setup at SS is +3.8 ps. One hold path misses at every corner: the scan
input of lane 1's cut register ``z0_reject_q``, fed straight from
``u_lane1.phi_pipe[0][240]``. The ECO's stages have no hold buffer step;
its threshold-voltage stage tried the cut register's SLVT twin and did
not keep it. The run was stopped at 06:16, before the routing check, the
deck, LVS, power, IR drop, the gate-level runs, mutants and goals had
ended, to leave the machine to CI ahead of this record. The ECO revision
therefore has no sign-off verdict on the mended RTL, and it fails hold.

``make eco-scripts`` on this database and the sign-off run's extraction
(06:05 to 06:16) reported:

::

  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  scan flush: PASS 16 chains
  slvt_share: 12338 of 169494 cells SLVT, 7.28% (limit 28%)
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 46.8 ps (target 50)
  FAIL group skew u_lane1.u_lane_gate.u_icg: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_lane1.z0_reject_q$_SDFF_PN0_, 43.7 ps over 6128 registers (target 35)
  clock_tree_check: 1 failures at SS

The same cut register is the latest sink of lane 1's gated group at SS.
The FF half of the clock tree check and its self-test had not ended when
the scripts were stopped with the sign-off run. ECO views: ``views.rst``
section 12.

10. Run eco_edge: the cut register's scan input spliced again
=============================================================

Cause of section 9's hold miss. The edit stage puts each cut register on
the latest leaf that launches into it, splices its scan input behind a
register of that leaf, and after sizing moves its clock pin to the leaf
of its worst path's launching register. On run clean3_edge's base, lane
1's cut register went from leaf 478 to leaf 402 in that step, but its
scan input stayed behind ``u_lane1.phi_pipe[0][240]`` on leaf 478, and
the register itself stayed at (45.2, 9.6) um while leaf 402's buffer
stands at (133.9, 5.0) um, at the lane's other end: its clock pin hangs
on an 89 um branch of leaf 402, whose other 14 sinks lie between x =
129.6 and 139.1 um. Commit cd8ed20 makes the edit stage splice a moved
register again by the same rule, and put two BUFx2 delay buffers ahead
of its scan input where the register ahead of it still stands on
another leaf. It leaves the register, and its branch, where they were.

A first form of the change also moved the register beside leaf 402's
nearest register (89.5 um) and took its scan input from there. Its edit
stage (not routed) gave lane 1's cut path -41.91 ps of setup by the
placement estimate, against +24.60 ps with the branch. An OpenSTA
report of one path from ``u_lane1.z0_pipe[0][104]`` on the two edits'
databases, both by placement estimate, shows where the 87 ps went: the
capture clock came 55.6 ps earlier without the branch (the estimate
gives clock wires 51 ohm/um), the longer data net from the cone's last
gate at (74.2, 45.2) um added 22.4 ps, and the larger flop's setup time
9.1 ps. The form was dropped.

The edit of commit cd8ed20 ran from 08:05 to 08:12 (``make
build/eco_z0/patched.def``, 6 threads) on run clean3_edge's final
database: 631 changed nets, 299 new cells and 2 removed. Lane 0's cut
register, moved from leaf 154 to leaf 144, was spliced again behind
``u_lane0.z0_pipe[0][91]`` on its new leaf, 46.9 um away. Lane 1's, on
leaf 402, found no register of that leaf within the splice rule's 60 um
and went behind ``u_lane1.phi_pipe[0][240]`` again, now through the two
delay buffers. Hold at that scan input at FF, placement estimate, went
from -18.93 ps (section 9's database) to +6.67 ps; sign-off had measured
-6.19 ps on section 9's routed database. ``make eco-layout NUM_CORES=6``
then ran from 08:13, alone on the machine, and reused that edit. Its
route rounds:

=========== ======== ============================================== ==============================================
Round       Ended    Route                                          Check after the splice
=========== ======== ============================================== ==============================================
1           09:08    631 nets; router markers 2,835 after pass 0,   not run: 69 router markers send 59 nets
                     69 after pass 8; peak 32.7 GB
2           09:26    59 nets; 494, then 0 markers; peak 14.0 GB     423 markers: 248 corner spacings mended on 174
                                                                    nets; then 3 markers name routed nets and
                                                                    send 3 nets with 3 keep-outs
3           10:01    3 nets; 34, then 0 markers; peak 7.7 GB        7 corner spacings mended on 3 nets; 175
                                                                    end-of-line keep-outs of held nets: clean
=========== ======== ============================================== ==============================================

The rounds ended clean at 10:25. The threshold-voltage stage found no
setup path under its 3 ps margin at SS and five hold endpoints under
3 ps at FF, the worst at +1.69 ps; it kept 3 of 5 swaps and left two
under the margin, the worst at +2.73 ps. The final database and GDS were
written at 10:41.

``make eco-signoff-run`` (8 threads) ran from 10:41 to 11:27 and ended:

::

  PASS  lock, size, bench (15 of 15), placement, structure, grid, design, coverage,
        crossings, macros, equiv, frozen, electrical, mutants, parasitics,
        slack (36 of 36), corners, lvs, exceptions, constrained, sdc, power,
        gatesim (24 of 24), ir, routing, drc, rtl
  FAIL  clocks       8 of 10 items passed, 1403 s
          fail slew/func/TT: 89.129 ps (at most 60), u_lane1.z0_reject_q$_SDFF_PN0_/CLK; 14 of 18883 pins over
          fail slew/shift/TT: 89.129 ps (at most 60), u_lane1.z0_reject_q$_SDFF_PN0_/CLK; 14 of 18883 pins over
  OPEN  goals        5 of 6 items passed, 0 s
          fail eco_cells_added_moved: 299 (at most 250) [open: ...]
  SIGNOFF FAIL btag_slice_eco (not signed off): 27 passed; failed: clocks; open: goals

Setup at SS is +3.08 ps (``u_cfg.state_base[79]`` to
``u_cfg.push_word[66]``), hold +2.45 ps at SS, +3.89 at TT and +2.73 at
FF, all inside the slice's logic and port paths; lane 1's scan input
now holds by +18.2 ps at FF and +44.8 ps at SS (OpenSTA on the sign-off
extraction). IR drop is 0.80% on VDD and 0.69% on VSS, power 109.8 mW on
the workload at TT, wire length 763,590 um. The clock slew miss is the
89 um branch: leaf 402's BUFx2 drives it, and all 14 pins over the limit
are that leaf's. The section 9 run was stopped before this check ended,
so the branch's slew was not seen there. The goal row is the pending
one: the 299 cells are the edit's 297 and the two delay buffers.

``make eco-scripts`` on this database and its sign-off extraction (10:44
to 11:05): four-state (15 of 15 readback words) and its self-test, fit
loop (16 cycles), chain flush (16 chains) and SLVT share (7.28%) pass,
and the clock tree check's self-test passes. The clock tree check fails
three targets: lane 1's gated group spreads 43.7 ps at SS (target 35)
and 21.7 ps at FF (target 21), with ``u_lane1.z0_reject_q`` last in
both, and ``u_bdt.u_row_hi``'s clock pin leads the register mean by
18.0 ps at FF (target 20 to 40), as on the base (section 8). ECO views:
``views.rst`` section 13.

After the run, OpenSTA on this database with the sign-off extraction at
SS reconnected lane 1's cut register to each of the 12 leaves of lane
1's clock whose buffer stands within 25 um of it (the changed leaf net
then has no parasitics, as a short branch would have almost none). Its
worst setup path then starts at ``u_lane1.z0_pipe[1][104]`` on leaf 402
and misses by 2.86 to 14.49 ps; on leaf 402 with the branch it meets by
55.05 ps. The cut's two operands sit at the lane's two ends (leaf 478
near x = 45 um, leaf 402 near x = 139 um), and only a clock path shared
with leaf 402 up to the leaf recovers the slow corner's derating on
that operand's paths. The ECO revision therefore still needs its cut
register placed beside the leaf that clocks it, with its cone placed and
sized again for that place; no edit or route of that form has run.
