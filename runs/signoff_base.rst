.. ---------------------------------------------------------------------------
.. signoff_base.rst : whole sign-off run on the routed full-size slice
.. ---------------------------------------------------------------------------

==========================================
Whole sign-off run on the routed slice
==========================================

1. Run
======

Flow variant ``base`` was routed (``runs/route_base.rst``), filled and
written to ``6_final.odb`` and ``6_final.gds`` by ``make final``
(finish and GDS merge, 17 minutes). The whole run was then made with

::

  signoff run signoff/btag_slice.toml --record -j 8 --out build/signoff/btag_slice

in both modes (``func``, ``shift``) at SS, TT and FF. It took about
64 minutes, most of it in the routing check (52 minutes) and DRC (33).
Its figures are in ``runs/signoff.csv``.

A first whole run, an hour earlier on the same database, found two things
that the second run no longer shows. The gate simulation of the final
netlist failed every bench run in its first cycle, because the bench
required ``scan_out`` to be 0, which holds only in the RTL; with no
workload run, power and IR drop could not be measured. The bench dropped
that rule and the four-state RTL bench took it over (commit "Check scan_out
only in the RTL"). Every other item of the first run agreed with the
second, and the pending list still held rows written before routing, under
which nothing failed.

2. Verdict
==========

The tool's own lines (notes on survivors and paths shortened):

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  OPEN  size         1 of 2 items passed, 96 s
  PASS  bench        12 of 12 items passed, 105 s
  PASS  structure    6 of 6 items passed, 122 s
  PASS  placement    4 of 4 items passed, 123 s
  PASS  design       14 of 14 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 142 s
  PASS  grid         7 of 7 items passed, 171 s
  PASS  crossings    2 of 2 items passed, 315 s
  PASS  equiv        6 of 6 items passed, 359 s
  PASS  electrical   13 of 13 items passed, 880 s
  PASS  parasitics   3 of 3 items passed, 883 s
  OPEN  slack        31 of 36 items passed, 888 s
  PASS  corners      11 of 11 items passed, 889 s
  PASS  lvs          7 of 7 items passed, 918 s
  PASS  macros       11 of 11 items passed, 931 s
  PASS  gatesim      18 of 18 items passed, 975 s
  PASS  power        3 of 3 items passed, 1246 s
  PASS  mutants      2 of 2 items passed, 1430 s
  PASS  ir           2 of 2 items passed, 1597 s
  PASS  exceptions   3 of 3 items passed, 1606 s
  PASS  constrained  19 of 19 items passed, 1607 s
  OPEN  clocks       8 of 10 items passed, 1607 s
  PASS  sdc          20 of 20 items passed, 1607 s
  PASS  rtl          7 of 7 items passed, 1693 s
  PASS  drc          3 of 3 items passed, 1972 s
  PASS  routing      5 of 5 items passed, 3122 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_jet=24 bench_decision_latency_cycles=134
    bench_latency_spread_cycles=0 bench_fitted_pairs_per_jet=16
    synth_cells=1.5795e+05 die_area_um2=51455 core_area_um2=49006
    cell_area_um2=22354 wire_length_um=7.5665e+05 power_mw=111.21
    period_ns=1.0396 setup_slack_ns=-0.002789 hold_slack_ns=-0.003634
    timed_endpoints=77677 exceptions=3 excepted_endpoints=0
  SIGNOFF OPEN btag_slice (not signed off): 25 passed; open: size, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open checks stand in ``signoff/pending``:

::

  fail cells: 1.4835e+05 cells (at most 96000), buffers and ties aside; 64000 planned
  fail setup/func/SS: -0.002789 ns (at least 0), u_loader.sig_value[0]$_SDFF_PN1_/QN to u_pairs.sorted_q[24]$_DFFE_PP_/D; 9 of 38790 endpoints miss, by 0.0187 ns in all
  fail hold/func/SS: -0.002722 ns (at least 0), jet_data[10] to u_seeds.in_data_0[10]$_DFF_P_/D; 2 of 38790 endpoints miss, by 0.004281 ns in all
  fail hold/func/FF: -0.003634 ns (at least 0), u_lane0.stage_track1[1][24]$_DFF_P_/QN to u_lane0.issue_track1[0]$_DFF_P_/D; 15 of 38790 endpoints miss, by 0.01742 ns in all
  fail slew/func/TT: 69.47 ps (at most 60), u_cfg.table_data[100]$_DFFE_PP_/CLK; 2 of 18873 pins over
  fail slew/shift/TT: 69.47 ps (at most 60), u_cfg.table_data[100]$_DFFE_PP_/CLK; 2 of 18873 pins over

3. Findings
===========

* Timing after extraction misses by a few picoseconds: setup -2.8 ps at SS
  on 9 endpoints of the pair selector's sort, hold -2.7 ps at SS from the
  input ``jet_data[10]`` and -3.6 ps at FF on 15 issue registers of lane
  0. The flow had repaired to +5.0 ps and +10.0 ps on global-route
  estimates (``runs/route_base.rst``), so the routed wires cost 5 to
  14 ps. The fix is a timing ECO on the routed database as a scripted stage,
  which was not made in this run.
* Clock slew at TT is 69.5 ps against 60 ps on 2 of 18,873 register clock
  pins behind the table staging gate; SS and FF pass.
* Power on the workload is 111.2 mW at TT with the macro powers of the
  limits. The static drop is 0.80% on VDD and 0.69% on VSS, fed over the 26
  M7 pin shapes of each net (limit 3%). ``doc/plan.rst`` section 8.1
  derives the strap pitch from this figure.
* DRC ran the kit's deck on 105 of the die's 522 windows (the tool's
  sample) and found nothing that it judges; 35,018 markers lie in 15 rules
  that the tool does not judge because stock blocks break them too. LVS
  traced the GDS's metal to the cells' pins (the kit has no LVS deck).
* Equivalence, RTL match, structure, crossings, gate simulation of both
  netlists, coverage and mutants pass. Equivalence and the RTL match hold
  ``scan_en`` at 0 and leave ``scan_out`` uncompared; the chains are
  judged by the flush below. Five mutants survive, as before
  (``tb/README.rst`` section 5).

4. Own checks on the final database
===================================

``make signoff-scripts`` was run on ``6_final.odb``, and the clock
tree check again with the run's SPEF (``SPEF_SS``, ``SPEF_FF``):

============================= ==================================== ========
Check                         Result                               State
============================= ==================================== ========
Constraints (flow, func,      read with no warning, check_setup    pass
shift)                        clean
Floorplan and supply          all items pass (after a fix for      pass
                              routed wires, see below)
SLVT share                    11,311 of 166,112 cells, 6.81%       pass
                              (limit 28%)
Four-state reset              84 cycles, 15 of 15 readbacks        pass
Chain flush                   16 chains of 1179 and 1180           pass
Fit loop                      16 register stages on every loop     pass
Clock tree, SS (extracted)    insertion 459.3 ps (target 500),     miss
                              skew 76.1 ps (target 50)
Clock tree, FF (extracted)    insertion 243.1 ps, skew 38.1 ps     miss
                              (target 30); 9 of 10 macro pins lead
                              by -3.0 to 12.8 ps (target 20 to 40)
Clock tree self-test          every case rejected, with the SPEF   pass
============================= ==================================== ========

The floorplan check first stopped on the routed database (``dbWire`` has
no ``getShapes`` in this OpenROAD); it now decodes each wire, and a new
case with an M8 wire shows the item failing. Without the SPEF, the clock
tree check estimates the routed wires and read 513.1 ps of insertion at SS,
over the target, so its self-test could not show the port-delay case; with
the run's SPEF as the default it does.

5. Picture
==========

``runs/final_base.png`` (``make picture`` on ``6_final.odb``): cells
without filler and decap, the ten macros, the keep-outs, the pins, and the
signal wires on M5 to M7, most of them between the lanes and the tree
macros in the east.
