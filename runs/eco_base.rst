.. ---------------------------------------------------------------------------
.. eco_base.rst : timing ECO on the routed slice
.. ---------------------------------------------------------------------------

==============================
Timing ECO on the routed slice
==============================

1. Why
======

After detailed routing, the whole sign-off run (``runs/signoff_base.rst``)
found setup -2.8 ps at SS on 9 endpoints, hold -2.7 ps at SS and -3.6 ps at
FF on 17 endpoints, and a clock slew of 69.5 ps at TT against 60 ps on two
register clock pins behind the table staging gate. The flow had repaired to
+5.0 ps and +10.0 ps on global-route estimates. The fix is a scripted stage
on the routed database, ``make eco``, between ``make route`` and ``make
final``.

2. Stage
========

``flow/eco.tcl`` reads ``5_route.odb`` with the SS, TT and FF libraries in
one session, extracts it with the platform's RC rules (the cut layers take
the via resistances of the platform's RC settings) and reads the result at
each corner. It then, with ``scan_en`` free as in the flow:

* gives each clock leaf net whose register clock pins exceed 52 ps at TT
  one tree buffer beside those pins, which then drive from it;
* repairs setup with a 10 ps margin and hold with a 10 ps margin;
* legalises the new and resized cells with every other cell held;
* takes the wires off every net whose pins changed and routes those nets
  globally again (``global_route -start_incremental`` and
  ``-end_incremental``), and writes ``5_4_eco.odb``.

``flow/eco_route.tcl`` routes in detail, puts the fillers back and writes
``6_1_fill.odb``, which takes the place of the flow's own (on this platform
a copy of ``5_route.odb``). ``flow/eco_report.tcl`` extracts the result and
reports slack at the three corners. ``make final`` then runs the flow's
final report and GDS on it.

3. Placement half
=================

``make build/flow/results/asap7/btag_slice/base/5_4_eco.odb`` at 8 threads
took 7 minutes. Its own extraction gave the same setup figure as sign-off's
(``5_4_eco.log``; hold is worse here because ``scan_en`` is free, so the
shift paths count in the functional clock too):

::

  eco: routed    SS setup    -2.79 ps  hold    -9.58 ps
  eco: routed    TT setup   285.15 ps  hold    -3.11 ps
  eco: routed    FF setup   335.39 ps  hold    -5.54 ps
  eco: routed    setup TNS -18.69 ps, 9 setup and 29 hold endpoints miss
  eco: clock slew: 2 pins of clknet_leaf_34_u_cfg.staging_clk moved to eco_clkbuf_0
  eco: repaired  SS setup    10.23 ps  hold    11.24 ps
  eco: repaired  TT setup   289.99 ps  hold    13.23 ps
  eco: repaired  FF setup   335.39 ps  hold    10.00 ps
  eco: 773 new, 23 resized and 0 moved cells; 1602 nets changed, 829 wires removed

The setup repair resized 26 cells, swapped pins on 5 and cloned 3. The hold
repair found 695 endpoints under the 10 ps margin, most of them scan inputs,
and inserted 769 hold buffers (+0.2% area). The new nets carry no
extracted parasitics in this session (the tool says so, EST-0027); the
margins stand for that.

4. Routing half
===============

Three attempts at ``eco_route.tcl``, each at 8 threads under jemalloc:

========================================= ===================================================
Attempt                                   Result
========================================= ===================================================
Changed nets only, all guides kept, with  stopped by the kernel at 49 GB (out of memory) at
the three libraries loaded                20% of the first pass
Changed nets only, all guides kept, no    1,627,502 violations at 30% of the first pass and
libraries, 24 GB of swap                  2,588,759 at 60%; stopped by hand
Changed nets only, guides cleared on the  1,627,625 and 2,588,908 violations at the same
165,090 nets that keep their wires        points; stopped by hand
Every signal net routed again from its    see below
guides
========================================= ===================================================

The router reads the wires of a routed database back with some 1.6
million violations in its first pass whether or not those nets have
guides, so the stage routes every signal net again from its guides: the
changed nets from the incremental global route, the rest from the flow's
own. Each attempt spends 7 to 11 minutes on pin access first. The first
attempt held 49 GB when the kernel stopped it, with the libraries and the
existing wires loaded; the libraries are since read only by
``eco_report.tcl``. The last attempt peaked at 43.2 GB, as the flow's own
route did (42.8 GB, ``runs/route_base.rst``); a 24 GB swap file was present
for the last three attempts, and 2 GB of it was in use while the CI run
shared the machine. Its passes left:

::

  [INFO DRT-0199]   Number of violations = 46604.
  [INFO DRT-0199]   Number of violations = 6167.
  [INFO DRT-0199]   Number of violations = 4149.
  [INFO DRT-0199]   Number of violations = 158.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 14:16:57, elapsed time = 01:52:38, memory = 3022.97 (MB), peak = 43191.18 (MB)

5. Result of the stage
======================

``flow/eco_report.tcl`` on ``6_1_fill.odb`` (``5_6_eco_report.log``, the
flow's view with ``scan_en`` free):

::

  eco_report: after ECO SS setup     8.69 ps  hold    11.18 ps
  eco_report: after ECO TT setup   289.24 ps  hold    11.20 ps
  eco_report: after ECO FF setup   336.43 ps  hold     3.20 ps
  eco_report: after ECO 0 setup and 0 hold endpoints miss
  eco_report: after ECO worst clock pin slew at TT 42.8 ps

The route again from guides took 1.5 ps of the setup margin and 6.8 ps of
the hold margin. The worst hold is now at the scan inputs of the two
registers that moved to the new clock buffer (``u_cfg.table_data[100]``
and ``[103]``), whose clock arrives later.

6. Sign-off on the result
=========================

``make final`` wrote ``6_final.odb`` and the GDS from ``6_1_fill.odb``, and
a whole sign-off run (``make signoff-run``, 8 threads) was started on them.
The machine was shut down while that run was in its routing check, so it
recorded nothing in ``runs/signoff.csv`` and its report is lost. The groups
that had reported by then, as its log printed them:

* pass: lock, bench, structure, design, coverage, equiv, mutants,
  placement, lvs, gatesim, rtl, drc, power, parasitics, corners,
  crossings; not applicable: frozen, rebuilt, antenna; open: size;
* slack: every item passes in both modes and at every corner, and the tool
  asked for the pending row of the slack misses to be removed;
* electrical: fails on slew at FF, 0.3282 ns against 0.32 ns on 24 pins in
  both modes, all on one net: a BUFx10 at the output of
  ``u_bdt.row_q[57]`` that drives 107 loads. The same net met the limit
  after the flow's route; the full route of the ECO made its wire longer.

The clocks, routing and timing groups had not reported. The stage's own
extraction (section 5) puts the worst register clock pin at 42.8 ps at TT,
against the limit of 60 ps. ``make clock-tree`` on ``6_final.odb`` gave the
figures in the pending row ``clock_tree``: skew over all registers 79.1 ps
at SS and 41.4 ps at FF, and the staging gate group 44.9 ps at SS and
23.8 ps at FF against 35 and 21 ps, which it had met before the ECO. The
two registers that the ECO buffer drives are clocked one buffer later than
the rest of their group.

7. Revised stage
================

Two changes to ``flow/eco.tcl`` follow from section 6:

* ``repair_design`` runs first, with a 10% slew and capacitance margin
  (``ECO_DESIGN_MARGIN``), so that nets near a limit on the flow's route
  keep room for the full route again. It runs before the clock changes:
  after them it stops with EST-0104 (inconsistent parasitics state), while
  ``repair_timing`` does not. The stage and ``flow/eco_report.tcl`` print
  the slew and capacitance misses and the worst slew slack as a share of
  its limit;
* the buffer for the far clock pins is a copy of the leaf's own buffer on
  the leaf buffer's input net, at the centroid of those pins, so that they
  keep their tree level and lose only the long leaf wire. Every clock pin
  is measured before any net changes, since a changed net loses its
  extracted parasitics.

These were tried on the rebuilt ``5_1_grt.odb`` (``runs/rebuild_base.rst``)
by a copy of the stage in which global-route estimates, written to SPEF and
read at each corner, stand in for the extraction, and the clock slew target
was lowered to 35 ps so that the clock step has a pin to move. That copy
is not kept in the repository. It ran to the end and wrote its database:

::

  eco: routed    SS setup     8.93 ps  hold    13.58 ps
  eco: routed    FF setup   350.56 ps  hold     8.64 ps
  eco: routed    0 slew and 0 capacitance misses, worst slew slack 0.095 of its limit
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
  eco: design    0 slew and 0 capacitance misses, worst slew slack 0.131 of its limit
  eco: clock slew: 1 pins of clknet_5_12_0_clk_regs moved to eco_clkbuf_0 (BUFx12_ASAP7_75t_L on clknet_3_3_0_clk_regs)
  [INFO RSZ-0032] Inserted 423 hold buffers.
  eco: repaired  SS setup    10.79 ps  hold    18.79 ps
  eco: repaired  FF setup   333.02 ps  hold    10.00 ps
  eco: 428 new, 0 resized and 0 moved cells; 859 nets changed, 0 wires removed

(The two slew violations are those under the 10% margin.)

A third change was tried and left out: moving each macro clock buffer to
the tree net of its own subtree that gives the plan's 30 ps lead at FF
(pending row ``clock_tree``). The trial ran a form of the stage with that
step (not kept in the repository) on the rebuilt ``4_cts.odb``, with
placement estimates in place of the extraction and new branches of at most
80 um. It measured leads of 0.1 to 9.0 ps, and found a feed that gives
about 40 ps for two macros only, on the two first-level tree nets 75 to
77 um away; for six macros the best feed within 80 um stayed their own, on
a second-level net. After its three moves, setup at SS stood at -22.5 ps
on 223 endpoints before repair. The second-level nets arrive with the
register mean and the first-level nets lead it by about 40 ps, but they run
far from the macros, and an unbuffered branch of that length adds wire
delay that grows with the square of its length. The lead therefore needs a
change in the tree stage, not in the ECO.

The revised stage then ran on the rebuilt routed database
(``runs/rebuild_base.rst`` section 5): it repaired three nets within the
slew margin, had no clock pin to move, and met its setup and hold margins
with 550 hold buffers. Its detailed route had not finished when this record
was written.
