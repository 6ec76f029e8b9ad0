.. ---------------------------------------------------------------------------
.. tree_base.rst : clock tree rebuilt to its skew and macro targets
.. ---------------------------------------------------------------------------

================================================
Clock tree rebuilt to its skew and macro targets
================================================

1. Why
======

On the routed database of run ``margins`` the project's clock tree check
missed skew over all registers (78.0 ps at SS against 50, 37.5 ps at FF
against 30) and put every macro clock pin 1.1 to 14.0 ps ahead of the
register mean at FF, against 20 to 40 (``runs/vt_eco_base.rst`` section 7).
The tree stage of that run inserted 7,702 hold buffers. The figures below
come from ``make clock-tree`` with placement parasitics, the same check
that sign-off's extraction feeds on the routed database.

2. Diagnosis
============

A probe of the tree printed, for each clock gate and each macro, the chain
of clock cells from the root with the arrival at SS on the sign-off
extraction of run ``margins``:

::

  u_cfg.u_control_gate.u_icg(ICGx2 178,83 in=327.8)
     delaybuf_1_clk in=301.8   delaybuf_0_clk in=269.1   delaybuf_5_clk in=233.8
     delaybuf_4_clk in=209.5   delaybuf_3_clk in=185.4   delaybuf_2_clk in=157.6
     delaybuf_6_clk in=123.7   clkbuf_1_0__f_clk in=89.8  clkbuf_0_clk in=40.9
  u_lane0.u_lane_gate.u_icg(ICGx2 136,110 in=126.8)
     clkbuf_1_0__f_clk in=89.8  clkbuf_0_clk in=40.9
  u_lane0.u_bank_a0.u_macro(fakeram7_128x64 in=391.9)
     clkbuf_macro_2(BUFx4 in=315.2)  clkbuf_2_1_0_clk_regs in=265.8  ...

The tree builder balances each gated subtree, and the ungated register
tree, against the deepest one (a fit lane with 6,127 registers) by chains
of delay buffers of about 25 to 30 ps each at SS. The two shallow groups
got one buffer too many: the control registers arrived at 447 to 457 ps and
the pair selector at 436 to 442 ps, against 379 to 407 ps for the lanes.
The macro buffers hung on level-2 nets of the ungated tree, whose arrival
left almost no lead after the BUFx4 and its feed wire.

3. Fix
======

``flow/cts_post.tcl`` gained three steps after the tree builder, in the
order given in ``doc/plan.rst`` section 9:

* the branch holding the latest register moves up its delay chain one
  buffer at a time while the predicted spread at SS falls. The control
  gate moved up two buffers (54 ps) and the pair selector's gate one
  (30 ps);
* each macro gets a branch of its own: a BUFx4 tap beside the driver of an
  ungated tree net, BUFx12 repeaters at most 40 um apart, and a BUFx12
  beside the pin. The tap and the number of segments are chosen for 30 ps
  at FF and 50 ps at SS ahead of the register mean, with a branch delay
  model fitted to the measured branches in four rounds;
* leaf buffers more than 35 ps before the latest register at SS are made
  smaller (5 of 1,622 in this run).

Trials on the tree database of run ``margins``, with the repair skipped,
settled the branch design:

============================================ ============ ============ ==========================
Macro branch                                 Skew SS (ps) Skew FF (ps) Macro lead, FF and SS (ps)
============================================ ============ ============ ==========================
Feed on the nearest tree net, BUFx12         113.4        58.9         -107 to 192 (diverged)
Tap beside a tree driver, one long wire      53.4         27.3         11 to 29 and 34 to 70
Repeaters every 40 um, BUFx12 tap            52.4         27.3         14 to 32 and 36 to 58
Repeaters, BUFx4 tap, segments chosen        49.7         27.3         23 to 36 and 41 to 60
============================================ ============ ============ ==========================

Feeds of macro buffers on the balancing chains delayed every tree below
them. A single long wire scaled by 1.35 between SS and FF against the
tree's 1.85, so no branch met both corners. Five BUFx12 taps on the root
net of the ungated tree made its registers 17 ps later at SS.

4. Result
=========

Run ``tree`` is ``make place`` and ``make cts`` of flow variant ``base``
at 8 threads, on the outline now fixed in the floorplan. The placed
database is byte for byte that of run ``margins``. Its first tree (commit
abf207d) had the three steps above. The second (commit 3311ea5) adds the
put-back step of section 5. Each tree stage took 14 minutes. The second
tree's log:

::

  cts_post: u_cfg.u_control_gate.u_icg moved up 1 delay buffers to delaynet_0_clk (25.4 ps earlier at SS)
  cts_post: u_pairs.u_gate.u_icg moved up 1 delay buffers to delaynet_4_clk (30.4 ps earlier at SS)
  cts_post: u_cfg.u_control_gate.u_icg moved up 1 delay buffers to delaynet_5_clk (28.7 ps earlier at SS)
  cts_post: BUFx6f put back ahead of u_cfg.u_control_gate.u_icg, room 18.0 ps, latest register now 461.2 ps against 464.5 ps
  cts_post: BUFx6f put back ahead of u_pairs.u_gate.u_icg, room 18.2 ps, latest register now 461.4 ps against 464.5 ps
  cts_post: 5 of 1622 leaf buffers made smaller, floor 432.7 ps at SS below the latest register at 467.7 ps
  [INFO RSZ-0032] Inserted 4972 hold buffers.
  worst slack max 4.37
  worst slack min 9.22

The tree stage's figures are given in the table below, all from
``make clock-tree`` on ``4_cts.odb`` with placement parasitics.

============================================ ================ ================ ================
Figure                                       Run ``margins``  First tree       Second tree
============================================ ================ ================ ================
Skew over all registers, SS (target 50)      71.3 ps          49.7 ps          49.7 ps
Skew over all registers, FF (target 30)      38.1 ps          27.3 ps          27.3 ps
Latest register, SS (target 500)             499.2 ps         474.7 ps         475.1 ps
Macro lead at FF (target 20 to 40)           0.1 to 9.0 ps    22.8 to 36.3 ps  20.3 to 36.5 ps
Macro lead at SS (target 40 to 60)           1.7 to 24.0 ps   40.7 to 59.7 ps  42.4 to 69.6 ps
Pair selector's registers at SS              484.4 to 491.0   437.7 to 444.3   455.6 to 462.2
Largest gate-group skew, SS (target 35)      28.5 ps          28.5 ps          28.5 ps
Hold buffers of the tree stage               7,702            4,918            4,972
Flow WNS at SS and hold at FF after repair   +5.0, +10.0 ps   +4.37, +9.27 ps  +4.37, +9.22 ps
============================================ ================ ================ ================

In the second tree every item of the check passes at both corners but
one: ``u_bdt.u_row_lo`` leads by 69.6 ps at SS (34.8 ps at FF). The
earliest and the latest register at SS both lie in the loader
(``write_data[16]`` and ``write_data[4]``), on the ungated tree's own
spread.

5. Global route of the first tree: the sorter loses its skew
============================================================

``make grt`` on that tree, with the repair margins of run ``margins``
(setup 5 ps, hold 15 ps), started setup repair at -46.0 ps, as run
``margins`` did, but stalled on the pair sorter:

::

  Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
   2200* | ... |  -22.089 |    -1763.9 |    -2567.7 |    863 | u_pairs.sorted_q[160]$_DFFE_PP_/D
   2630* | ... |  -21.096 |    -1140.2 |    -1730.6 |    863 | u_pairs.sorted_q[183]$_DFFE_PP_/D

Run ``margins`` was at -14.9 ps and -609.8 ps of TNS after 2,200 iterations
and ended at +1.32 ps. The worst path runs from ``u_loader.sig_value[0]``,
on the ungated tree at 464 ps, to ``u_pairs.sorted_q[160]`` at 424 ps, so
it pays 40 ps of skew. Before the change the pair selector's registers
arrived some 30 ps after the loader's. Moving the selector's gate up a
whole delay buffer (30 ps) took it 20 ps further than the spread needed.
The run was stopped after 40 minutes.

A delay buffer is now put back ahead of each moved gate, the first of
BUFx12 down to BUFx2 that keeps the branch's latest register 2 ps before
the other registers' latest. On the tree database:

::

  cts_post: BUFx6f put back ahead of u_cfg.u_control_gate.u_icg, room 18.0 ps, latest register now 461.2 ps against 464.5 ps
  cts_post: BUFx6f put back ahead of u_pairs.u_gate.u_icg, room 18.2 ps, latest register now 461.4 ps against 464.5 ps

The pair selector's registers moved from 437.7 to 444.3 ps to 455.6 to
462.2 ps at SS, and the skew stayed at 49.7 and 27.3 ps. The branch of
``u_bdt.u_row_lo`` then came out 69.6 ps ahead at SS (34.8 ps at FF): the
macro step carries each macro's measured residual over to every other
tap.

A variant (commit d27ac0e) kept the residual for the tap it was measured
on, gave each macro a tap net of its own, ran six rounds and kept the best
whole round. Its tree stage (``make cts``, then ``make clock-tree`` on
``4_cts.odb``) kept the skew at 49.7 and 27.3 ps but left 11 macro items
failing, from 3.0 ps ahead at FF (``u_lane0.u_bank_b0``, target 20 to 40)
to 39.3 ps at SS: with fewer taps per net allowed, the step chose chain
nets far from the macros, where the fitted model misses by up to 27 ps.
The macro step was set back to the form of the tree database trial above,
with its one SS miss, and the tree stage and global route were run again
on it.

6. Global route of the second tree, stopped
===========================================

``make grt`` on the second tree, with the repair margins now derived in
``doc/plan.rst`` section 4.1 (setup 11 ps, hold 20 ps), ran for 1 h 35 min
and was stopped in its hold repair, before it wrote a database. The setup
repair ended below its margin, on the lanes and no longer on the sorter:

::

  [INFO RSZ-0094] Found 955 endpoints with setup violations.
      0* | ... |  -46.0   | ...
   final |       0 |    3533 |      375 |     16 |   143 |    +0.2% |   -6.546 |     -199.8 |     -243.1 |    296 | u_lane1.x0_high_pipe[0][35]$_DFF_P_/D
  [INFO RSZ-0046] Found 14358 endpoints with hold violations.

Section 8 gives the hold repair's progress and the margin chosen from it.

7. Global route of the second tree at 14 ps
===========================================

``make grt`` with the hold margin at 14 ps (8 threads) rebuilt the tree
stage first, since the stage's inputs had changed since its last run. The
tree came out as before: 4,972 hold buffers at the tree stage and the same
macro table. Global route then took 56 min and left no overflow:

::

  [INFO RSZ-0094] Found 955 endpoints with setup violations.
      final |       0 |    3533 |      375 |     16 |   143 |    +0.2% |   -6.546 |     -199.8 |     -243.1 |    296 | u_lane1.x0_high_pipe\[0\]\[35\]$_DFF_P_/D
  [INFO RSZ-0046] Found 3201 endpoints with hold violations.
      final |       0 |    3302 |            0 |    +0.8% |  14.001 |   0.000 | u_lane0.curv_pipe[0][28]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 3302 hold buffers.
  Total          6874374       1286463           18.71%             0 /  0 /  0

The 3,201 endpoints under 14 ps took 3,302 buffers and 45 min, and every
endpoint ended at 14.0 ps or more. Setup ends 6.5 ps short at the
estimate, on 296 endpoints of the lanes. The threshold-voltage ECO after
the detailed route is left to repair those that remain after extraction.

8. Hold margin at global route
==============================

The 14,358 endpoints under the 20 ps hold margin, against 4,077 under
15 ps in run ``margins``, make the hold repair much longer. The worst hold
slack rose from -17.6 ps (input ports of ``u_rx``) to +8.87 ps within 440
iterations and 841 buffers, and then stayed on one scan input while the
repair went through the endpoints between 8.9 and 20 ps, most of them scan
hops, at about one buffer an iteration:

::

        440 |       0 |     841 |            0 |    +0.1% |   8.874 |   0.000 | u_lane1.scaled_reciprocal_pipe[16][23]$_SDFF_PN0_/SI
       5890 |       0 |    6233 |            0 |    +1.6% |   8.874 |   0.000 | u_lane1.scaled_reciprocal_pipe[16][23]$_SDFF_PN0_/SI

At that rate the repair would have needed about two more hours and some
14,000 buffers. The stage's hold margin was therefore set to 14 ps
(``flow/grt_pre.tcl``), near the 15 ps of run ``margins``, whose sign-off
hold was -1.5 ps before the threshold-voltage ECO, and that ECO repairs the
routed database to the 3 ps kept at sign-off.

9. Open
=======

The SS skew meets by 0.3 ps at the tree stage. On run ``margins`` the
sign-off extraction read 6.7 ps more SS skew than the tree stage's
estimate and 0.6 ps less at FF, so the routed figure may miss. The leaf
step measures with both corners loaded and before legalisation, and saw
the latest register 7 ps earlier than the check does, so it resized only
5 leaves. The detailed route of this tree and its sign-off are recorded
in ``runs/signoff_tree.rst``: routed, the SS skew came out at 54.0 ps.
