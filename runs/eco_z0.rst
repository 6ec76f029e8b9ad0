.. ---------------------------------------------------------------------------
.. eco_z0.rst : z0 cut ECO on the routed base, run eco_z0
.. ---------------------------------------------------------------------------

=====================================
z0 cut ECO on the routed base
=====================================

1. Run
======

The z0 cut of the ECO revision was applied by ``make eco-layout`` to the
routed base of commit 0c75a09 (``ECO_BASE_ODB`` set to that run's
``6_final.odb``). The ECO netlist is the synthesis of the patched RTL
(``make eco-synth``). Every stage ran at 4 threads or fewer through the
flow's ``run`` target. The changed registers are those of ``eco/README.rst``
section 3: ``stage_valid[1]`` of each lane, 32 readback bits of
``u_cfg.push_word`` and the eight new ``u_cfg.z0_window`` flops.

2. Margins of the base
======================

The base was timed by ``make eco-timing`` (``flow/eco_z0_timing.tcl``) with
the sign-off command's SPEF of that run, at SS for setup and FF for hold.
The read registers are the 57 registers whose outputs the ECO's new cells
read: 26 ``z0_pipe`` read bits, the pass and valid bits and a few others
that z3 matched. The table below gives the worst slack of each group
against the margins of the plan (section 4.1) and the late change's 500 ps
and 10% of free sites. Times are in ps.

=================================== =========== =========== ===============
Group                               Setup SS    Hold FF     Plan
=================================== =========== =========== ===============
Lane 0, into ``stage_valid[1]``     +786.74     +28.14      500 setup
Lane 0, from the z0 read registers  +817.82     +2.91       500 setup
Lane 0, from all tapped registers   +817.82     +2.91       30 setup, 10 hold
Lane 1, into ``stage_valid[1]``     +755.75     +27.08      500 setup
Lane 1, from the z0 read registers  +811.67     +12.97      500 setup
Lane 1, from all tapped registers   +202.18     +12.97      30 setup, 10 hold
Readback bytes, into D              +23.46      +52.83      3 setup
Control leaves, from                +42.98      +12.49      30 setup, 10 hold
Control leaves, into                +44.72      +6.62       30 setup, 10 hold
=================================== =========== =========== ===============

Both read stages keep over 500 ps of setup on the paths that the cut joins.
In lane 1 one tapped register, ``u_lane1.ssn_high_pipe[0][9]``, has 202 ps
on its own fan-out; the cut reads it because the ECO synthesis merged it
with a z0 read bit. Hold on the tapped registers' fan-out is below the
plan's 10 ps in lane 0 (2.91 ps, on the scan path to
``u_loader.write_track[0]``) and on the control leaves (6.62 ps, scan path
into ``u_cfg.zcode[39]``). The rows within 15 um of the read registers and
``stage_valid[1]`` are 44.3% free in lane 0 (3,098 um2 of rows) and 45.0%
in lane 1 (3,347 um2), against the 10% kept.

3. Cones
========

No tool computes the patch, so ``eco/cone_patch.py`` copies the changed
registers' cones from the ECO netlist into the base. Register names match
between the two netlists (18,873 in the base, the same plus the eight
window flops in the ECO), and gate and net names do not. Both netlists are
simulated on the same 16,384 random states of registers, ports and macro
outputs, and a cone net is taken from the base where a base net has the
same values. The table below lists the forms that were tried.

=============================================== ========= ========= ========= =========
Form                                            Lane 0    Lane 1    u_cfg     Total
=============================================== ========= ========= ========= =========
Matched by simulation alone                     94        87        34        215
Matched by simulation, proved by z3             96        89        655       840
Readback bytes behind a guard (used)            95        89        108       292
Lane cut alone, Yosys and ABC for area          104       n/a       n/a       n/a
=============================================== ========= ========= ========= =========

The first form matched the new readback bits' D to the base's, because a
read of address 0x15 occurs in none of the random states, and so left 32
of the 34 changed registers unchanged. It also matched cone nets that no
state set to a constant net of the base. With every match proved by z3 (``z3 -in``, the Debian package) the
configuration block's cones were copied nearly whole: flat synthesis maps
the readback multiplexer afresh, and none of its inner nets exists in the
base. In the form used, each readback bit keeps its base D and takes the
window through an AO31 gate that opens where the queue entry's bits 31:16
read a readback of address 0x15. z3 proves the three conditions listed in
``eco/README.rst`` section 5 for each of the 32 bits, and ``eco_z0.log``
shows ``z3 answers: sat 93, unsat 217``. Buffers of the ECO netlist are
not copied. The lane cuts remain at the ECO synthesis's own count. An area
synthesis of the cut alone, with the flop outputs as inputs, was larger
(104 cells), and with full adders extracted it was 160 cells.

With the 8 window flops, the ECO adds 300 cells, moves none and removes the
2 gates of the old ``stage_valid[1]`` cones that nothing else read. The
specification allows 250 added or moved. The miss stands in
``signoff/pending``.

4. Placement and scan
=====================

Each new cell started at the centre of the cells that drive and read it,
and ``detailed_placement`` legalised the 300 new cells with the 171,571
others locked:

::

  eco_z0: 300 new cells legalised, 171571 held cells unmoved; displacement mean 1.90 um, worst 15.30 um
  eco_z0: fillers: 191756 of 192460 kept in place, 704 taken out, 677 new

Fillers were put back under their own names wherever no new cell stands.
The window flops joined the three control-register leaves with the fewest
sinks (``clknet_leaf_30``, ``_13`` and ``_7`` of ``u_cfg.control_clk``, 7
to 9 sinks before, 10 to 11 after), with the scan enable of the nearest
register on the same leaf. Each was spliced into a chain that was among the
shortest at the time, at the link nearest to it, and the chains went from
1,179 to 1,180 flops to 1,180 to 1,181. The farthest splice is 108.8 um
from the flop's leaf. 532 nets changed: 300 new ones, and 232 of the base
that gained or lost a pin, the three clock leaves among them.

5. Route
========

The route stage (``flow/eco_trial_route.tcl``) read the patched DEF, took
the wires off the 532 changed nets, made every other routed net special
with its own shapes, and routed the changed nets with the flow's layers and
adjustment. The first route ran with the flow's 24 passes
(``route_first.log``):

::

  eco_trial: 532 changed nets, 232 wires removed
  eco_trial: 171078 held nets made special with 3135871 boxes
  [INFO GRT-0019] Found 1956 clock nets.
  [INFO GRT-0018] Total wirelength: 16673 um
  [INFO DRT-0267] cpu time = 00:44:46, elapsed time = 00:11:13, memory = 4868.61 (MB), peak = 4991.40 (MB)
  [INFO DRT-0199]   Number of violations = 2709.
  [INFO DRT-0199]   Number of violations = 427.
  [INFO DRT-0267] cpu time = 00:39:19, elapsed time = 00:10:22, memory = 6915.73 (MB), peak = 21003.18 (MB)
  [INFO DRT-0199]   Number of violations = 350.
  ...
  [INFO DRT-0199]   Number of violations = 94.
  [INFO DRT-0195] Start 13th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 94.
  [INFO DRT-0195] Start 14th stubborn tiles iteration.

Global routing left no overflow. The global wirelength is four times the
trial's 3,929 um, because a net that gains a pin is routed again whole,
and the window nets run from the configuration block to both lanes. The
count fell to 94 by the 12th pass and stayed there. The 14th pass, the
first of the stubborn-tile passes, was still running after 12 minutes, and
the ten left would have taken about two hours, so the run was stopped
after 60 minutes. The route was made again with the detailed route ending
after 13 passes (``ECO_ROUTE_PASSES`` in ``eco/eco.mk``):

RESULTS_ROUTE2

6. Timing after the change
==========================

RESULTS_TIMING

7. Sign-off checks
==================

The sign-off command was run on the placed database before routing, with
a copy of ``signoff/btag_slice_eco.toml`` whose ``files.odb`` named it
(``--only equiv,frozen,goals -j 2``):

::

  PASS  equiv        6 of 6 items passed, 179 s
          note: compared only with scan_en = 0
  PASS  frozen       5 of 5 items passed, 279 s
          note: clock_tree: frozen.except allows 8 changes
  FAIL  goals        0 of 6 items passed, 0 s
          fail eco_cells_added_moved: 300 (at most 250)

The other five goals failed for want of figures of checks that were not
run (the bench figures and the die area). Its figures were
``cells_added 300, cells_removed 2, cells_resized 0, cells_moved 0``.

RESULTS_SIGNOFF

8. Run time and memory
======================

RESULTS_TIME

9. Not done or not met
======================

RESULTS_OPEN
