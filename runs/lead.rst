.. ---------------------------------------------------------------------------
.. lead.rst : the macro clock lead on the base, the cut registers' leaves on the ECO
.. ---------------------------------------------------------------------------

=============================================================
Runs clean3_lead and eco_leaf: macro chains and cut registers
=============================================================

Run ``clean3_lead`` is the base of the mended RTL with the timing ECO
stage and the stages after it made again, with a clock trim that may
put a late macro's repeater in a narrower master. Run ``eco_leaf`` is
the ECO revision on that base, with an edit stage that puts each cut
register at the centre of the leaf that clocks it.

1. Cell trial on u_bdt.u_row_hi's chain
=======================================

Run clean3_edge's clock tree check missed one target: ``u_bdt.u_row_hi``
led the register mean by 17.8 ps at FF against 20 to 40, and by 58.3 ps
at SS against 40 to 60 (``clean3.rst`` section 8). Its chain is a BUFx4
tap and eight BUFx12 repeaters, all SLVT after the trim, so no twin swap
was left, and a faster cell moves the SS lead about twice as far as the
FF lead.

OpenSTA on run clean3_hold's final database (the same clock tree) with
the SS and FF SPEFs of its sign-off run, one corner a session, replaced
each of the chain's nine cells and the shared buffer ahead of its tap in
memory by each of twelve buffer masters from BUFx2 to BUFx24 in either
threshold voltage, the parasitics kept, and measured the lead. Of the
230 single changes, 41 raised the FF lead by more than 0.5 ps while they
raised the SS lead by less than 1.5 ps, 25 of them a BUFx3, BUFx4f or
BUFx6f in a BUFx12 repeater's place. Some of them:

=================================================== ============ ============
Change                                              FF lead (ps) SS lead (ps)
=================================================== ============ ============
None                                                17.83        58.34
``clkbuf_macro_rep_0_4`` BUFx12 SLVT to BUFx6f LVT  +2.23        -0.94
``clkbuf_macro_rep_0_5`` BUFx12 SLVT to BUFx6f LVT  +2.74        +0.30
``clkbuf_macro_rep_0_6`` BUFx12 SLVT to BUFx4f SLVT +1.74        -2.27
``clkbuf_macro_rep_0_7`` BUFx12 SLVT to BUFx6f SLVT +4.49        +6.02
``clkbuf_macro_0`` BUFx12 SLVT to BUFx16f SLVT      +2.15        +4.81
=================================================== ============ ============

The cause was not traced stage by stage: a narrower repeater loads the
cell ahead of it, which also drives about 35 um of wire, less, and its
own delay differs between the corners in another ratio than the BUFx12's.
Commit 2846c73 lets the trim try each narrower master of either
threshold voltage for a late macro's repeater whose twin swap is not
kept, and keep the one that lowers the excess over the narrowed targets
most, only where the slew at TT at the pins that its output drives stays
under 45 ps. The cell stays inside its old outline; the swap stage lists its
nets and the hold stage routes them again with the hold buffers' nets.

2. Run clean3_lead
==================

A clone of commit 0aa76a2 with the flow files of commit 2846c73 was
given a copy of run clean3_edge's build folder (``build/flow`` only); the
stamps found every stage up to the detailed route unchanged, and ``make
final NUM_CORES=8`` ran the timing ECO and every stage after it, alone
on the machine but for an edit-stage trial of the ECO (14:02 to 15:03):

=========================== ========== ===============================================
Step                        Ended      Result
=========================== ========== ===============================================
Timing ECO (trim and swaps) 14:12      43 swaps, 7 of them repeaters put in narrower
                                       masters; setup +10.21 ps at SS, hold +0.74 ps
                                       at FF (the stage's extraction)
Hold selection, buffers     14:20      49 buffers; 108 changed nets, 10 of them the
                                       narrower repeaters' nets
Hold route, rounds 1 and 2  14:37      router markers 2 in round 1 (2 nets sent on),
                                       0 in round 2
Rule check, line-end step   14:56      116 markers, 1 corner spacing on a tile edge
                                       kept; 29 corner spacings mended on 20 nets, 87
                                       end-of-line keep-outs of held nets; clean after
                                       2 rounds
Final database and GDS      15:03
=========================== ========== ===============================================

The trim's lines, with the stage's own extraction (three corners in one
session):

::

  eco: clock routed: skew 58.9 ps at SS, 31.4 ps at FF; macro leads 15.4 to 53.1 ps at SS macro leads 6.8 to 30.5 ps at FF; excess 74.4 ps over the narrowed targets
  eco: clock: clkbuf_macro_0 BUFx12_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL: excess 66.9 to 65.5 ps, output slew 19.4 ps at TT
  eco: clock: clkbuf_macro_rep_0_7 BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: excess 59.5 to 48.9 ps, output slew 11.6 ps at TT
  eco: clock: clkbuf_macro_rep_0_6 BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: excess 34.3 to 27.1 ps, output slew 25.0 ps at TT
  eco: clock: clkbuf_macro_8 BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: excess 8.5 to 7.8 ps, output slew 26.1 ps at TT
  eco: clock: clkbuf_macro_rep_0_5 BUFx12_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL: excess 7.5 to 5.5 ps, output slew 21.8 ps at TT
  eco: clock: clkbuf_macro_9 BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: excess 3.2 to 2.5 ps, output slew 26.1 ps at TT
  eco: clock: clkbuf_macro_rep_8_5 BUFx12_ASAP7_75t_SL to BUFx3_ASAP7_75t_L: excess 2.5 to 1.9 ps, output slew 17.8 ps at TT
  eco: clock trim: skew 46.7 ps at SS, 28.4 ps at FF; macro leads 44.4 to 53.0 ps at SS macro leads 23.0 to 30.5 ps at FF; excess 1.4 ps over the narrowed targets

The excess left is the FF skew, 28.4 ps against the narrowed 27 (target
30). In run clean3 the trim had ended at macro leads of 42.7 to 58.4 ps
at SS and 17.9 to 30.5 ps at FF (``clean3.rst`` section 1).

``runs/lead_base.png`` is this final database, drawn by ``make picture``
(``PLACED_ODB`` set to it).

3. Sign-off of run clean3_lead
==============================

After the final database was written, the clone was moved forward to
commit 883e2c9, whose change is the ECO's edit stage only, and ``make
signoff-run NUM_CORES=8`` (``--record``) ran from 15:03 to 15:30 beside
a first ECO layout at 6 threads (the edit of commit 883e2c9, stopped in
its first route round, section 5). It ended::

  PASS  lock, size, placement, design, bench (13 of 13), structure, coverage, grid,
        equiv, crossings, macros, lvs, electrical, parasitics, slack (36 of 36), corners,
        gatesim (20 of 20), power, exceptions, constrained, clocks, sdc, ir, routing,
        drc, mutants, rtl, goals
  SIGNOFF PASS btag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================
Figure                              Run clean3_lead
=================================== ======================
Setup at SS (func; shift)           +9.82 ps; +6716 ps
Hold at FF / SS / TT                +2.67 / +2.36 / +3.84 ps
Clock slew at TT, clock skew        46.2 ps, 45.0 ps
Port register skew at SS            20.1 ps (limit 52.0)
Routing check, deck                 0 markers, 0
LVS                                 clean
Static IR drop at TT, VDD and VSS   0.80%, 0.69%
Power on the workload at TT         109.6 mW
Cells (buffers and ties aside)      149,293
Wire length                         751,031 um
=================================== ======================

Setup is 0.39 ps and hold at SS 0.45 ps below run clean3_edge's. Hold
is 0.33 ps under the plan's 3 ps margin for the late change at FF and
0.64 ps at SS; the margin is the late change's (plan section 4.1), not a
sign-off limit.

4. Own scripts on run clean3_lead
=================================

``make signoff-scripts`` on run clean3_lead's final database and the
sign-off extraction of section 3 (15:30 to 15:46, beside the ECO's
layout) ended ``signoff-scripts: 0 failed``:

::

  slvt_share: 12181 of 169198 cells SLVT, 7.20% (limit 28%)
  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  scan flush: PASS 16 chains
  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 46.7 ps (target 50)
  clock_tree_check: every clock tree target met at SS
  PASS skew over all registers: earliest u_lane1.phi_pipe\[1\]\[195\]$_DFF_P_, latest u_cfg.invsig\[49\]$_DFF_P_, 28.4 ps (target 30)
  PASS macro offset u_bdt.u_row_hi.u_macro: 24.1 ps ahead of the register mean (target 20 to 40)
  clock_tree_check: every clock tree target met at FF
  signoff-scripts: 0 failed

The constraint and floorplan checks and the clock tree check's self-test
passed. The clock tree figures at both corners:

======================================== ================ ================
Figure (ps)                              SS               FF
======================================== ================ ================
Insertion delay, latest register         411.5            222.3
Skew over all registers                  46.7             28.4
Skew inside a clock-gate group, worst    24.9 (lane 1)    18.1 (lane 1)
Macro clock pin ahead of the mean        44.4 to 52.9     23.1 to 30.5
``u_bdt.u_row_hi``                       45.3             24.1
======================================== ================ ================

With the sign-off run of section 3 and these scripts, run clean3_lead
signs the base revision off. The parts ran as ``make signoff-run`` and
``make signoff-scripts``, the targets that ``make signoff`` calls in
turn, on a database that ``make final`` had built; ``make signoff``
itself was not run as one command.

5. Run eco_leaf: each cut register at the centre of its leaf
============================================================

In run eco_edge the edit stage moved lane 1's cut register
``u_lane1.z0_reject_q`` to leaf 402, the leaf of its worst path's launch
register, and left it at (45.2, 9.6) um while that leaf's buffer stands
at (133.9, 5.0) um: its clock pin hung on an 89 um branch, which failed
the clock slew limit and made it the latest register of lane 1's gated
group (``clean3.rst`` section 10). Commit 883e2c9 times each cut register
on every candidate leaf with the register put at that leaf's sinks'
centre: the leaf it joined first, its worst launcher's leaf, and every
leaf of its clock whose centre lies within 25 um of the gate that drives
its D pin. The best setup by placement estimate wins, and the register
is legalised there, takes its scan enable from that leaf and is spliced
into its chain again. Commit ebe8281 mends the first form of the search,
which looked each candidate leaf up through the edit's net lookup and so
sent every leaf net of both lane clocks to the route (1,620 changed nets;
the route of that form was stopped in its first round).

The clone of run clean3_lead, moved forward to commit ebe8281, ran
``make eco-layout NUM_CORES=12`` from 15:54, alone on the machine (the
ECO's stages keep their pinned 6 threads, section 6). The
edit stage (15:54 to 16:17) gave 630 changed nets, 297 new cells and 2
removed cells, with the base's sign-off extraction for the leaves'
arrivals. Its search, by placement estimate:

=========== ============ ============================== =================== ==================
Register    Candidates   Setup on the first leaf (ps)   Leaf taken          Setup there (ps)
=========== ============ ============================== =================== ==================
Lane 0      15           +29.28 (leaf 154)              44, (72.9, 122.7)   +49.21
Lane 1      48           -8.26 (leaf 478)               65, (76.5, 37.9)    +30.25
=========== ============ ============================== =================== ==================

Lane 1's register at leaf 402's centre, at the lane's other end from its
cone, read -45.92 ps, and at the leaves within 25 um of its cone's last
gate +8.88 to +31.39 ps. Both registers were spliced behind a register of
their own new leaf, 1.1 and 1.2 um away, so no delay buffer was needed
ahead of a scan input: the edit adds 297 cells, against 299 in run
eco_edge.

6. Run eco_leaf: route rounds and final database
================================================

The route rounds (6 threads, the ECO's pinned count; ``NUM_CORES=12``
on the command line reaches only the base's own sessions) ran alone on
the machine but for CI from 17:07 (``ci_time.rst`` section 15):

=========== ======== ============================================== ==============================================
Round       Ended    Route                                          Check after the splice
=========== ======== ============================================== ==============================================
1           16:38    630 nets; router markers 2,804 after pass 0,   not run: 69 router markers send 56 nets
                     69 after pass 8; peak 22.0 GB
2           16:49    56 nets; 374, then 0 markers; peak 13.6 GB     437 markers: 248 corner spacings mended on 169
                                                                    nets; then 4 markers name routed nets and
                                                                    send 4 nets with 4 keep-outs
3           17:10    4 nets; 65, then 0 markers; peak 8.2 GB        8 corner spacings mended on 4 nets; 189
                                                                    end-of-line keep-outs of held nets: clean
=========== ======== ============================================== ==============================================

The rounds ended clean at 17:26, with every one of the base's 168,643
unchanged nets in its routed shapes.

The threshold-voltage stage (its own extraction, three corners in one
session) found one setup path under its 3 ps margin at SS (+2.77 ps) and
two hold endpoints under 3 ps at FF, the worst at +2.59 ps; it kept 1
of 7 swaps (``u_cfg.state_base[79]`` to SLVT) and left the two hold
endpoints. The final database and GDS were written by 17:35.

7. Sign-off of run eco_leaf
===========================

The first whole sign-off run (``make eco-signoff-run NUM_CORES=8``,
from 17:35, clone at commit ebe8281) failed its clock check only on the
pending row that run eco_edge's clock slew miss had left
(``nothing fails under the pending row btag_slice_eco:clocks:slew/*:
remove the row``); it was stopped at 17:55, before the routing check,
the deck and the goals had ended. Commit 1dea5bb removed that row, and
the whole run again on the same database (``make eco-signoff-run
NUM_CORES=12``, ``--record``, its own output folder, 17:55 to 18:19)
ended::

  PASS  lock, size, placement, structure, bench (15 of 15), grid, design, equiv, macros,
        coverage, crossings, mutants, frozen, parasitics, electrical, slack (36 of 36),
        corners, gatesim (24 of 24), lvs, power, exceptions, constrained, clocks, sdc,
        ir, drc, rtl
  FAIL  routing      4 of 5 items passed, 1398 s
          fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _061220_ and net21536 at 163.134 96.804 um, ... 96.813 um, ... 96.822 um
  OPEN  goals        5 of 6 items passed, 0 s
          fail eco_cells_added_moved: 297 (at most 250) [open: ...]
  SIGNOFF FAIL btag_slice_eco (not signed off): 27 passed; failed: routing; open: goals; not applicable: antenna, rebuilt, levels, faults, record

=================================== ======================
Figure                              Run eco_leaf
=================================== ======================
Setup at SS (func; shift)           +4.08 ps; +6713 ps
Hold at FF / SS / TT                +2.59 / +2.89 / +3.73 ps
Clock slew at TT, clock skew        46.2 ps, 45.1 ps
Slew at SS                          304.5 ps (limit 320)
Routing check, deck                 3 markers, 0
LVS                                 clean
Static IR drop at TT, VDD and VSS   0.80%, 0.69%
Power on the workload at TT         109.7 mW
Cells added, moved                  297, 0
Wire length                         763,138 um
=================================== ======================

The clock slew is the base's (46.2 ps at ``u_cfg.table_data[262]``), and
the cut registers no longer stand apart from their leaves. The worst
setup path runs from ``u_cfg.state_base[75]`` to ``u_cfg.push_word[66]``,
in the configuration block's new logic.

The three markers are one end-of-line keep-out on M2 at (163.134, 96.80
to 96.82) um between ``net21536``, a net that the ECO routed in round 1,
and ``_061220_``, a held net of the base. The rule check after the
splice of round 3 reported it (``check_drc_3.rpt``), but ``route_spots.py`` counts no
``Lef58EolKeepOut`` marker, whichever nets it names: in earlier runs the
held-wire session reported such markers between held nets that the
sign-off routing check did not find (175 in run eco_edge, whose routing
check passed). So no round sent ``net21536`` on, and the rounds ended
clean by their own count with 189 such markers uncounted. The miss
stands in ``signoff/pending``; no route of that net again has run.

8. Own scripts of run eco_leaf
==============================

``make eco-scripts`` first ran from 17:37 on the first sign-off run's
extraction and failed the clock tree check and its self-test: the plan's
tree table then had a fourth column with run clean3_lead's figures, and
the check refused it (``FAIL targets: the tree table has 4 columns, not
3``). Commit 83342bd put the table back to three columns. ``make
eco-scripts`` on the second sign-off run's extraction (17:57 to 18:08)
ended ``eco-scripts: 0 failed``:

::

  four-state run: 84 cycles, 15 of 15 readback words matched, 0 errors
  four-state: SELF-TEST PASS
  PASS fit loop: 16 cycles (limit 16), 17 loops regular
  scan flush: PASS 16 chains
  slvt_share: 12330 of 169493 cells SLVT, 7.27% (limit 28%)
  PASS group skew u_lane1.u_lane_gate.u_icg: ... 24.8 ps over 6128 registers (target 35)
  PASS macro offset u_bdt.u_row_hi.u_macro: 45.4 ps ahead of the register mean (target 40 to 60)
  clock_tree_check: every clock tree target met at SS
  PASS group skew u_lane1.u_lane_gate.u_icg: ... 18.1 ps over 6128 registers (target 21)
  PASS macro offset u_bdt.u_row_hi.u_macro: 24.2 ps ahead of the register mean (target 20 to 40)
  clock_tree_check: every clock tree target met at FF
  eco-scripts: 0 failed

Skew over all registers is 46.8 ps at SS and 28.5 ps at FF, and the
macro leads 44.5 to 52.2 ps at SS and 23.2 to 30.2 ps at FF. Lane 1's
cut register is no longer the latest of its group (43.7 ps at SS and
21.7 ps at FF in run eco_edge). ``make views-revision REVISION=eco``
wrote the ECO views from the first sign-off run's extraction of the same
database (``views.rst`` section 15).

9. What these runs do not show
==============================

* Run eco_leaf does not sign off the ECO revision: its routing check
  finds one end-of-line keep-out (3 markers), and its cell count (297
  against 250) is open. Both stand in ``signoff/pending``.
* Neither revision was signed off by one ``make signoff`` command: the
  base ran ``make final``, ``make signoff-run`` and ``make
  signoff-scripts``, and the ECO ``make eco-layout``, ``make
  eco-signoff-run`` and ``make eco-scripts``, the targets that ``make
  signoff`` calls, side by side as sections 2 to 8 give. ``make
  eco-signoff`` also runs ``make eco-synth``, whose stamps found the ECO
  synthesis unchanged.
* Run clean3_lead is not a build from an empty folder: its stages up to
  the detailed route are run clean3's, copied with their stamps.
* The leaf search times each candidate by placement estimate; the
  chosen leaves were not compared with the others on the routed
  extraction.
