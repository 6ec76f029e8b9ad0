.. ---------------------------------------------------------------------------
.. eco_function.rst : function checks and own scripts of the z0 revision
.. ---------------------------------------------------------------------------

==============================================
Function checks and own scripts of the z0 ECO
==============================================

1. Run
======

The ECO revision adds the z0 cut and the Z0_WINDOW register (section 13 of
the interface specification). Its RTL and testbench are the copy that
``make eco-rtl`` writes from ``eco/rtl.patch``. The sign-off command's
function groups were run on that copy, and the project's own checks on the
copy and on the ECO result of run ``eco_z0`` (``runs/eco_z0.rst``), which
stands on the base of commit 0c75a09. Its ``6_final.odb``, ``6_final.v``
and ``1_2_yosys.v`` were copied into the build folder. No whole sign-off
run of the ECO was made, so its sign-off extraction does not exist, and
the clock tree check read OpenROAD's extraction of that run
(``6_final.spef``) at both corners. Every run used 4 threads or fewer.

2. Sign-off function groups
===========================

Each group was run with its own ``--out`` folder. The results are listed
in the table below.

=========================== ======= ======= ======== ========= =================
Groups (``--only``)         Threads Verdict Time     Peak (kB) Result
=========================== ======= ======= ======== ========= =================
lock,design,bench           1       PARTIAL 0:52     957,572   design 14 of 14,
                                                               bench 15 of 15
coverage                    1       PARTIAL 1:00     913,936   3 of 3
mutants                     3       PARTIAL 7:25     1,435,424 2 of 2
=========================== ======= ======= ======== ========= =================

The command's lines were:

::

  PASS  design       14 of 14 items passed, 25 s
  PASS  bench        15 of 15 items passed, 51 s
  figures: bench_cycles_per_jet=24 bench_decision_latency_cycles=134 bench_latency_spread_cycles=0 bench_fitted_pairs_per_jet=16

  PASS  coverage     3 of 3 items passed, 58 s
          note: 16 points in constant functions, or in code that constants switch off, are not counted

  PASS  mutants      2 of 2 items passed, 442 s
          note: survivor 1 (all): .../eco/rtl/bdt_eval.sv:67: bit 1 of a constant inverted in 'if (!rst_n) begin', ...
          note: survivor 15 (all): .../eco/rtl/clock_gate.sv:12: u_bdt.u_gate.clk inverted at pin CLK of u_feat.u_gate.u_icg
          note: survivor 20 (all): .../eco/rtl/trk_loader.sv:210: u_loader.g_lane[1].kept[3] inverted in 'kept != 4'd0', ...
          note: survivor 103 (control): .../eco/rtl/dec_tx.sv:90: u_reset.g_copy[10].copy_rst_n stuck at 1 as the condition of 'done_q <= 3'd0;', ...
          note: survivor 106 (control): .../eco/rtl/fit_lane.sv:136: u_lane0.rst_n stuck at 1 in 'if (!rst_n) begin', ...

All twelve bench runs passed, the four ``z0_*`` runs among them. Coverage
reached 99.25% of lines (1,447 of 1,458) and 97.74% of branches (561 of
574). No line or branch of the patch is in ``uncovered.txt``. The mutants
gave 27 of 30 over all modules and 18 of 20 in control logic (one more
proved equivalent). The lock was not compared, because the worktree has no
lock folder beside it. ``make eco-function``, which runs the same three
groups one after the other at 4 threads into ``build/eco_function``, gave
the same verdicts in 7 min 50 s (coverage 38 s, bench 33 s).

The five survivors are the base's five (``tb/README.rst`` section 5),
with ``fit_lane.sv:134`` now at line 136 because the patch adds two lines
above it. None of the 50 drawn mutants lies in a line that the patch adds
(``fit_lane.sv`` lines 152 and 316 to 318, ``cfg_regs.sv`` lines 220, 260,
375 and 393), so the default draw says nothing about the strength of the
``z0_*`` runs against a fault of the cut. Section 5 gives three more
draws.
No survivor called for a new test.

3. Own scripts on the ECO revision
==================================

The four-state check now takes the revision. ``--eco`` simulates the copy
under ``build/eco`` and expects Z0_WINDOW to read back 0x00FF after reset,
where the base expects 0. The results on the ECO revision are listed in
the table below.

=========================== =============================================== =======
Target                      Result                                          Verdict
=========================== =============================================== =======
``eco-four-state``          84 cycles, 15 of 15 readback words matched      pass
``eco-four-state-selftest`` five damaged copies rejected                    pass
``eco-fit-loop``            16 cycles (limit 16), 17 loops regular          pass
``eco-scan-flush``          16 chains of 1,180 and 1,181 flops shifted      pass
``eco-check-slvt``          11,052 of 171,780 cells SLVT, 6.43% (limit 28%) pass
``eco-clock-tree``          11 failures at SS and 11 at FF                  fail
``eco-clock-tree-selftest`` missing database and 6 damaged trees rejected   pass
=========================== =============================================== =======

The new expectation was seen to fail on the base RTL
(``ECO_TREE=. scripts/four_state_check.sh --eco``), which reads 0 at
address 0x15:

::

  ERROR cycle 44: readback 80150000, reset value gives 801500ff
  four-state: FAIL: no pass verdict, see build/four_state_eco/work/run.log

The self-test's two new copies of the patched RTL gave:

::

  four-state: self-test window_reset rejected (unknown dec_data)
  four-state: self-test window_value rejected (readback 801500fe, reset value gives 801500ff)

The chain flush took 2 min 58 s at 4 threads and 4.36 GB, the clock tree
check 2 min 48 s for both corners at 1 thread and 2.17 GB, and its
self-test 9 min 11 s at 1 thread and 2.33 GB. Each case of the self-test
gives a failure that the undamaged ECO database does not show, so the
cases stand on this database as on the base.

4. Clock tree of the ECO database
=================================

The ECO database misses the tree targets. The figures are set against the
base in the table below. The base figures are those of the base of commit
0c75a09 (run ``margins`` after its threshold-voltage ECO) with the sign-off
extraction (``runs/vt_eco_base.rst`` section 7), and the ECO figures rest
on OpenROAD's extraction, so the two columns are not strictly alike.

============================== ========== ====================== =======================
Figure                         Target     Base                   ECO, eco_z0
============================== ========== ====================== =======================
Skew over all registers, SS    50         78.0                   91.4
Skew over all registers, FF    30         37.5                   48.9
Latest register arrival, SS    500        457.4                  473.1
Latest register arrival, FF    300        241.5                  253.7
Latest register                           ``u_cfg.invsig[22]``   ``u_cfg.z0_window[6]``
Macro lead, SS                 40 to 60   1.5 to 32.7            0.4 to 30.0
Macro lead, FF                 20 to 40   1.1 to 14.0            0.7 to 12.0
Largest gate-group skew, SS    35         25.5                   26.0
============================== ========== ====================== =======================

At both corners the latest register is a new window flop,
``u_cfg.z0_window[6]``:

::

  FAIL skew over all registers: earliest u_lane0.stage_track2\[1\]\[9\]$_DFF_P_, latest u_cfg.z0_window\[6\]$_SDFF_PN1_, 91.4 ps (target 50)
  PASS group skew u_cfg.u_control_gate.u_icg: earliest u_cfg.state_base\[141\]$_SDFF_PN0_, latest u_cfg.z0_window\[6\]$_SDFF_PN1_, 23.4 ps over 376 registers (target 35)
  FAIL skew over all registers: earliest u_lane1.pa_low_pipe\[12\]\[2\]$_DFF_P_, latest u_cfg.z0_window\[6\]$_SDFF_PN1_, 48.9 ps (target 30)

A probe in the same form as the check (a short OpenSTA script in the build
folder, not committed) listed the clock arrivals of the window flops and
of the other registers. The window flops arrive at 454.9 to 473.1 ps at SS
and 238.5 to 253.7 ps at FF. The latest other register,
``u_cfg.invsig[76]``, arrives at 465.4 and 246.9 ps. The new flops
therefore add 7.7 ps at SS and 6.8 ps at FF to the skew over all
registers, which without them would be 83.7 and 42.0 ps and would still
miss. They sit on the control-register leaf, which is already the latest
group of the base.

The ECO stands on the tree of run ``margins``, which already misses the
skew and the macro leads, and the rebuilt tree of run ``tree`` has no
routed database yet. The miss stands in ``signoff/pending`` as
``eco_clock_tree``.

5. Further mutant draws
=======================

Three more draws were made to see whether another sample reaches the
patch. The results are listed in the table below.

====== ======= ========== ================ ================ =========
Seed   Threads Check (s)  All              Control          Survivors
====== ======= ========== ================ ================ =========
2      3       558        28 of 30         15 of 20         7
3      2       713        27 of 30         17 of 20         6
4      2       574        27 of 30         19 of 20         4
====== ======= ========== ================ ================ =========

Every draw passed both bars, for example:

::

  PASS  mutants      2 of 2 items passed, 558 s
  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Not one of the 200 mutants of the four draws lies in a line of the patch.
The 17 survivors of seeds 2 to 4 all lie in code that the patch does not
change, and they are listed in ``tb/README.rst`` section 5. No test was
written for them here. They come from draws that the sign-off run does not
make, and the ECO bench already holds the twelve runs that the command
allows, so a new case has to go into one of the generated runs. The base
bench was drawn once with seed 3 (``signoff run signoff/btag_slice.toml
--only mutants --seed 3 -j 3``, 8 min 44 s, 1.40 GB). It passed both bars
and left the same six survivors, so these are gaps of the base runs that
the ECO bench shares, not of the ``z0_*`` runs. Seeds 2 and 4 were not
drawn on the base. The survivors stand as open weaknesses.

Among them, three survivors of seed 3 invert a single register bit that
is sent or held (``u_tx.feature_q[5]``, ``u_rx.status_info[17]``,
``u_rx.state_q[37]``). A bit of a record or status word that no run
checks would be a gap of the testbench itself, and these three should be
looked at first.

6. Sign-off targets
===================

``make signoff`` now signs off both revisions. After the base's run and
scripts it calls ``eco-signoff``, which runs ``eco-synth`` and
``eco-layout`` on the base's final database, then
``signoff run signoff/btag_slice_eco.toml --record`` into
``build/signoff/btag_slice_eco`` and ``eco-scripts``. The exit status is 0
only when the base run, the base scripts and the ECO all pass. A failed
ECO layout stops the ECO part, and the base still counts.
``eco-scripts`` counts its misses like ``signoff-scripts``:

::

  eco-scripts: eco-four-state
  four-state: PASS
  eco-scripts: eco-check-slvt
  make[2]: *** No rule to make target '.../build/missing/6_final.odb', needed by 'check-slvt'.  Stop.
  eco-scripts: eco-check-slvt failed
  eco-scripts: 1 failed
  make: *** [eco/eco.mk:208: eco-scripts] Error 1

This was a run of ``make eco-scripts`` with two of its steps and the ECO
database named where none exists (``ECO_SCRIPTS="eco-four-state
eco-check-slvt" ECO_FINAL_ODB=build/missing/6_final.odb``).

A whole ``make eco-scripts``, with the extraction of run ``eco_z0`` named
by ``ECO_SPEF_SS`` and ``ECO_SPEF_FF``, passed its first five steps
(four-state, its self-test, fit loop, chain flush in 2 min 56 s, SLVT
share) with the figures of section 3. It was stopped in ``eco-clock-tree``,
because a larger job elsewhere needed the machine's memory, and was not
started again. Its last two steps stand on the runs of section 3: the
self-test through ``make eco-clock-tree-selftest``, and the check through
``make clock-tree`` with the ECO database and extraction named on the
command line, as ``eco-clock-tree`` names them.

7. Not run or not met
=====================

* ``make signoff`` and ``make eco-signoff`` were not run. They rebuild the
  base to GDS, whose detailed route needs about 44 GB, and route the ECO,
  which needed 21.5 GB in run ``eco_z0``. Only ``make -n signoff`` was
  read, which lists the base stages, the base's run and scripts, then
  ``eco-synth``, the ECO layout stages, the ECO's run with ``--record``
  and the seven ECO scripts, in that order.
* No whole sign-off run of the ECO revision was made, so gate-level
  simulation, equivalence, timing, layout and decks were not run here. The
  clock tree check therefore read OpenROAD's extraction, not the sign-off
  command's.
* ``eco-clock-tree`` takes the ECO's extraction from
  ``build/signoff/btag_slice_eco/parasitics``, where the base's rule finds
  the base's. Without a whole ECO run that folder was never written, so
  this path was not seen to work, and without it the check estimates the
  parasitics.
* ``make eco-scripts`` was stopped after five of its seven steps
  (section 6).
* The whole CI was not run with the new parts (``runs/ci_time.rst``
  section 6).
* The constraint and floorplan checks were not run on the ECO database.
  ``frozen`` holds ports, pins, outline and clock tree, and the chain flush
  holds the chains, but no own script checks the keep-outs and routing
  layers of the new cells.
* The RTL checks of the ECO read the patched copy as it stands, so that CI
  can run them beside the bench. Run alone after a change of the patch,
  they need ``make eco-rtl`` first, or they judge the old copy.
