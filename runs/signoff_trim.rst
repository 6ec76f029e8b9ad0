.. ---------------------------------------------------------------------------
.. signoff_trim.rst : clock trim and corner-spacing rounds on the routed base
.. ---------------------------------------------------------------------------

================================================================
Clock trim and corner-spacing rounds on the routed base, run ``trim``
================================================================

Run ``trim`` (commit b22592a and its successors named below) starts from
the detailed route of run ``tree`` (``signoff_tree.rst`` section 1), whose
inputs did not change, and reruns the timing ECO on it: a new clock trim
ahead of the threshold-voltage swaps, and a rule check after each
held-wire route of the hold buffers. It was run with ``make final`` at 8
threads.

1. Clock tree trim
==================

Diagnosis
---------

``make clock-tree`` on run ``tree``'s final database, with its sign-off
extraction, missed five items at SS and two at FF:

::

  FAIL skew over all registers: earliest u_lane0.square_low_pipe\[0\]\[13\]$_DFF_P_, latest u_lane0.issue_bank$_DFF_P_, 54.0 ps (target 50)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 29.0 ps ahead of the register mean (target 40 to 60)
  FAIL macro offset u_lane0.u_bank_b0.u_macro: too late, 39.4 ps ahead of the register mean (target 40 to 60)
  FAIL macro offset u_lane1.u_bank_a0.u_macro: too late, 33.2 ps ahead of the register mean (target 40 to 60)
  FAIL macro offset u_lane1.u_bank_a1.u_macro: too late, 35.7 ps ahead of the register mean (target 40 to 60)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 14.2 ps ahead of the register mean (target 20 to 40)
  FAIL macro offset u_lane0.u_bank_b0.u_macro: too late, 18.2 ps ahead of the register mean (target 20 to 40)

The clock paths (``report_checks -format full_clock_expanded`` on the same
database and extraction) show two causes. Each macro pin sits at the end
of its own chain of seven LVT BUFx12 repeaters (``clkbuf_macro_rep_N_*``)
and one driver (``clkbuf_macro_N``), which the tree stage sized from
placement parasitics; routed, each stage of ``u_bdt.u_row_hi``'s chain
takes 30 to 37 ps at SS, and the pin arrives at 370.7 ps against a
register mean of 399.7 ps. The latest register, ``u_lane0.issue_bank``,
hangs below ``clkbuf_5_12_0_clk_regs``, a BUFx8 that drives 25.5 fF with a
48.9 ps output slew, which slows its leaf buffer to 52.8 ps:

::

     8   25.5   48.9   48.0  381.7 ^ clkbuf_5_12_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
     7    8.0   19.8   52.8  434.5 ^ clkbuf_leaf_134_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                20.0    1.0  435.5 ^ u_lane0.issue_bank$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Fix
---

``flow/eco_clock.tcl`` (``doc/plan.rst`` section 9.2), sourced by the
timing ECO ahead of its setup and hold swaps, swaps single clock buffers
to their SLVT twins where the excess over the targets, narrowed by 3 ps,
falls. A trial of the same file on run ``tree``'s final database with its
sign-off extraction kept 33 swaps in 38 s and gave skew 45.5 ps at SS and
25.8 ps at FF, macro leads 43.1 to 56.7 ps at SS and 20.9 to 28.2 ps at FF.

In run ``trim`` the stage's own extraction of the routed database read a
larger spread than the sign-off extraction of run ``tree``'s final
database, since run ``tree``'s hold swaps of clock buffers are not in it:

::

  eco: clock routed: skew 61.9 ps at SS, 32.0 ps at FF; macro leads 23.1 to 53.2 ps at SS macro leads 12.5 to 28.3 ps at FF; excess 83.1 ps over the narrowed targets
  eco: clock trim: skew 46.0 ps at SS, 25.8 ps at FF; macro leads 43.2 to 56.8 ps at SS macro leads 20.9 to 28.3 ps at FF; excess 2.7 ps over the narrowed targets
  eco: clock vt: skew 45.5 ps at SS, 25.8 ps at FF; macro leads 43.1 to 56.7 ps at SS macro leads 20.9 to 28.2 ps at FF; excess 2.7 ps over the narrowed targets

The trim kept 32 swaps (20 macro-chain repeaters and drivers, 12 register
tree buffers, among them ``clkbuf_5_12_0_clk_regs``) and gave up 5. The
excess left, 2.7 ps, lies in the FF macro leads: the lowest, 20.9 ps,
stands against the narrowed 23 ps and meets the target itself (20 ps) by
0.9 ps.
The hold swaps that followed kept 31 leaf buffers and 7 registers in SLVT,
and none was refused by the clock guard. Setup and hold of the stage,
before and after:

::

  eco: routed    SS setup    -6.96 ps  hold    -0.97 ps
  eco: routed    FF setup   348.20 ps  hold    -2.60 ps
  eco: routed    setup TNS -40.33 ps, 16 setup and 38 hold endpoints miss
  eco: vt        SS setup     5.67 ps  hold     2.84 ps
  eco: vt        FF setup   352.41 ps  hold    -0.81 ps
  eco: vt        setup TNS 0.00 ps, 0 setup and 9 hold endpoints miss

No setup swap was needed once the tree was trimmed; run ``tree`` had
needed four. 70 cells were swapped in all (run ``tree``: 47), and 18 hold
endpoints were left under the 3 ps margin (run ``tree``: 63).

2. Corner spacing after the held-wire route
===========================================

Diagnosis
---------

Run ``tree``'s hold route ended with no router marker, and sign-off then
found ten corner spacings on M2 and M3 (``signoff_tree.rst`` section 7),
each between a net that the route had routed and a held one. In the
held-wire session every held net is special, and the router keeps metal
spacing to special wires but judged no corner-to-corner spacing (20 nm,
``LEF58_CORNERSPACING``) against them.

The router's own checker, ``drt::check_drc``, on run ``tree``'s spliced
database read back as a normal database, found those ten corner spacings
between a routed and a held net, and no other marker between such nets.
It splits its box into worker tiles of seven global-route cells (3.99 um)
and clips shapes at their edges: a 60 x 60 um box gave 128 markers, most
on tile edges, where sign-off had three. A 60 x 60 um box took 88 s and a
whole-die run passed 45 GB and was stopped.

Fix
---

``flow/eco_drc.tcl`` runs the checker in boxes around the routed nets
(each net's wires grown by 2 um, merged up to 30 x 30 um), leaves out
markers on tile edges (a marker between two nets that an edge crosses, a
marker of one net within 20 nm of one), and writes the rest in the
router's report format. ``eco_z0_check.tcl`` runs it on every spliced
database, and ``eco/route_markers.py --check`` releases the held nets that
its markers pair with a routed net, so that the next round routes both.
The hold route (``make hold-route``) and the ECO route (``eco/eco.mk``)
both take these rounds.

3. Hold buffers and their route rounds
======================================

After the swaps 18 hold endpoints lay under the 3 ps margin at FF (run
``tree``: 63), and ``eco_hold.tcl`` put one BUFx2 ahead of each, which
split 18 nets into 36. The rounds of ``make hold-route``:

=========== ================ ============================================ =================
Round       Router markers   Check after the splice                       Held nets released
=========== ================ ============================================ =================
1           1                not run (router markers left)                1
2           0                27 markers, 4 between a routed and a held net 4
3           0                28 markers, 1 between a routed and a held net 1
4           0                27 markers, none between a routed and a held
                             net                                          none
=========== ================ ============================================ =================

Each router round took 2 to 3 minutes with a peak of 10.4 GB, each check
about 4 minutes. The 27 markers that the last check kept involve no
routed net: all are end-of-line keep-out markers of held nets, 30 nm from
a tile edge (one, between two held nets, 5 nm from it). They name no
routed net, so the round ends, and sign-off's routing check found none of
them. Of the 167,372 held nets every one kept
its shapes. The DEF round trip left 7,394 supply pins open, which
``eco_supply.tcl`` connected again.

4. Sign-off
===========

The first whole run of ``make signoff-run`` (8 threads, 33 min) on the
final database passed every check that judges the layout, and failed only
where the two pending rows of run ``tree`` now named nothing:

::

  PASS  slack        36 of 36 items passed, 638 s
  PASS  lvs          7 of 7 items passed, 613 s
  PASS  ir           2 of 2 items passed, 1721 s
  FAIL  routing      5 of 6 items passed, 1887 s
          fail pending/*: nothing fails under the pending row btag_slice:routing: remove the row
  FAIL  drc          3 of 4 items passed, 1950 s
          fail pending/*: nothing fails under the pending row btag_slice:drc: remove the row
  SIGNOFF FAIL btag_slice (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing read 0 rule violations, shorts and opens; the deck ran its 258
rules with no marker judged. Setup at SS is +5.67 ps
(``u_loader.sig_value[0]`` to ``u_pairs.sorted_q[78]``) and hold at FF
+3.02 ps (``u_lane1.x0_pipe[0][45]`` to the scan input of
``u_lane1.stage_pass[0][20]``), so the plan's 3 ps margins of the late
change hold at every endpoint (``doc/plan.rst`` section 4.1). IR drop is
0.80% on VDD and 0.69% on VSS, and power 112.1 mW on the workload at TT.
The two rows were removed from ``signoff/pending``.

A second whole run (8 threads, 31 min) on the same database, with the
rows removed, gave the verdict:

::

  PASS  routing      5 of 5 items passed, 1658 s
  PASS  drc          3 of 3 items passed, 1839 s
          note: the deck ran on 105 of the die's 522 windows; --seed draws others
  SIGNOFF PASS btag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's (``runs/signoff.csv``). The deck judges
a draw of 105 of the die's 522 windows of 10 um; the rule check of the
hold route covered the boxes around every routed net of the stage.

5. Clock tree check
===================

``make clock-tree`` with the first run's extraction met every target:

::

  PASS skew over all registers: earliest u_lane0.square_low_pipe\[0\]\[13\]$_DFF_P_, latest u_loader.stage_abort_tail\[1\]$_SDFF_PN0_, 45.5 ps (target 50)
  PASS skew over all registers: earliest u_lane1.qx1_pipe\[3\]\[15\]$_DFF_P_, latest u_lane0.issue_bank$_DFF_P_, 25.8 ps (target 30)
  FIGURE clock_insertion_max_ps_ss 427.0
  FIGURE clock_insertion_max_ps_ff 230.5
  clock_tree_check: every clock tree target met at FF

Macro leads are 43.1 to 56.7 ps at SS (target 40 to 60) and 20.9 to 28.2
ps at FF (target 20 to 40), every clock-gate group within 35 ps at SS and
21 ps at FF. The ``clock_tree`` row was removed from ``signoff/pending``.

============================== =========== =========== ===========
Figure (ps)                    Target      Run tree    Run trim
============================== =========== =========== ===========
Skew at SS                     50          54.0        45.5
Skew at FF                     30          29.5        25.8
Macro lead at SS               40 to 60    29.0-53.1   43.1-56.7
Macro lead at FF               20 to 40    14.2-28.3   20.9-28.2
Setup at SS, sign-off          0 (3)       +5.29       +5.67
Hold at FF, sign-off           0 (3)       +1.84       +3.02
Corner spacings, sign-off      0           15          0
============================== =========== =========== ===========

The picture ``runs/trim_base.png`` is of the final database of this run
(``make picture`` on ``6_final.odb``): cells, macros, keep-outs, pins and
signal wires on M5 to M7.

6. Release run
==============

``signoff run signoff/btag_slice.toml --release`` (6 threads) on the same
database applied the release bars, with nothing open for the base:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS btag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-scripts`` on the same database (constraints in the flow,
functional and shift modes, floorplan, SLVT share 8.03%, four-state,
chain flush of 16 chains, fit loop, clock tree and its self-test) ended
with ``signoff-scripts: 0 failed``.
