.. ---------------------------------------------------------------------------
.. r7_multiply_trial.rst : placed multiply-add stage timing at SS
.. ---------------------------------------------------------------------------

=====================================
Multiply-add stage trial at SS corner
=====================================

1. Purpose
==========

The fit loop has 16 stages, and each stage may use at most 85% of the
1039.6 ps period at placement (883.7 ps). The design review found that an
18 x 18 multiplier plus its adder might not fit one stage (finding R7). This
run measures one registered multiply-add stage in ASAP7 at the SS corner
after placement, before the fit-lane RTL is written, so that the operand
widths and the stage table can be fixed from measured figures.

The run is ``build/r7_trial``. It was made from ``runs/r7_trial`` with
``make -j4 all mapping``. Each variant is one flow variant under
``build/r7_trial/{results,logs,reports}/asap7/r7_trial/CASE-SETTING``. Four
variants ran side by side, one thread each.

2. Trial design
===============

``multiply_add_trial`` registers a signed A operand, a signed B operand and a
signed 16-bit addend. It then forms the full-width product plus the addend
and registers the result. With ``STAGES`` = 2, B is split into an unsigned
lower half and a signed upper half. The two partial products and the
delayed addend are registered, and the second stage adds all three. Both
forms were checked against ``a * b + c`` in a short Verilator simulation
with 20,000 random operands and the extreme negative values, for 14 x 12,
16 x 16 and 26 x 14. That simulation is a one-off check and is not kept as
a test.

The six cases are listed in the table below. Case 26 x 14, one stage, was
added to the five planned cases, so that the one- and two-stage forms of the
Newton-step product can be compared.

========= ======= ====== ============================================
Case      A x B   Stages Stage 1 / stage 2
========= ======= ====== ============================================
14x12_1   14 x 12 1      product and add
16x16_1   16 x 16 1      product and add
18x18_1   18 x 18 1      product and add
26x14_1   26 x 14 1      product and add
14x12_2   14 x 12 2      14 x 7 and 14 x 6 products / three-input add
26x14_2   26 x 14 2      26 x 8 and 26 x 7 products / three-input add
========= ======= ====== ============================================

3. Flow and constraints
=======================

The flow is ORFS on the installed asap7 platform. ``CORNER = WC`` is used
at every step, so mapping, repair and timing all use the SS libraries
(0.63 V, 100 C, NLDM). The settings common to every variant are:

* ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``, slang front end, flat synthesis
* ``DONT_USE_CELLS`` with ``DFFHQx4*`` added, so every flop is a DFFHQN, the cell that the scan swap replaces
* ``CORE_UTILIZATION = 56``, square core, ``PLACE_DENSITY = 0.60``
* ``make place``, which runs floorplan repair (unbuffer, size-up, swap, Vt swap), global placement, ``repair_design`` and detailed placement

The synthesis settings are listed in the table below.

===================== ================ ==========
Setting               ``ASAP7_USE_VT`` ``ABC_AREA``
===================== ================ ==========
lvt_slvt_speed        LVT SLVT         0
lvt_rvt_slvt_speed    LVT RVT SLVT     0
lvt_slvt_area         LVT SLVT         1
lvt_rvt_slvt_area     LVT RVT SLVT     1
lvt_speed             LVT              0
lvt_area              LVT              1
===================== ================ ==========

The constraints are a 1039.6 ps clock with 30 ps setup and 8 ps hold
uncertainty, ``set_timing_derate -early 0.95`` and ``-late 1.05``,
50 ps input and output delays and 5 fF loads.

The stage delay is clock-to-Q, logic and setup on the worst
register-to-register path with the late derate. Clocks are still ideal, so
the stage delay is 1009.6 ps less the setup slack. It is read at three
points:

* placed: ``3_place.odb`` as the flow leaves it
* budget: after ``repair_timing -setup -setup_margin 126``, which asks for an 883.7 ps stage
* floor: after a further ``repair_timing -setup -setup_margin 400``, which asks for a 609.6 ps stage and so shows how far repair can go

Each repair is followed by ``detailed_placement`` and ``check_placement``.
Cell counts and area leave out the tap cells. The SLVT share is the share
of those cells.

4. Results
==========

4.1 Stage delay as placed
-------------------------

The stage delay of every case and setting as placed is given in the table
below, in ps, with the SLVT share of cells in parentheses. Figures above
883.7 ps miss the stage budget.

======== ============ ============ ============ ============ =========== ===========
Case     lvt_slvt     lvt_rvt_slvt lvt_slvt     lvt_rvt_slvt lvt         lvt
         speed        speed        area         area         speed       area
======== ============ ============ ============ ============ =========== ===========
14x12_1  803.5 (43%)  820.0 (50%)  805.9 (36%)  814.0 (55%)  899.3 (0%)  879.6 (0%)
16x16_1  842.1 (41%)  879.0 (46%)  802.9 (40%)  834.9 (56%)  947.6 (0%)  915.9 (0%)
18x18_1  921.2 (28%)  944.9 (46%)  866.1 (40%)  897.0 (58%)  1012.7 (0%) 977.1 (0%)
26x14_1  954.2 (32%)  969.6 (42%)  861.6 (50%)  889.9 (51%)  1039.0 (0%) 933.1 (0%)
14x12_2  717.2 (22%)  722.4 (30%)  630.5 (46%)  627.7 (55%)  801.6 (0%)  706.4 (0%)
26x14_2  848.8 (25%)  825.7 (35%)  716.0 (32%)  762.1 (53%)  902.8 (0%)  797.1 (0%)
======== ============ ============ ============ ============ =========== ===========

The floorplan repair found no setup violation in any variant except
26x14_1 lvt_speed, since every netlist met 1009.6 ps before wires were
added. The placed figures are therefore the mapping after ``repair_design``
only.

4.2 Repair towards the budget
-----------------------------

The figures at the three points for the two settings that matter most are
given in the tables below. Setting lvt_slvt_speed gives the fewest cells,
and setting lvt_area uses no SLVT. Stage delay and percentage of the period
are given as placed, with the stage delay and the SLVT share after each
repair. For the two-stage cases, the stage given is stage 1, the partial
products, which is the slower one. Stage 2, the three-input add, is given
after it.

The figures for lvt_slvt_speed are these:

======= ======= ====== ===== ===== ===== ===== ====== ===== =====
Case    Placed  Period Cells Flops Area  SLVT  Budget Floor Floor
        (ps)    (%)                (um2)       (ps)   (ps)  SLVT
======= ======= ====== ===== ===== ===== ===== ====== ===== =====
14x12_1 803.5   77.3   1377  69    170.1 43.4% 803.4  676.1 55.7%
16x16_1 842.1   81.0   2110  81    254.2 40.7% 842.7  726.5 50.4%
18x18_1 921.2   88.6   2631  89    319.2 28.2% 885.5  812.5 43.3%
26x14_1 954.2   91.8   2666  97    324.3 32.1% 884.2  859.3 55.7%
14x12_2 717.2   69.0   1641  126   203.1 22.5% 718.5  609.3 25.1%
        / 579.7
26x14_2 848.8   81.6   3324  180   400.6 25.4% 849.7  680.4 41.7%
        / 793.5
======= ======= ====== ===== ===== ===== ===== ====== ===== =====

The figures for lvt_area are these:

======= ======= ====== ===== ===== ===== ====== ===== ==========
Case    Placed  Period Cells Flops Area  Budget Floor Floor area
        (ps)    (%)                (um2) (ps)   (ps)  (um2)
======= ======= ====== ===== ===== ===== ====== ===== ==========
14x12_1 879.6   84.6   2538  69    279.3 880.2  735.2 307.6
16x16_1 915.9   88.1   4018  81    434.9 884.8  793.7 462.2
18x18_1 977.1   94.0   5125  89    557.5 886.5  853.1 599.1
26x14_1 933.1   89.8   5070  97    548.6 883.7  834.8 578.1
14x12_2 706.4   67.9   2545  126   287.2 706.9  611.2 291.9
        / 485.5
26x14_2 797.1   76.7   5083  180   565.2 798.0  682.3 598.4
        / 621.5
======= ======= ====== ===== ===== ===== ====== ===== ==========

The budget repair stops up to 3 ps short of 883.7 ps (885.5 ps for 18x18_1
with lvt_slvt_speed, 886.5 ps with lvt_area). Those cases are counted as
misses at that point. The floor shows that more repair is available. Near
609.6 ps, the floor of the two-stage cases is bounded by the target, not by
the logic. The lvt_speed setting reaches floors of 829.7 ps (14x12_1),
881.1 ps (16x16_1), 969.3 ps (18x18_1) and 1031.6 ps (26x14_1), so it is
worse than lvt_area everywhere except in cell count.

4.3 Multiplier mapping
----------------------

Booth encoding and yosys's carry-save adder trees were compared on the two
middle cases with setting lvt_slvt_speed. The placed stage delays are given
in the table below. With no option, yosys merges the product and the addend
into one multiply-accumulate cell and maps it to a single adder tree.

=============================== ======= =======
``SYNTH_ARGS``                  16x16_1 18x18_1
=============================== ======= =======
``-noabc``                      842.1   921.2
``-noabc -booth``               916.5   985.3
``-noabc -booth -arith_tree``   916.5   985.3
``-noabc -arith_tree``          932.0   967.6
=============================== ======= =======

Booth encoding costs 64 to 74 ps here. The Booth pass gives the product its
own final adder, so the addend needs a second carry-propagate add, which is
the likely cause. After ``-booth``, the ``-arith_tree`` option gave
identical figures and cell counts.

4.4 Tool output
---------------

The worst placed path of 18x18_1 with lvt_slvt_speed starts at an operand
register with 19 loads:

.. code-block:: text

   Startpoint: a_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: sum_out[36]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       19   21.1  143.0  124.0  124.0 ^ a_q[2]$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_L)
                                905.3   data arrival time
                         -16.0  993.6   library setup time
                                 88.4   slack (MET)

Its budget repair and floor repair reported:

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 43 instances: 11 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0094] Found 27 endpoints with setup violations.
   [INFO RSZ-0051] Resized 618 instances: 153 up, 0 up match, 0 down, 465 VT

5. Findings
===========

Up to 16 x 16 plus a 16-bit addend fits one stage as placed, with no repair,
in every setting that includes SLVT (842.1 ps, 81.0%, with lvt_slvt_speed).
The stage's own SLVT share is then 41%, however, against the block's limit
of 28%. With LVT alone, 14 x 12 is the widest that fits as placed
(879.6 ps with lvt_area). 16 x 16 needs timing repair to reach 884.8 ps,
and its floor is 793.7 ps.

18 x 18 misses as placed in every setting but lvt_slvt_area (866.1 ps, 40%
SLVT, 4,990 cells). It reaches 885.5 ps with repair. In LVT alone it
reaches 853.1 ps only at the lvt_area floor, with 5,515 cells, about twice
the lvt_slvt_speed count.

26 x 14 in one stage misses as placed except with lvt_slvt_area (861.6 ps at
50% SLVT). Repair brings it to the budget, but its floor is 834.8 ps in LVT
alone and 859.3 ps with lvt_slvt_speed, which leaves under 50 ps for
everything that the trial leaves out. Only the area-script settings with
SLVT go lower, at 59 to 70% SLVT. Over two stages, it places at 848.8 ps
(25% SLVT) or 797.1 ps in LVT alone, and the partial products bind, not the
final add.

RVT in the Vt list made every one-stage case slower and raised the SLVT
share. ABC's area script (``ABC_AREA = 1``) gave faster stages in every case
but 14x12_1 with SLVT (805.9 against 803.5 ps), at 1.5 to 2 times the cells.

Recommendation, from these figures:

* Operands up to 16 x 16 (with a 16-bit addend) in a one-stage multiply-add. In LVT alone, or where the stage also holds a select or a subtraction ahead of the multiplier, 14 x 12 is the safe size.
* 18 x 18, and the 26 x 14 Newton-step product, over two stages, as two registered half products and a three-input add.
* ``SYNTH_ARGS = -noabc`` without ``-booth``, ``ADDER_MAP_FILE`` empty, ``ASAP7_USE_VT = LVT SLVT``. The SLVT share of the multiply stages must be held down separately (section 6).

6. Not checked
==============

The run stops at placement. Clock tree, routing, extraction, hold and the FF
corner were not run. The flops are DFFHQN, not the SDFH of the scan
netlist. The SS LVT Liberty gives SDFHx1 a setup of 25.8 ps against 13.9 ps
for DFFHQNx1, and clock-to-QN of 53.1 against 51.7 ps at the first table
point. Every stage figure above should therefore be read as about 13 ps
faster than a scanned stage. That estimate was read from the tables and was
not timed.

The trial cores are 17 to 33 um across, so wires are shorter than between
the lane's stages. The operands come from the stage's own registers, so the
fan-out of a shared operand and any select ahead of the multiplier are not
included. Only a single product plus an addend was measured. The sums of
two products, the subtraction ahead of a multiply, and a variable shift after
one, which the vertex fit uses (btag_slice interface and behaviour,
section 8), were not measured.

In the settings with SLVT, the mapping chooses SLVT freely (22 to 58% of
cells), and the Vt swap in repair adds more. A lane flow that maps in LVT
and lets repair swap only critical cells to SLVT was not tried, so the SLVT
share that a 16 x 16 stage needs at 85% is not known. Power was not
measured, and the stock platform settings (RVT and the stock adder map)
were not run.

7. Problems met
===============

The first matrix stopped at once. Under ``make -j4``, the flow's own make
found ``No rule to make target .../2_1_floorplan.sdc``, because its stage
rules are not written for a parallel make. The trial makefile now runs each
flow serially with ``-j1``, and the four runs go side by side.

The stage report crashed OpenROAD (``Signal 11`` in
``sta::Properties::getProperty``) when it read a path's slack after the
next ``report_checks``, which frees the path. The slack is now read first.

An earlier pass of the same scripts used ``-booth`` in every variant. It was
replaced by this run once the mapping comparison showed that Booth was
slower. Its figures, kept in ``build/r7_trial/booth_first``, are not used
here.

8. Rerunning
============

From ``runs/r7_trial``, with ``FLOW_HOME`` set:

.. code-block:: text

   make -j4 all mapping     # every case and setting, then the mapping variants
   make summary             # one line per variant and measuring point

Each variant writes ``stage.txt`` and the worst paths
(``stage_path_STEP_final.txt``, and ``_first`` for the two-stage cases) to
its report folder. The repaired databases are ``3_6_stage_budget.odb`` and
``3_6_stage_floor.odb`` in its results folder.
