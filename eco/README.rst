.. ---------------------------------------------------------------------------
.. README.rst : functional ECO of btag_slice, the z0 pair cut
.. ---------------------------------------------------------------------------

==============================
btag_slice z0 cut ECO
==============================

1. Change
=========

The ECO revision rejects a fitted pair whose two tracks differ in z0 by more
than the window in Z0_WINDOW (control address 0x15). The behaviour is
specified in section 13 of the interface specification (btag_slice interface
and behaviour). The frozen RTL in ``rtl/`` stays as it is, so the base
database is still rebuilt exactly, and the change is a patch that make
applies to a copy.

Each fit lane makes the cut in its read stage, where both track words already
sit in the READ registers. On a pass-1 read the lane forms
``z0_1 - z0_2 - Z0_WINDOW - 1`` and ``z0_1 - z0_2 + Z0_WINDOW`` at 15 bits, so
no sum wraps, and registers in ``z0_reject_q`` whether the distance lies
outside the window. The register clears the slot's valid bit on its way into
PRE2, so the cut has a whole cycle. It runs on the lane's gated clock, with
the READ registers that launch into it: the gate is open in reset and at
every edge that takes a valid pair out of READ, and while it is closed PRE1
is empty, so a value held then clears no slot. The slot then stays empty, the pair is
never read for passes 2 and 3, and no vertex reaches the ranker. The ranker
closes a jet by time, so a missing vertex needs no other change. Only
``stage_valid[PRE2]`` and the lane's clock-gate enable read
``stage_valid[PRE1]``, and the gate is open in that cycle for the pair's READ
cycle in any case.

The window is the first field of the configuration block's control state, so
it is loaded by the control-register clock gate and every other field keeps
its bit position and register name. It is written and read back like the
other CUT registers, and the existing refusal rule for addresses 0x10 to 0x15
already covers it. The block's ports are unchanged, and no memory is added.
The files that the patch touches are listed in the table below.

================== ===================================================
File               Change
================== ===================================================
``cfg_regs.sv``    window field, its write, readback and reset to 0xFF,
                   output ``z0_window``
``fit_lane.sv``    input ``z0_window``, cut on the pass-1 read, registered
                   in ``z0_reject_q``
``btag_slice.sv``  window wire from the configuration block to both lanes
================== ===================================================

2. Build
========

The ECO's rules stand in ``eco/eco.mk``, which the Makefile includes. The
targets are listed in the table below.

===================== ==========================================================
Target                Result
===================== ==========================================================
``eco-rtl``           ``build/eco/rtl`` and ``build/eco/tb``: copies of ``rtl/``
                      and ``tb/`` with every ``eco/*.patch`` applied, in name
                      order, with no fuzz
``eco-synth``         synthesis of the copy as flow variant ``eco``, with the
                      base's settings and scripts
                      (``build/flow/results/asap7/btag_slice/eco/1_2_yosys.v``)
``eco-count``         logic cells that only the changed registers read, in the
                      base and the ECO netlist (``eco/cone_count.py``)
``eco-function``      bench, coverage and mutants of
                      ``signoff/btag_slice_eco.toml``, each group in its own
                      folder under ``build/eco_function``
``eco-layout``        the ECO on the base's final database (``ECO_BASE_ODB``) as
                      flow variant ``eco``: ``6_final.odb``, ``.v`` and ``.gds``
                      (also ``make eco``)
``eco-timing``        slack of the read stages and free sites beside them, on
                      the base and on the ECO result
``eco-signoff``       ECO synthesis and layout, then ``eco-signoff-run`` and
                      ``eco-scripts``; ``make signoff`` calls it after the base
``eco-signoff-run``   whole run of ``signoff/btag_slice_eco.toml`` with
                      ``--record`` into ``build/signoff/btag_slice_eco``, whose
                      extraction the ECO revision's views take
===================== ==========================================================

The project's own checks of the ECO revision are listed in the table below.
``eco-scripts`` makes the patched copy afresh and runs every one of them,
and fails if any fails. The RTL checks read the copy as it stands, so
``make eco-rtl`` must come first when they are run alone.

=========================== ===============================================
Target                      Check
=========================== ===============================================
``eco-four-state``          four-state reset check of the patched RTL, with
                            Z0_WINDOW read back at 0x00FF
``eco-four-state-selftest`` the same check on five damaged copies
``eco-fit-loop``            fit iteration loop of the patched ``fit_lane``
``eco-scan-flush``          chain flush of the ECO netlist
``eco-check-slvt``          SLVT share of the ECO database
``eco-clock-tree``          clock tree targets of the ECO database, with
                            the ECO sign-off run's extraction
                            (``build/signoff/btag_slice_eco/parasitics``)
``eco-clock-tree-selftest`` the clock tree check's damaged cases on the ECO
                            database
=========================== ===============================================

The constraint and floorplan checks are not repeated on the ECO database.
The SDC files are the base's, and ports, pins, outline and clock tree are
held by the sign-off command's ``frozen`` check.

A patch that does not apply stops ``eco-rtl`` and removes the copy. This was
seen once with a copy of ``rtl.patch`` whose first hunk had one context line
altered:

.. code-block:: text

   patching file rtl/btag_slice.sv
   Hunk #1 FAILED at 79.
   1 out of 4 hunks FAILED
   eco-rtl: build/scratch/damaged.patch does not apply

``eco-count`` stops in the same way when a register pattern matches nothing.
The makefile keeps synthesis at 8 cores. The synthesis runs quoted below were
made with ``NUM_CORES=4`` on the command line.

3. Changed registers
====================

The registers whose next state the patch changes are listed in the table
below, by their names in the base synthesis. Every other register keeps its
name and next-state function.

======================================== ====================================================
Register                                 Change
======================================== ====================================================
``u_lane0.stage_valid[2]$_SDFF_PN0_``    cleared by the cut register, and named
``u_lane1.stage_valid[2]$_SDFF_PN0_``    ``stage_valid[2]$_SDFF_PP0_`` in the ECO synthesis,
                                         since Yosys folds the clear into the register's
                                         synchronous reset
``u_lane0.z0_reject_q$_SDFF_PN0_``       new, the cut's result, clocked by the lane's
                                         gated clock ``lane_clk``
``u_lane1.z0_reject_q$_SDFF_PN0_``
``u_cfg.push_word[0..7]$_DFF_P_``        low byte of each readback queue push, which now
                                         returns the window at address 0x15
``u_cfg.push_word[32..39]$_SDFF_PN0_``
``u_cfg.push_word[64..71]$_DFF_P_``
``u_cfg.push_word[96..103]$_SDFF_PN0_``
``u_cfg.z0_window[0..7]$_SDFF_PN1_``     new, clocked by ``u_cfg.control_clk``
======================================== ====================================================

The table of section 4 and the Yosys runs below were made with the first
form of the patch, in which the cut cleared ``stage_valid[1]``; they were not
repeated for the registered cut. For the configuration block this was shown
by a Yosys equivalence run
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) of the base
and patched ``cfg_regs`` with the clock gate replaced by a wire, which both
sides share unchanged. Of 3,333 equivalence points 64 were left unproven, all
of them bits 7:0 of the readback words of the two stream slots and of the four
queue entries. For the lanes the list rests on the RTL difference, in which
only the assignment of ``stage_valid[PRE1]`` changes, and on the count in
section 4, where the new logic is read by ``stage_valid[1]`` alone. The cut
was also proved equal to the plain reading of the specification,
``|z0_1 - z0_2| > Z0_WINDOW`` on exact integers, by a SAT miter of the two
forms (Yosys ``miter -equiv``, ``sat -prove``). These runs are not part of
the flow.

4. Size
=======

The cells that the patch adds are counted in the table below by
``make eco-count``, on the ECO synthesis (``make eco-synth``) against the
base revision's synthesis, both from run ``clean3``. A logic cell counts
for a group when the group's registers are its only readers. Flat synthesis
maps the whole slice in one ABC run, so the two netlists differ almost
everywhere (158,954 against 159,629 cells), and only this cone count measures
the patch.

=============================== ========== ========== ==========
Group                           Budget     Registers  Cells added
=============================== ========== ========== ==========
Lane 0                          100        1          89
Lane 1                          100        1          88
Configuration block             30         8          145
Total                           250                   322
=============================== ========== ========== ==========

The configuration block's figure is the least certain, because the readback
cones hold 893 cells of base logic that ABC maps afresh in every run (1,030
in the ECO synthesis), and the layout does not copy them (section 5).
With the same ``cfg_regs`` and a first form of the lane cut (a signed
difference compared against plus and minus the window) the count gave 108 and
101 cells in the lanes and 58 in the configuration block, 267 in all. The
form in the patch replaced it for that reason. The figures count synthesized
cells only. Cells that the ECO's placement moves, and any buffers it adds,
come on top and count against the same limit of 250.

5. Layout
=========

``make eco-layout`` applies the change to the base's routed database in the
stages listed below. The database is named by ``ECO_BASE_ODB`` (by default
the base variant's ``6_final.odb``), and its SDC is taken from beside it.
The stages write to ``build/eco_z0``. Ahead of the cone copy the target runs
``eco-synth``, which synthesises again only when the patched RTL's checksums
have changed.

======================== ==================================================
Stage                    Work
======================== ==================================================
``eco_z0_netlist.tcl``   netlist and cell places of the base
``cone_patch.py``        the changed registers' cones, with each net that
                         z3 proves equal to a base net (or its complement)
                         taken from the base, and the rest copied from the
                         ECO synthesis
``eco_z0_edit.tcl``      the cells and flops, the dead gates of the old
                         cones removed; each cut register first on the
                         latest launching leaf of its clock (by the base's
                         sign-off extraction) and, after sizing, at the
                         centre of the leaf that gives its D pin the best
                         estimated setup among that leaf, its worst path's
                         launching leaf and every leaf of its clock whose
                         centre lies within 25 um of the gate that drives
                         its D pin; each window flop on the earliest leaf
                         of its clock among those with the fewest new
                         flops; each spliced behind a register of its own
                         clock, a cut register spliced again at its new
                         place, with two BUFx2 delay buffers ahead of its
                         scan input where the register ahead of it is not
                         on its leaf; new cells legalised with every other
                         cell locked,
                         sized and swapped in Vt for setup and sized for a
                         slew of 250 ps at SS
                         (placement estimate), the base cells that drive
                         them swapped in Vt or grown in place, fillers
                         replaced only where a new cell stands; base nets
                         whose wires cross a new flop's M2 pins or
                         obstructions added to the changed nets
``eco_z0_route.tcl``     the changed nets routed with every other net held
                         as special wires (``eco_trial_route.tcl``), spliced
                         into the patched DEF, with obstructions on the
                         tracks beside the clock trunk on M4 and above, and
                         at the boxes of earlier markers; run in rounds
                         (``flow/route_rounds.sh``, which the base's hold
                         route also runs), each later round from the last
                         spliced DEF, routing only the nets that the last
                         round's markers name (``route_spots.py``) with the
                         earlier rounds' routes held
``eco_z0_check.tcl``     the spliced DEF read back, every held net that was
                         not routed in a round compared with the base
``eco_z0_drc.tcl``       where the router ended clean, the router's rule
                         check on the tiles that routed shapes touch; its
                         markers name the nets of the next round; corner
                         spacings on tile edges are kept where both nets'
                         own shapes have facing corners (``eco_drc.tcl``)
``eco_z0_ends.tcl``      routed line ends at corner spacings lengthened,
                         10 nm past the held end or less where another
                         net's shape on the track would come within 32 nm
``eco_supply.tcl``       supply pins that the DEF round trip left open
``eco_z0_vt.tcl``        LVT and SLVT swaps for setup at SS and hold at FF
                         on the routed result, timed on OpenROAD's
                         extraction, each kept only where the other kind
                         stays within its margin; no wire moves
flow ``6_report``, GDS   final database, netlist and GDS of variant ``eco``
======================== ==================================================

The readback bytes are not copied. Flat synthesis maps the readback
multiplexer afresh, so none of its inner nets exists in the base, and the
copy of the configuration block's cones came to 655 cells. Each byte keeps
its base D and takes the window through one AO31 gate instead. The gate
opens where the entry's other 16 bits, already formed in the base, read a
readback of control address 0x15 (header 2, space 0). z3 proves that the
ECO next state equals the base D outside that condition, that the base D is
0 inside it, and that the chosen ECO net gives the next state there. The
stage stops when any of these fails. Given the address 0x14 in place of
0x15, it stopped with ``the ECO next state differs from the base outside the
guard`` and exit code 1.

The cells that the layout adds are given in the table below, from the
cone copy's and the edit stage's logs and the sign-off command's
``frozen`` and ``goals`` figures of runs eco_tile and eco_ends, which are
the same (``runs/eco_z0.rst`` sections 14, 15 and 17).

=============================== ==========
Group                           Cells
=============================== ==========
Lane 0 cut                      95
Lane 1 cut                      88
Configuration block logic       106
Window flops                    8
Cut registers                   2
Total added                     299
Removed (old cones)             2
Moved                           0
Base cells swapped or resized   16 (11 Vt swaps and 2 sizes in the edit
                                stage, 3 Vt swaps after the route)
=============================== ==========

The total exceeds the specification's 250 cells, and the miss stands in
``signoff/pending``. The lane cuts are copies of the ECO synthesis. A
separate area synthesis of the cut gave 104 cells a lane, and a delay
mapping of the copied cut 170. In the configuration block, the readback bytes take
one gate each (32), the four queue entries a decode of five cells each, and
the window's next state and polarity the rest, where synthesis had shared
this logic with cells that the layout cannot reach.

On run clean3_lead's base (run eco_leaf, ``runs/lead.rst`` section 5)
the edit made 297 cells; both cut registers were spliced behind a
register of their own leaf, so no delay buffer was added, and the
sign-off command counts 297.

6. Sign-off
===========

``signoff/btag_slice_eco.toml`` holds the ECO revision. It includes the same
locked limits as the base, reads the patched copy through ``eco/design.json``
and the ECO synthesis as ``files.synth``, so that ``equiv`` and ``rtl`` compare
the ECO database with the patched RTL. Its ``[frozen]`` table starts from the
base's final database and keeps ports, pins, outline and clock tree, with the
eight window flip-flops and the two cut registers excepted as new sinks of
the control-register leaves and of the ``stage_valid[2]`` leaves.
Its own goal bounds cells added plus cells moved by 250. The bench plays the
nine base runs whose words the cut does not change and three runs of its own,
twelve runs in all, the most that the sign-off command allows. The base run
``config`` reads 0 at address 0x15, so the bench plays its stimulus, with the
ECO revision's words, as the first part of ``z0_registers``, ahead of the
window's own cases.

The function groups were first run with ``z0_config`` and ``z0_window`` as
separate runs and without ``reset_write`` (``runs/eco_function.rst``), each
group with its own ``--out`` folder. The mutants gave 27 of 30 and 18 of 20
there, and the five survivors are the base's. They have not been run on the
present bench. Lock, design, bench and coverage were run again on the present
bench and passed, with the base's figures (24 cycles per jet, latency 134
cycles, spread 0, 16 fitted pairs). Coverage reached 99.25% of lines (1,451
of 1,462) and 97.74% of branches (563 of 576), with every line and branch of
the patch reached.

``make signoff`` signs off this revision after the base, through
``eco-signoff``: ECO synthesis, ``eco-layout`` on the base's final
database, ``signoff run signoff/btag_slice_eco.toml --record`` into
``build/signoff/btag_slice_eco``, and ``eco-scripts``.

7. Open points
==============

The points below were not met or not checked.

* On run clean3_lead's base (the RTL with the tree-row write mended),
  run eco_leaf (``runs/lead.rst`` sections 5 to 8) passes every sign-off
  check but the routing check and the pending cell goal, and its own
  scripts pass. The routing check finds one end-of-line keep-out on M2
  between ``net21536``, which the ECO routed, and the held base net
  ``_061220_`` (3 markers). The route rounds' marker count
  (``route_spots.py``) sends no net on for an end-of-line keep-out,
  because the held-wire session reports such markers between held nets
  that sign-off does not find; a rule that sends the routed net of such a
  marker on has not been written or run.
* The ECO adds 297 cells against the specification's 250. The cut stays
  a ripple, as the ECO synthesis maps it; a delay mapping of the copied
  cut would take about 150 more cells in all, and the window's next state
  and the readback were not written by hand.
* No mutant of the command's draw, nor of three more draws (seeds 2 to 4),
  lies in a line of the patch, so the strength of the ``z0_*`` runs against
  a fault of the cut rests on their boundary cases alone.
* In the base runs the cut rejects pairs only in ``degenerate`` (26 pairs),
  none of which passes the vertex cuts, so only the ``z0_*`` runs can show a
  fault of the cut.
