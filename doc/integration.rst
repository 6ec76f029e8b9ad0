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
whole sign-off run of run ``clean3_lead`` (the RTL with the tree-row
write mended; runs ``trim``, ``tree``, ``margins`` and ``clean2`` gave the
same figures before the mend, and the ECO revision's run ``eco_leaf``
gives them too), with what is left for the chip grid up to the M7
straps.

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

Both revisions are delivered, and ``make views`` writes the views of each
into a folder of its own and then reads them back. Each folder holds the
files in the table below, made from that revision's own database, netlist,
GDS and sign-off extraction.

=========================== ==============================================
View                        Source
=========================== ==============================================
``btag_slice.gds``          Final GDS of the revision
``btag_slice.lef``          ``write_abstract_lef`` on the final database
``btag_slice.v``            Final netlist of the revision
``btag_slice_ss.lib``       ``write_timing_model`` at SS, 0.63 V, 100 C
``btag_slice_tt.lib``       ``write_timing_model`` at TT, 0.70 V, 25 C
``btag_slice_ff.lib``       ``write_timing_model`` at FF, 0.77 V, 0 C
``btag_slice_ss.spef``      Parasitics of the SS model
``btag_slice_tt.spef``      Parasitics of the TT model
``btag_slice_ff.spef``      Parasitics of the FF model
``btag_slice_func.sdc``     Functional constraints, as committed
``btag_slice_shift.sdc``    Scan shift constraints, as committed
=========================== ==============================================

The two revisions take their files from the places in the table below.
Each make variable can be set on the command line.

======== ========================== ============================================== ==============================
Revision Folder                     Database, netlist and GDS                      Sign-off extraction
======== ========================== ============================================== ==============================
Base     ``build/views/base``       flow variant ``base``, ``6_final.*``           ``build/signoff/btag_slice``
ECO      ``build/views/eco``        flow variant ``eco`` (``make eco-layout``),    ``build/signoff/btag_slice_eco``
                                    ``6_final.*``                                  (``make eco-signoff-run``)
======== ========================== ============================================== ==============================

The variables are ``VIEW_ODB_base``, ``VIEW_NETLIST_base``, ``VIEW_GDS_base``
and ``VIEW_SIGNOFF_base``, with ``_eco`` for the ECO revision, and
``VIEW_SPEF_base_ss`` and so on for a single SPEF. The sign-off command's
extraction lies in ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of
its run folder. A missing SPEF stops the target. A corner whose SPEF
variable is set empty is extracted from the routed database by OpenRCX
instead, and that must then be said wherever the views are handed over.

5.1 Timing models
-----------------

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's standard-cell libraries and the fakeram views loaded,
because with several corners in one session every model takes the slow
clock-to-output. The functional constraints are read with
their ``set_driving_cell`` skipped, so that no input has a driving cell.
``write_timing_model`` adds a port's driving cell to every arc from it,
and the chip's own drivers would then be counted twice. Left on the data
inputs, the BUFx4 driver made every hold requirement at SS 4.3 to 14.3 ps
smaller than it is (``runs/views.rst``). Clocks are propagated and the
source latency is zero, so the arcs of ``clk`` carry the insertion delay of
the block's tree. The same delay is given on ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``. The models are in
functional mode, where ``scan_en`` is held at 0 and has no arc. ``VDD``
and ``VSS`` are supply pins in the LEF and inputs without arcs in the
models. The abstract obstructs M1 to M7 over the whole block. The area in
the models is the cell area (28,259 um2 in the base and 28,299 um2 in the
ECO revision), not the outline of 51,455 um2.

A top must time the block with its clocks propagated, as its tree is
built. With an ideal clock, OpenSTA moves the block's registers back by
the clock tree path, and in a session with several corners it takes the
first corner's value at every corner. In the ECO views, ``clk`` to
``dec_valid`` at TT then read -35.9 ps with SS loaded first, against
65.2 ps with TT alone. Propagated, both sessions read 386.5 ps.

The SDCs source the sign-off command's ``sdc.tcl`` for the port budgets
at the mean clock arrival, so a tool that reads them needs that file.

5.2 Read-back
-------------

The check of each revision runs in three OpenROAD sessions and fails on
any of the following:

* a view that is missing or empty, or a copied view (GDS, netlist, SPEF
  and SDC) that differs in any byte from the file it was copied from;
* a model that does not parse, lacks the cell ``btag_slice`` with exactly
  the LEF's pins and directions, or lacks a positive clock tree path on
  ``clk``;
* a LEF that OpenROAD does not read, or a test top
  (``tests/cases/views_top.v``, one instance ``u_slice`` with every pin
  on a port) that does not link from the LEF and the three models, loaded
  as three corners of one session;
* in that top, an unclean ``check_setup``, an input of ``u_slice`` with a
  setup arc that is not timed, or a ``clk`` to ``dec_valid`` delay that
  does not fall from SS to TT to FF;
* an SDC that stops or gives an OpenSTA warning when read after the tree
  on the revision's netlist with the SS libraries.

``make views-selftest`` (``REVISION=base`` or ``eco``) damages a linked
copy of one folder in six ways and requires each failure in turn: a
Liberty cut in half, a LEF cut inside its obstructions, an FF model
holding the SS timing, a TT model without its clock tree path, a netlist
whose ``scan_en`` has another name, and a GDS that differs in its last
byte.

5.3 Results
-----------

The base's views were written and read back from the final database of
run ``clean3_lead`` (the RTL with the tree-row write mended, timing ECO
stage of commit 2846c73) with the extraction of its whole sign-off run,
which ended SIGNOFF PASS, and the ECO revision's from run ``eco_leaf``
(flow of commit ebe8281) with the extraction of its first sign-off run
on that database, whose second run failed the routing check on one
end-of-line keep-out, with its cell count open (``runs/views.rst``
sections 14 and 15). The ECO revision is not signed off. The figures
that the check printed are given in the table below, with times in ps.

======================================== ========== ==========
Figure                                   Base       ECO
======================================== ========== ==========
Instances in the netlist                 169,298    169,593
``clk`` to ``dec_valid`` at SS           442.6      442.7
``clk`` to ``dec_valid`` at TT           330.2      330.2
``clk`` to ``dec_valid`` at FF           265.9      266.0
Clock tree path at SS, min               286.8      287.6
Clock tree path at SS, max               365.6      365.9
Clock tree path at FF, min               177.4      177.8
Clock tree path at FF, max               231.3      231.6
Largest hold requirement at FF           176.1      176.2
======================================== ========== ==========

Each model of both revisions holds 411 timing arcs and the LEF's 233 pins,
and in the test top 180 inputs of ``u_slice`` are timed at every corner.
Both SDCs read on both netlists with no warning. The paths through the
fakerams rest on their typical-only views. The views are build results
and are not committed.
