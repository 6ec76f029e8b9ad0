.. ---------------------------------------------------------------------------
.. place_trial.rst : first placement of the full-size slice
.. ---------------------------------------------------------------------------

======================================
First placement of the full-size slice
======================================

1. Run
======

The run is flow variant ``trial`` under ``build/flow``, made with
``make place VARIANT=trial NUM_CORES=4`` and ``make report-place`` from the
RTL of commit 56c2dbc (the later fit-lane change of 6e4eacf realigns text
only). It covers synthesis, the derived outline, scan swap, macros, pins,
taps, the power grid, timing-driven global placement with scan stitching,
repair and detailed placement. Timing was read by ``flow/report_place.tcl``
at SS and FF with placement parasitics, an ideal clock, 5% derates and 30 ps
of setup uncertainty.

2. Size
=======

Synthesis gave about 155,000 cells, three times the planned 48,000. The
figures are given in the table below.

================================== ============================
Item                               Figure
================================== ============================
Standard cells after placement     155,531 (taps aside)
Registers (all SDFH after swap)    18,873
Buffers after placement repair     7,178
SLVT cells                         9,339 (6.0%, limit 28%)
Cell area, scan netlist            21,296 um2
Macro area                         6,001 um2
Core                               280.1 x 175.0 um (1.601:1)
Die                                287.0 x 179.3 um
Starting utilization               56.0%
================================== ============================

Each fit lane is about 56,000 cells and 6,200 registers, against 16,500 and
4,000 in the plan. The three-pass fit of ``interface.rst`` section 8 has 33
products per pair, each split into two registered halves to meet the stage
budget, and every stage carries both tracks' terms for 16 slots. The other
units are two to three times their estimates. Nothing was padded or cut.

3. Timing
=========

The summary over both corners was:

.. code-block:: text

   worst slack max -33.7
   tns max -53.5
   worst slack min -12.5

The worst setup path is a ripple-carry subtraction (``vx - x0``) in stage
FIT1 of lane 0, from the slot's pass count through a fan-out buffer into a
chain of MAJx2 carries. The next ones end in the feature unit's angle
difference (-9.3 ps). The worst hold path runs from the tree-row staging
register into the data pins of ``u_bdt.u_row_hi.u_macro`` (-12.5 ps at FF),
which the hold repair after the clock tree is meant to cover.

WNS is within 5% of the period (52 ps), which is the target for the placed
design.

4. Congestion
=============

Global routing of the placed design had no overflow after its extra
iterations. Usage was 43% on M2, 27% on M3 and 19% on M4.

.. code-block:: text

   Total          6875269       1228661           17.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 955373 um

5. Layout
=========

.. image:: place_trial.png

The banks sit in their rows on the north and south edges in the order A0,
A1, B0, B1, the tree macros at the east corners, and the hatched channels
and tree-macro fronts carry partial blockages.

6. Not checked
==============

No clock tree, routing, extraction or scan-shift simulation was run. Hold is
read with an ideal clock. The fakeram views are typical only, so figures on
macro paths are estimates.
