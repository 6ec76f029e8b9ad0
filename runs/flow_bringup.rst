.. ---------------------------------------------------------------------------
.. flow_bringup.rst : faults found while the flow was brought up
.. ---------------------------------------------------------------------------

==================
Flow bring-up runs
==================

1. Runs
=======

Before the RTL was complete, the flow was run on a placeholder netlist with
the block's ports, the ten macros under their instance names, five clock
gates and 11,599 registers of adder pipelines. It was used only to exercise
the floorplan, grid, scan and checks, and is not kept. Its runs are flow
variant ``stub`` under ``build/flow``, made with ``make place`` and
``make report-place``. Four runs found faults in the flow, and each fix is
now in ``flow/`` or ``scripts/``. The runs of the full-size slice that
followed (``place_trial.rst``) needed no further change.

2. Faults and fixes
===================

2.1 Edge rails without vias
---------------------------

The first outline put the core on the die edge. The supply check after the
grid stopped the flow:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (19.980um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rail on the core's south edge lies half outside the die, and pdngen
placed no M2 to M5 via on it. The core now sits 2.16 um inside the die in y
and 3.456 um in x. The y inset keeps rows, M2 tracks and macro pins on
their grids (2.16 um is eight rows and 45 M4 tracks), and the x inset keeps
the die at 1.6:1 as well.

2.2 Power grid generated twice
------------------------------

The grid script called ``pdngen`` itself, and ORFS calls it again after the
script. The second pass ran for 27 minutes at 13 GB and was stopped by
hand. ``flow/pdn.tcl`` now only defines the grid, and the supply check
moved to ``flow/pdn_check.tcl`` (``POST_PDN_TCL``).

2.3 Cells pushed out of the channels
------------------------------------

Detailed placement failed:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (988).
   [ERROR DPL-0033] detailed placement checks failed.

The 988 cells were end caps inside the partial blockages over the bank
channels and the tree-macro fronts, which the detailed placer takes as hard
blockages. Global placement was repeated on the same database three ways,
and the cell area found inside each blockage is given in the table below.

============================== ========== ========== ==========
Blockage                       None       50%, hard  50%, soft
============================== ========== ========== ==========
Lane 0, A channel (um2)        35.1       26.3       26.3
Lane 0, B channel (um2)        53.0       32.8       32.8
Lane 1, A channel (um2)        59.0       47.7       47.7
Lane 1, B channel (um2)        40.1       33.8       33.8
Tree macro lo, front (um2)     119.6      62.6       62.6
Tree macro hi, front (um2)     112.9      59.7       59.7
============================== ========== ========== ==========

The global placer keeps to the density whether or not the blockage is
soft, and the detailed placer ignores soft ones. The blockages are now both
partial and soft. ``create_blockage`` drops ``-soft`` when a density is
given, so ``flow/macros.tcl`` sets both by odb.

2.4 Placement buffers without supply
------------------------------------

After placement, 3,402 supply pins of 1,701 cells had no net. They were the
port buffers and the buffers of the timing-driven placer and the resizer,
which ORFS connects only in its final report. ``flow/place.tcl`` now runs
``global_connect`` after global placement, repair and detailed placement,
and ``check_floorplan`` fails on any open supply pin.

3. Results
==========

With these fixes the placeholder placed with the figures in the table
below, and ``make ci-place`` and ``signoff run --early`` passed on it.

================================== ============================
Item                               Figure
================================== ============================
Core                               205.0 x 127.4 um (1.608:1)
Utilization at the floorplan       56.26% (derived 56.30%)
Setup WNS, SS                      +6.3 ps
Hold WNS, FF, ideal clock          -14.2 ps
Global route overflow              0
Chains                             16, 724 to 725 registers
================================== ============================

The first outline counted twice the tap area, since it took the tap
cell's width for the site's and one tap per 25 um of every row. The
derivation now counts one tap per 50 um of row and an end cap per row
segment, which predicted 3,588 taps against 3,235 placed.

4. Power grid
=============

The M7 straps are new to the kit's stock grid, so the via cuts of the grid
were measured in the floorplan database. V6 cuts are 288 x 32 nm, the width
of an M7 strap, and at the 80 nm pitch set by ``-cut_pitch`` they stand
48 nm apart, against 45 nm in the kit's DRC deck. V4 and V5 cuts stand
34 nm apart against 33 nm. The deck itself was not run.

The strap pitches are the kit's stock ones (M5 and M6 at 5.4 um) with M7
at 10.8 um. On the placed full-size slice, the flow's own analysis
(``analyze_power_grid`` at SS with the default activity, no macro power,
fed from every M7 strap) gave the figures in the table below. The drop is
within the 3% limit, so the pitches were kept. This is an estimate: the
limit applies at TT with the workload's activity and the macro powers of
the specification.

============ ============ ============ ==============
Net          Power        Worst drop   Share of 0.63 V
============ ============ ============ ==============
VDD          105 mW       12.4 mV      2.0%
VSS          105 mW       10.1 mV      1.6%
============ ============ ============ ==============

5. Not checked
==============

No clock tree, routing, DRC or LVS was run on the placeholder. Its timing
says nothing about the slice, whose logic it does not contain.
