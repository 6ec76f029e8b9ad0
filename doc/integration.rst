.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration of btag_slice
.. ---------------------------------------------------------------------------

=================
Integration notes
=================

1. Block
========

``btag_slice`` is one flat hard block. The tagger ASIC carries six copies,
one per tracker phi sector. Each copy is independent: there is no signal
between slices.

2. Placement and pins
=====================

The die is 287.0 x 179.3 um (run ``trial``). The pins stand by side as given
in the table below, so that the six slices can be tiled with their track
inputs facing the track finder.

============== ===================================================
Side           Pins
============== ===================================================
West           ``trk0_*``, ``trk1_*``
North          ``jet_*``, east of the lane-0 bank row
East           ``dec_*``, between the tree macros
South          ``clk``, ``rst_n``, ``scan_*`` at x = 115 to 140 um
============== ===================================================

The block's supply pins are M7 straps, and its signals use M1 to M7, so the
chip grid lands on the whole block from M8 up.

3. Timing at the boundary
=========================

Inputs are budgeted from the mean clock arrival at the registers: 520 ps on
the track streams and ``rst_n``, 420 ps on the jet seeds, and 470 ps on the
decision stream output, with a BUFx4_ASAP7_75t_L driver and 5 fF loads. In
shift mode every port has 3.0 ns. The constraints are
``constraints/btag_slice_func.sdc`` and ``constraints/btag_slice_shift.sdc``.

4. Clock, reset and scan
========================

``clk`` is the only clock. ``rst_n`` is synchronous and must be low for at
least 8 cycles. Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted at 100 MHz with ``scan_en`` high and ``rst_n`` held high. The SDFH
flip-flops invert, so a chain's output is the complement of its input after
an odd number of stages.

5. Views
========

Only the placed database exists so far. The routed database, GDS, LEF,
Liberty, final netlist and SPEF are not built yet, and the figures above
rest on the placed design and on typical-only fakeram views.
