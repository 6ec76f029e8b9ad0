.. ---------------------------------------------------------------------------
.. margins_base.rst : repair margins at global route, one detailed route
.. ---------------------------------------------------------------------------

=====================================================
Repair margins at global route and one detailed route
=====================================================

1. Change and run
=================

On the rebuilt database the ECO stage's extraction of the route found
six endpoints 1.85 ps short of hold at FF and one net 1.7% inside its slew
limit (``runs/rebuild_base.rst`` section 5). The repair after global
routing had kept the tree stage's margins (hold 10 ps, none for slew and
capacitance). Each ECO on this block takes a second full detailed route of
about two hours, since the router reads the routed wires back with over
1.6 million violations (``runs/eco_base.rst``).

Commit 2afcc84 therefore

* raises the margins of the repair after global routing, for that stage
  only (``flow/grt_pre.tcl``): hold 15 ps, slew and capacitance 10% of the
  Liberty limits;
* lets the ECO stage pass a route through unchanged when its extraction
  shows no setup, hold, slew or capacitance miss at any corner and no
  register clock pin above 52 ps at TT (``flow/eco.tcl``); the ECO's
  router step then keeps the routed wires (``flow/eco_route.tcl``).

The flow was rebuilt from the committed files on a third machine, whose
``build/`` started empty, with ``make cts`` and then ``make route``
(8 threads).

2. Synthesis, placement and tree
================================

The inputs of these stages did not change. Synthesis gave 157,959 cells
(25,706.7 um2), and the tree stage inserted 92 buffers and resized 185
cells for setup and inserted 7,702 hold buffers, the figures of the
rebuild on the second machine. Stage times: synthesis 6 min 34 s,
global placement 9 min 0 s, tree 7 min 25 s.

3. Global route
===============

``5_1_grt.log``, flow estimates with global-route parasitics:

===================================== ================= =================
Figure                                Rebuild           This run
===================================== ================= =================
Hold margin of the repair             10 ps             15 ps
Slew and capacitance margin           none              10%
repair_design                         n/a               4 buffers, 2 nets
Setup repair: buffers, resized        n/a               739, 1,347
Setup WNS after setup repair          +1.3 ps           +1.32 ps
Endpoints under the hold margin       n/a               4,077
Hold buffers                          549               2,189
Hold WNS after repair (FF)            n/a               +15.0 ps
Setup WNS at the stage's end          +1.3 ps           -0.435 ps
Cells at the stage's end              n/a               171,573
Overflow                              0                 0
Stage time                            55 min 17 s       66 min 8 s
===================================== ================= =================

The 4,077 endpoints under the 15 ps margin, against some 500 under
10 ps, show that the tree stage's hold repair leaves most endpoints just
above its own 10 ps. After the hold repair the worst setup slack was
-0.435 ps (``FLW-0009``), 1.76 ps below its figure after the setup
repair, which ran first. No congestion report was written after the
repairs, as none had overflow.

4. Detailed route
=================

``make route``, 8 threads under jemalloc, ended with no violation after
six passes (``5_2_route.log``):

::

  [INFO DRT-0199]   Number of violations = 47165.
  [INFO DRT-0199]   Number of violations = 5857.
  [INFO DRT-0199]   Number of violations = 4213.
  [INFO DRT-0199]   Number of violations = 128.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 1:12:00[h:]min:sec. CPU time: user 30552.96 sys 1693.91 (746%). Peak memory: 44332064KB.

The route took 1 h 12 min against 2 h 00 min for the rebuild's, on a
machine of the same kind, with 1,640 more hold buffers; the peak memory
was 44.3 GB against 42.6 GB.

5. Timing ECO
=============

``make eco`` on the routed database; the ECO stage's own extraction with
``scan_en`` free (``5_4_eco.log``):

::

  eco: routed    SS setup    -0.36 ps  hold     0.47 ps
  eco: routed    TT setup   284.98 ps  hold     0.85 ps
  eco: routed    FF setup   352.36 ps  hold    -1.51 ps
  eco: routed    setup TNS -0.36 ps, 1 setup and 4 hold endpoints miss
  eco: routed    0 slew and 0 capacitance misses, worst slew slack 0.067 of its limit
  eco: clock slew: 0 register clock pins above 52 ps at TT on 0 leaf nets
  eco: 5 misses to repair
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0051] Resized 36 instances: 4 up, 0 up match, 0 down, 32 VT
  [INFO RSZ-0032] Inserted 272 hold buffers.
  eco: repaired  SS setup    10.30 ps  hold    17.40 ps
  eco: repaired  TT setup   291.28 ps  hold    13.96 ps
  eco: repaired  FF setup   352.36 ps  hold    10.02 ps
  eco: 276 new, 35 resized and 0 moved cells; 643 nets changed, 367 wires removed

The margins moved the routed figures little: the worst slew stands 6.7%
inside its limit (1.7% in the rebuild), but hold at FF still misses, by
1.51 ps on four endpoints (1.85 ps on six), although the global-route
estimate had every endpoint at least 15.0 ps above zero, and setup at SS
now misses by 0.36 ps on one endpoint, where the hold buffers had taken
the global route's setup to -0.435 ps. A hold margin at global route does
not reach the endpoints whose hold falls by some 16 ps from the estimate
to the extraction; the stage therefore had misses to repair, and its
second half routes every net again.

6. Whole sign-off run on the detailed route
===========================================

The ECO's second half routes every net again, after which the final
stage and a sign-off run take over an hour more. So that this route is judged by the
sign-off command in the same session, ``5_route.odb`` and its SDC were
copied by hand to ``6_1_fill.odb`` (on this platform the flow's
``6_1_fill.odb`` is a copy of ``5_route.odb``), the flow's final stage
(``do-6_final.sdc do-6_report elapsed do-gds``, 17 min) wrote
``6_final.odb`` and ``6_final.gds`` from it, and the whole run was made
on them while the ECO's route went on:

::

  signoff run signoff/btag_slice.toml --record -j 6 --out build/signoff/btag_slice

It took 35 minutes, in both modes at SS, TT and FF; its figures are in
``runs/signoff.csv``. The tool's own lines (notes on survivors shortened):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  OPEN  size         1 of 2 items passed, 53 s
          fail cells: 1.4835e+05 cells (at most 96000), buffers and ties aside; 64000 planned
  PASS  placement    4 of 4 items passed, 63 s
  PASS  bench        12 of 12 items passed, 69 s
  PASS  structure    6 of 6 items passed, 71 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  coverage     3 of 3 items passed, 85 s
  PASS  grid         7 of 7 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  lvs          7 of 7 items passed, 587 s
  PASS  crossings    2 of 2 items passed, 682 s
  FAIL  electrical   13 of 14 items passed, 692 s
          fail pending/*: nothing fails under the pending row btag_slice:electrical: remove the row
  PASS  parasitics   3 of 3 items passed, 694 s
  FAIL  slack        33 of 36 items passed, 697 s
          fail setup/func/SS: -0.00036 ns (at least 0), u_loader.sig_value[1]$_SDFF_PN1_/QN to u_pairs.sorted_q[122]$_DFFE_PP_/D; 1 of 38790 endpoints miss, by 0.00036 ns in all
          fail hold/func/FF: -0.001506 ns (at least 0), u_lane0.u_reciprocal.offset_q[23]$_DFF_P_/QN to u_rx.payload_data[37]$_DFF_P_/SI; 4 of 38790 endpoints miss, by 0.002758 ns in all
          fail hold/shift/FF: -0.001506 ns (at least 0), u_lane0.u_reciprocal.offset_q[23]$_DFF_P_/QN to u_rx.payload_data[37]$_DFF_P_/SI; 4 of 38789 endpoints miss, by 0.002758 ns in all
  PASS  corners      11 of 11 items passed, 697 s
  PASS  power        3 of 3 items passed, 709 s
  PASS  gatesim      18 of 18 items passed, 797 s
  PASS  macros       11 of 11 items passed, 995 s
  PASS  ir           2 of 2 items passed, 1133 s
  PASS  exceptions   3 of 3 items passed, 1136 s
  PASS  constrained  19 of 19 items passed, 1136 s
  PASS  clocks       10 of 10 items passed, 1136 s
  PASS  sdc          20 of 20 items passed, 1137 s
  PASS  rtl          7 of 7 items passed, 1736 s
  PASS  drc          3 of 3 items passed, 1771 s
  PASS  mutants      2 of 2 items passed, 1843 s
  PASS  routing      5 of 5 items passed, 2077 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL btag_slice (not signed off): 25 passed; failed: slack, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of its report (``report.json``) that the pending list and the
README quote:

* electrical: no pin over its limit in either mode; worst slew 0.2986 ns
  at SS and 0.2962 ns at FF against 0.32 ns, worst capacitance 18.61 fF
  against 23.04 fF. The only failure is the pending row written for the
  first machine's ECO route, which nothing fails under; the row is removed.
* slack: the same endpoints and figures as the ECO stage's own extraction
  in section 5, to the hundredth of a picosecond.
* clocks: clock slew 41.8 ps at TT against 60 ps (0 of 18,873 pins
  over), port skew 39.2 ps at SS against 52.0 ps, clock skew figure
  73.3 ps, mean arrival 376.1 ps at SS and 230.0 ps at FF.
* ir: static drop 0.80% on VDD and 0.69% on VSS against 3%.
* power on the workload at TT: 111.7 mW.

By the tool's notes, the DRC deck ran on 105 of the die's 522 windows
(``--seed`` draws others), and 34,919 markers in 14 rules that stock
blocks break too were not judged.

The picture ``runs/margins_base.png`` is of this route (``make picture``
on its ``6_final.odb``).

7. Own checks on the same database
==================================

``make signoff-scripts`` on the ``6_final.odb`` of section 6, the clock
tree check with the sign-off run's SPEF (``parasitics/SS.spef`` and
``FF.spef``):

======================== ============================================ =======
Check                    Result                                       State
======================== ============================================ =======
check-constraints        flow, func and shift SDC read clean          pass
check-floorplan          56.02% at the floorplan, core 1.601:1        pass
check-slvt               10,987 of 171,482 cells SLVT, 6.41%          pass
four-state               84 cycles, 15 of 15 readback words, 0 errors pass
scan-flush               16 chains of 1179 and 1180 on 6_final.v      pass
fit-loop                 16 cycles (limit 16), 17 loops regular       pass
clock-tree, SS           insertion 457.4 ps (500); skew 78.0 ps (50)  fail
clock-tree, FF           insertion 241.5 ps (300); skew 37.5 ps (30)  fail
clock-tree-selftest      both bad inputs rejected                     pass
======================== ============================================ =======

Every gate group meets its skew target: at most 25.5 ps at SS (lane 0,
target 35) and 14.9 ps at FF (lane 1, target 21); the staging gate's
group, which broke its target after the first machine's ECO, stands at
9.6 ps and 6.6 ps. All ten macro clock pins lead the register mean by too
little: 1.6 to 32.7 ps at SS (target 40 to 60) and 1.1 to 14.0 ps at FF
(target 20 to 40). Both misses stand in ``signoff/pending`` under
``clock_tree``.

8. The ECO's second route
=========================

``flow/eco_route.tcl`` routed every signal net again from its guides
(643 changed nets, wires removed from 170,945), with the machine shared
with the sign-off run of section 6 and the continuous-integration run; it
ran from 08:31 to 09:46 and ended with no violation after six passes
(47,344 / 5,788 / 4,164 / 161 / 3 / 0). ``flow/eco_report.tcl`` then
extracted the result (``5_6_eco_report.log``, ``scan_en`` free):

::

  eco_report: after ECO SS setup   -10.42 ps  hold    15.88 ps
  eco_report: after ECO TT setup   283.61 ps  hold    14.78 ps
  eco_report: after ECO FF setup   351.71 ps  hold     8.88 ps
  eco_report: after ECO 12 setup and 0 hold endpoints miss
  eco_report: after ECO 0 slew and 0 capacitance misses, worst slew slack 0.083 of its limit
  eco_report: after ECO worst clock pin slew at TT 42.2 ps

  u_pairs.sorted_q[158]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1373.23 1383.65  -10.42 (VIOLATED)
  u_pairs.sorted_q[159]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1369.10 1376.24   -7.14 (VIOLATED)
  u_pairs.sorted_q[160]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1368.20 1375.10   -6.90 (VIOLATED)

Hold now meets with 8.88 ps at FF, slew and capacitance stay inside their
limits, and the clock slew is 42.2 ps. Setup at SS, which the stage had
repaired to +10.30 ps on the first route's parasitics, misses by 10.42 ps
on 12 endpoints of the pair sorter (``u_pairs.sorted_q``), the register
group whose path from ``u_loader.sig_value`` was the worst before the
ECO. Routing every net again from its guides moved these paths by about
20 ps, twice the stage's setup margin. This database was not taken
through the final stage or sign-off.

What the two routes show:

* The ECO's full second route does not converge on this block: each
  detailed route of the same guides gives the sorter's paths another
  delay, by up to about 20 ps, so that a repair made on one route's
  extraction does not hold on the next. An ECO route that keeps the
  unchanged nets' wires needs the cause of the router's 1.6 million
  violations on reading them back (``runs/eco_base.rst``) found first.
* The sorter's paths from ``u_loader.sig_value`` to ``u_pairs.sorted_q``
  end each route within a few picoseconds of zero at SS; they need
  margin before routing, not after it.
* The hold margin at global route does not carry through routing for
  every endpoint (section 5).

Neither database is signed off. The route of section 6 is the one whose
whole sign-off run is recorded, and ``signoff/pending`` gives its figures.
