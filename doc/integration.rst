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

The die is 287.010 x 179.280 um (51,455 um2) with the core at 3.456 um
and 2.160 um inside it, as fixed in the floorplan at RTL freeze. The pins
stand by side as given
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

The static IR-drop limit of 3% per rail is shared between the block and the
chip grid, since their drops add. The block's own share, with every M7 strap
held at the supply, is given in the table below for the TT workload of the
last whole sign-off run (run ``margins`` after its threshold-voltage ECO,
commit 0c75a09), with what is left for the chip grid up to the M7 straps.

======== ================ =================
Rail     Block drop       Left for the chip
======== ================ =================
VDD      0.80%            2.20%
VSS      0.69%            2.31%
======== ================ =================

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

5. Hand-off views
=================

``make views`` collects the views below in ``build/views`` from the final
database and then checks them. Each Liberty model is written by
``write_timing_model`` in an OpenROAD session of its own, with only that
corner's standard-cell libraries and the fakeram views loaded, because with
several corners in one session every model takes the slow clock-to-output.
The functional constraints are read with ``CLOCK_PORT_UNDRIVEN`` set, so that
``clk`` has no driving cell and the chip's own clock driver is not counted
twice. Clocks are propagated and the source latency is zero, so the arcs of
``clk`` carry the insertion delay of the block's tree. The models are in
functional mode, where ``scan_en`` is held at 0 and has no arc. ``VDD`` and
``VSS`` are supply pins in the LEF and inputs without arcs in the models. The
parasitics come from sign-off's extraction when ``SPEF_SS``, ``SPEF_TT`` and
``SPEF_FF`` name it, and otherwise from OpenRCX with the kit's rules, and the
SPEF that was used is delivered beside each model. The abstract obstructs M1
to M7 over the whole block. The target fails when a view is missing or empty,
when a model does not parse or does not hold the cell ``btag_slice`` with
exactly the LEF's pins, or when a constraint file differs from its source.

The views and their sources are listed in the table below.

=========================== ==============================================
View                        Source
=========================== ==============================================
``btag_slice.gds``          Final GDS of the flow
``btag_slice.lef``          ``write_abstract_lef`` on the final database
``btag_slice.v``            Final netlist of the flow
``btag_slice_ss.lib``       ``write_timing_model`` at SS, 0.63 V, 100 C
``btag_slice_tt.lib``       ``write_timing_model`` at TT, 0.70 V, 25 C
``btag_slice_ff.lib``       ``write_timing_model`` at FF, 0.77 V, 0 C
``btag_slice_ss.spef``      Parasitics of the SS model
``btag_slice_tt.spef``      Parasitics of the TT model
``btag_slice_ff.spef``      Parasitics of the FF model
``btag_slice_func.sdc``     Functional constraints, as committed
``btag_slice_shift.sdc``    Scan shift constraints, as committed
=========================== ==============================================

The views were built from the final database of flow variant ``base``,
run ``margins`` after its threshold-voltage ECO (``make views`` with
``SPEF_SS``, ``SPEF_TT`` and ``SPEF_FF`` naming the extraction of the
whole sign-off run in ``runs/vt_eco_base.rst`` section 6), and the check
passed: 11 views present and readable, each model 411 timing arcs and the
LEF's 233 ports. The first entry of the rise table from ``clk`` to
``dec_valid`` is 524.6 ps at SS, 386.5 ps at TT and 308.3 ps at FF. The
paths through the fakerams rest on their typical-only views. The views are
build results and are not committed.
