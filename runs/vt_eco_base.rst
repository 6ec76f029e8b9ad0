.. ---------------------------------------------------------------------------
.. vt_eco_base.rst : threshold-voltage ECO on the routed slice
.. ---------------------------------------------------------------------------

===========================================
Threshold-voltage ECO on the routed slice
===========================================

1. Why
======

The detailed route of run ``margins`` missed setup at SS by 0.36 ps on one
endpoint and hold at FF by 1.51 ps on four, in the whole sign-off run and
in the ECO stage's own extraction alike (``runs/margins_base.rst``
sections 5 and 6). The ECO stage's repair with buffers met both on that
extraction, but its full second route moved the pair sorter's paths by
about 20 ps and missed setup by 10.42 ps (section 8 there). A repair that
changes no wire keeps the parasitics on which it was judged.

2. Change
=========

In the kit, each LVT cell has an SLVT twin with the same outline and the
same pin shapes. All 212 macros of the LVT LEF were compared with their
SLVT twins, with the implant layer names (``LVTN``, ``LVTP`` against
``SLVTN``, ``SLVTP``) set alike: every one is otherwise identical. A swap
from LVT to SLVT therefore leaves every wire as it is.

``flow/eco.tcl`` now swaps before anything else, on the extracted routed
database, with ``scan_en`` free as in the flow:

* setup: on the worst path under 3 ps (``ECO_VT_SETUP_MARGIN``) at any
  corner, the LVT cell with the largest delay goes to SLVT;
* hold: for the worst endpoint under 2 ps (``ECO_VT_HOLD_MARGIN``) at any
  corner, the LVT clock buffer that drives the capturing register goes to
  SLVT, or else the register itself, so that the capture edge comes
  earlier.

A swap stands only if the count of endpoints under the margins falls, or
stays while the worst slack of that kind improves, and the other kind's
count does not rise and its worst slack does not fall below its margin;
otherwise the cell goes back to LVT. Where no miss remains, the swapped
database keeps every wire, and ``flow/eco_route.tcl`` passes it through
unchanged (how the stage hands it on changed after the first run,
section 4). The earlier repair with buffers and a full route again
now runs only with ``ECO_REROUTE=1``.

3. First run: the extraction's database
=======================================

``make eco`` and then ``make signoff`` on run ``margins``' route
(``5_route.odb``, unchanged since ``runs/margins_base.rst``), 8 threads.
In this first form the ECO stage wrote the database of its own session,
with the swaps made, as ``5_4_eco.odb``. The ECO stage took 12 minutes,
the pass through ``eco_route.tcl`` 35 s, the ECO report 4.5 minutes and
the final stage 9 minutes. The stage's log (``5_4_eco.log``):

::

  eco: routed    SS setup    -0.36 ps  hold     0.47 ps
  eco: routed    TT setup   284.98 ps  hold     0.85 ps
  eco: routed    FF setup   352.36 ps  hold    -1.51 ps
  eco: vt: setup _242692_ to SLVT (OA211x2_ASAP7_75t_L): setup 1 under 3.0 ps, worst 1.06 ps; hold 23 under 2.0 ps, worst -1.51 ps
  eco: vt: setup _242975_ to SLVT (AO21x1_ASAP7_75t_L): setup 0 under 3.0 ps, worst none; hold 23 under 2.0 ps, worst -1.51 ps
  eco: vt: hold clkbuf_leaf_164_clk_regs to SLVT (BUFx12_ASAP7_75t_L): setup 0 under 3.0 ps, worst none; hold 23 under 2.0 ps, worst -1.09 ps
  ...
  eco: vt: 22 cells to SLVT
  eco: vt        SS setup     3.73 ps  hold     3.12 ps
  eco: vt        TT setup   284.96 ps  hold     3.03 ps
  eco: vt        FF setup   352.32 ps  hold     0.49 ps
  eco: vt        setup TNS 0.00 ps, 0 setup and 0 hold endpoints miss
  eco: nothing left to repair after 22 swaps: every wire stands

The 22 swaps: two data-path cells of the sorter path
(``_242692_``, OA211x2, and ``_242975_``, AO21x1), the clock buffers of 18
register leaf nets (BUFx12), and two registers
(``u_ranker.cut_vertex_q[21]`` and ``[23]``). Five trial swaps were put
back (four registers and one clock buffer): with each, the count under
the hold margin did not fall and the worst hold slack did not improve.
Four endpoints stay under the 2 ps hold margin, the worst at +0.49 ps at
FF; no candidate of theirs passed the rule above.

The ECO report extracted the written database afresh
(``5_6_eco_report.log``):

::

  eco_report: after ECO SS setup     3.73 ps  hold     3.12 ps
  eco_report: after ECO TT setup   284.96 ps  hold     3.03 ps
  eco_report: after ECO FF setup   352.32 ps  hold     0.49 ps
  eco_report: after ECO 0 setup and 0 hold endpoints miss
  eco_report: after ECO 0 slew and 0 capacitance misses, worst slew slack 0.067 of its limit
  eco_report: after ECO worst clock pin slew at TT 42.1 ps

The whole sign-off run on the result passed slack (its only failure was
the pending row ``btag_slice:slack``, under which nothing failed any
more), electrical, clocks, parasitics, power and the rest that had
reported, but failed layout:

::

  FAIL  lvs          6 of 7 items passed, 1245 s
          fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 7.605 um, on M2 at 152.754 9.297 um, on M2 at 204.636 9.765 um, on M2 at 156.756 11.997 um, on M2 at 156.756 12.843 um and 14 more
  FAIL  drc          2 of 8 items passed, 1312 s
          fail rule/M2.S.6: 389 of 'Min. corner-to-corner spacing between two M2 : 20nm' ... stock blocks have none
          fail rule/M3.S.6: 2680 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none

None of the swapped cells stands near those places. The cause is the
ECO session's extraction: ``extract_parasitics`` rewrites the wire
encoding of every net in the database that it reads. Written out as DEF,
the routed database has 277,365 ``RECT`` entries (the router's patch
shapes) and the ECO stage's database 242. In a scratch session on
``5_route.odb``, the routed signal nets held 7,183,517 wire entries before
``extract_parasitics`` and 1,307,082 after it. This run was stopped
during its routing check, so it recorded nothing in ``runs/signoff.csv``,
and its own checks were not run.

4. Fix: the swaps on the routed database read afresh
====================================================

``flow/eco.tcl`` no longer writes its database where every wire is to
stand: it writes the list of swaps (``5_4_eco_swaps.txt``).
``flow/eco_swap.tcl`` reads ``5_route.odb`` in a session of its own,
without extraction or libraries, checks each line (instance, master
before, master after) against the database, makes the swaps, checks that
the count of routed nets, their wire entries and their wire length are
unchanged, and writes ``5_4_eco.odb``. The Makefile runs it when the ECO
stage has written only the list. That wire comparison is the one that
tells the extracted database from the routed one above (7,183,517
against 1,307,082 entries). Given a list whose master before is wrong
(``clkbuf_leaf_164_clk_regs`` listed as SLVT), ``eco_swap.tcl`` stopped
with ``eco_swap: FAIL line 1: clkbuf_leaf_164_clk_regs is
BUFx12_ASAP7_75t_L, not BUFx12_ASAP7_75t_SL``, exit code 1, and wrote no
database.

5. Second run
=============

``make eco`` and ``make signoff`` again, 8 threads, from the same routed
database. The ECO stage made the same 22 swaps with the same figures as in
section 3 and wrote only their list; then (``5_4_eco_swap.log``,
``5_5_eco_route.log``):

::

  eco_swap: 22 cells swapped; 171312 routed nets, 7183517 wire entries, unchanged
  eco_swap: wrote .../5_4_eco.odb
  eco_route: 0 nets to route
  eco_route: no net changed: the routed wires stand

The ECO report's fresh extraction gave the same slack as the stage's
(SS setup +3.73 ps, FF hold +0.49 ps, clock pin slew at most 42.1 ps at
TT). The final stage's DEF has 277,365 ``RECT`` entries again, as the
routed database has, and ``6_final.odb`` is 84 bytes longer than
``5_route.odb``.

6. Whole sign-off runs
======================

``make signoff`` ran the command on the final database
(``signoff run signoff/btag_slice.toml --record -j 8 --out
build/signoff/btag_slice``, 37 minutes, both modes at SS, TT and FF). Its
figures are in ``runs/signoff.csv``. The tool's own lines:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        12 of 12 items passed, 72 s
  OPEN  size         1 of 2 items passed, 73 s
          fail cells: 1.4835e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: 157,959 synthesized cells (flow variant base, frozen RTL) against 1.5 x 64,000; each fit lane is about 56,000]
  PASS  placement    4 of 4 items passed, 80 s
  PASS  design       14 of 14 items passed, 80 s
  PASS  structure    6 of 6 items passed, 89 s
  PASS  coverage     3 of 3 items passed, 107 s
  PASS  grid         7 of 7 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  crossings    2 of 2 items passed, 228 s
  PASS  mutants      2 of 2 items passed, 406 s
  PASS  lvs          7 of 7 items passed, 564 s
  PASS  macros       11 of 11 items passed, 749 s
  PASS  parasitics   3 of 3 items passed, 813 s
  PASS  electrical   13 of 13 items passed, 813 s
  FAIL  slack        36 of 37 items passed, 819 s
          fail pending/*: nothing fails under the pending row btag_slice:slack: remove the row
  PASS  corners      11 of 11 items passed, 820 s
  PASS  gatesim      18 of 18 items passed, 882 s
  PASS  power        3 of 3 items passed, 962 s
  PASS  ir           2 of 2 items passed, 1222 s
  PASS  exceptions   3 of 3 items passed, 1322 s
  PASS  constrained  19 of 19 items passed, 1323 s
  PASS  clocks       10 of 10 items passed, 1324 s
  PASS  sdc          20 of 20 items passed, 1324 s
  PASS  rtl          7 of 7 items passed, 1355 s
  PASS  drc          3 of 3 items passed, 1409 s
  PASS  routing      5 of 5 items passed, 2247 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL btag_slice (not signed off): 26 passed; failed: slack; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passed; the slack group failed only on the pending
row ``btag_slice:slack``, and that row is removed. Items of its report
(``report.json``):

* slack: setup +3.729 ps at SS and hold +0.487 ps at FF, in both modes;
  hold +3.125 ps at SS and +3.032 ps at TT; the same figures as the ECO
  stage's own extraction.
* electrical: no pin over its limit in either mode; worst slew 0.2986 ns
  at SS against 0.32 ns, worst capacitance 18.61 fF at FF against
  23.04 fF.
* clocks: clock slew 41.9 ps at TT, port skew 39.3 ps at SS, clock skew
  figure 73.3 ps, mean arrival 376.0 ps at SS and 230.0 ps at FF.
* ir: static drop 0.80% on VDD and 0.69% on VSS against 3%.
* power on the workload at TT: 111.8 mW, 1.6 mW of it leakage.
* drc: 0 wires, vias or pins of the database missing from the GDS, 0
  cells differing; the deck ran on 105 of the die's 522 windows, and
  34,919 markers in 14 rules that stock blocks break too were not judged.

With the row removed, a second whole run on the same database
(``signoff run signoff/btag_slice.toml --record -j 6 --out
build/signoff/final``, 43 minutes, while the own checks below ran beside
it) wrote the same figures to ``runs/signoff.csv`` and ended:

::

  OPEN  size         1 of 2 items passed, 67 s
          fail cells: 1.4835e+05 cells (at most 96000), buffers and ties aside; 64000 planned [open: 157,959 synthesized cells (flow variant base, frozen RTL) against 1.5 x 64,000; each fit lane is about 56,000]
  PASS  slack        36 of 36 items passed, 928 s
  SIGNOFF OPEN btag_slice (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but size passes; size stays open with its pending row.

7. Own checks
=============

``make signoff`` then ran the project's own checks on the same
``6_final.odb``, the clock tree check with that run's SPEF
(``parasitics/SS.spef`` and ``FF.spef``):

======================== ============================================ =======
Check                    Result                                       State
======================== ============================================ =======
check-constraints        flow, func and shift SDC read clean          pass
check-floorplan          56.02% at the floorplan, core 1.601:1        pass
check-slvt               11,009 of 171,482 cells SLVT, 6.42%          pass
four-state               84 cycles, 15 of 15 readback words, 0 errors pass
scan-flush               16 chains of 1179 and 1180 on 6_final.v      pass
fit-loop                 16 cycles (limit 16), 17 loops regular       pass
clock-tree, SS           insertion 457.4 ps (500); skew 78.0 ps (50)  fail
clock-tree, FF           insertion 241.5 ps (300); skew 37.5 ps (30)  fail
clock-tree-selftest      missing database, 6 damaged trees rejected   pass
======================== ============================================ =======

The 18 leaf buffers that went to SLVT left the extremes where they were:
the latest register is ``u_cfg.invsig[22]`` at both corners, and skew
over all registers is 78.0 ps at SS and 37.5 ps at FF, as before the ECO.
Every gate group meets its target: at most 25.5 ps at SS (lane 0, target
35) and 14.9 ps at FF (lane 1, target 21). All ten macro clock pins lead
the register mean by too little: 1.5 to 32.7 ps at SS (target 40 to 60)
and 1.1 to 14.0 ps at FF (target 20 to 40). Both misses stand in
``signoff/pending`` under ``clock_tree``.

8. A tree-stage trial
=====================

While the runs above went on, the tree stage was run once more in a
scratch flow variant from the same placed database (6 threads), with
``CTS_ARGS`` set to the stage's own arguments plus ``-balance_levels``,
to see whether the tree builder balances the gated subtrees against the
ungated ones. OpenROAD answered ``[WARNING CTS-0132] -balance_levels is
obsolete``; the stage inserted the same 7,702 hold buffers, and
``make clock-tree`` on both trees, with placement parasitics, gave the
same figures: skew over all registers 71.3 ps at SS (target 50) and
38.1 ps at FF (target 30), insertion at most 499.2 ps and 263.8 ps. At
both corners the latest register is ``u_cfg.invsig[5]``, behind the
configuration's control gate, and the earliest are in fit lane 0
(``u_lane0.phi_pipe``, SS) and the ranker (``u_ranker.cut_vertex_q``,
FF). The flow keeps its arguments.

9. Routing with the wires kept
==============================

Before the swaps, the router was tried once more on the ECO database of
``runs/margins_base.rst`` section 5 (643 nets without wires, 170,945 with
them), with ``detailed_route -droute_end_iter 1`` in a scratch session,
8 threads, under jemalloc:

================================== ================================================
Form                               Result
================================== ================================================
every net keeps its guides         track assignment laid 669,505 vertical and
                                   459,645 horizontal wires, as for a whole route;
                                   0 violations at 10% and 20% of the first pass,
                                   but 21.2 GB and 42.1 GB held there (the flow's
                                   own route: 14.1 and 27.6 GB); stopped with the
                                   machine's memory full
guides cleared on the 170,945      track assignment laid 3,340 and 2,343 wires;
nets that keep their wires         1,651,753 violations at 30% of the first pass,
                                   as on the first machine; stopped
================================== ================================================

With this router, a route that keeps the unchanged nets' wires is not to
be had on this block, which is why the ECO now changes no wire.
