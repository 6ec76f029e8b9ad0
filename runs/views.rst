.. ---------------------------------------------------------------------------
.. views.rst : hand-off views of both revisions, run views_trial
.. ---------------------------------------------------------------------------

=====================================
Hand-off views of both revisions
=====================================

1. Run
======

``make views`` was run once for both revisions on copies of two existing
databases in the build folder, at 2 threads. The base is the final
database of commit 0c75a09 (run ``margins`` after its threshold-voltage
ECO) with the SS, TT and FF SPEFs of its whole sign-off run. The ECO
revision is the result of run ``eco_z0`` (``6_final.odb``, ``.v`` and
``.gds``). No sign-off run of the ECO revision exists yet, so the flow's
own final extraction (``6_final.spef``) was given for all three corners.
The base's sign-off SPEFs are the same file at every corner too, since the
kit has one set of extraction rules. The make variables named the copies::

  make views NUM_CORES=2 \
    VIEW_ODB_base=COPY/base/6_final.odb VIEW_GDS_base=COPY/base/6_final.gds \
    VIEW_NETLIST_base=COPY/base/6_final.v VIEW_SPEF_base_ss=COPY/base/SS.spef \
    VIEW_SPEF_base_tt=COPY/base/TT.spef VIEW_SPEF_base_ff=COPY/base/FF.spef \
    VIEW_ODB_eco=COPY/eco/6_final.odb VIEW_GDS_eco=COPY/eco/6_final.gds \
    VIEW_NETLIST_eco=COPY/eco/6_final.v VIEW_SPEF_eco_ss=COPY/eco/6_final.spef \
    VIEW_SPEF_eco_tt=COPY/eco/6_final.spef VIEW_SPEF_eco_ff=COPY/eco/6_final.spef

Measured with ``/usr/bin/time`` on trial sessions, the base's SS model
took 1 min 15 s to 1 min 25 s and 2.2 GB, and the functional SDC on the
ECO netlist 37 s and 1.4 GB.

2. Driving cell in the timing models
====================================

The functional SDC kept its BUFx4 driving cell on every input except
``clk`` while the models were written. ``write_timing_model`` adds the
driver's delay into each arc from the port, so a data input's hold
requirement came out smaller and its setup requirement larger than the
block's own. The trial below ran with a switch in the SDC that left out every
driving cell. That switch was then moved into ``scripts/write_views.tcl``,
which skips the SDC's ``set_driving_cell`` while it reads the file, so
that the flow's SDC and every stage built from it stay unchanged. The
base's SS model written again in that form, from the same database and
SPEF, is byte for byte the trial's (``cmp``). The
table below compares the 360 check arcs of the base's SS model before
and after, in ps. The clock tree path and clock-to-output arcs did not
change.

================== ========== ============================ ============================
Arc                Arcs       Driver on the data inputs    No driver (change)
================== ========== ============================ ============================
Hold               360        ``trk0_valid`` rise 211.32   217.37 (+4.27 to +14.29)
Setup              360        ``trk0_valid`` rise -180.74  -187.08 (-4.58 to -14.52)
================== ========== ============================ ============================

3. Written and read back
========================

Every view of both folders was written, and the check passed on both.
The base's lines were these::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 316.7 to 407.6 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 243.7 to 307.7 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 200.9 to 250.8 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 521.6 ps, 180 inputs timed, hold requirement up to 276.8 ps
  check_views: views_top at TT, clk to dec_valid 384.5 ps, 180 inputs timed, hold requirement up to 208.9 ps
  check_views: views_top at FF, clk to dec_valid 307.9 ps, 180 inputs timed, hold requirement up to 172.9 ps
  check_views: 11 views in build/views/base, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (171583 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (171583 instances) with no warning, 1 clock

The ECO revision's lines were these::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 321.0 to 422.4 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 247.3 to 321.3 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 204.0 to 263.9 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 524.2 ps, 180 inputs timed, hold requirement up to 279.1 ps
  check_views: views_top at TT, clk to dec_valid 386.5 ps, 180 inputs timed, hold requirement up to 210.5 ps
  check_views: views_top at FF, clk to dec_valid 309.5 ps, 180 inputs timed, hold requirement up to 174.1 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (171881 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (171881 instances) with no warning, 1 clock
  views: 0 of 2 revisions failed

Afterwards, ``make -n views`` with the same variables listed no write,
only the checks.

4. Self-test
============

``make views-selftest REVISION=base`` damaged a linked copy of the base's
views with each case of ``tests/cases/views_*.tcl``, after the undamaged
views had passed. Every case was rejected, with the lines below. The LEF
case first stopped itself, since a cut at 95% of the abstract fell among
the pins (the obstructions take its last 25 lines). It now cuts halfway
through ``OBS``, and that run is the one listed.

=========================== ==========================================================================
Case                        Failure reported
=========================== ==========================================================================
``views_truncated_liberty`` ``btag_slice_ss.lib does not parse: STA-0164``
``views_truncated_lef``     ``btag_slice.lef does not read: ODB-0292``
``views_fast_as_slow``      ``views_top: clk to dec_valid at FF is not below TT (521.6 against 384.5 ps)``
``views_no_latency``        ``btag_slice_tt.lib has no clock latency on clk (min clock tree path)``
``views_renamed_port``      ``btag_slice_func.sdc on ... btag_slice.v: [WARNING STA-0366] port 'scan_en'
                            not found.``
``views_stale_gds``         ``btag_slice.gds differs from its source``
=========================== ==========================================================================

``make views-selftest REVISION=eco`` was then run with all six cases on
the ECO revision's views, and every case was rejected in the same way
(``clk to dec_valid at FF is not below TT (524.2 against 386.5 ps)`` for
the fast-as-slow case).

5. Faults met on the way
========================

The first run of the check stopped on the base with ``[ERROR STA-0341]
incomplete command at end of file``. A doubled backslash before a brace in
the clock tree path pattern left the braces of ``scripts/check_views.tcl``
unbalanced. The pattern is now a braced string.

That first run also wrote every model again after a constraint change,
and would have done so on every call. ``write_views.tcl`` copies the
sign-off SPEF with ``file copy``, which keeps the source's date, so the
SPEF target stayed older than its inputs. The copy is now given the time
of writing.

The first form of the read-back measured the clock latency in the test
top as the difference between a propagated and an ideal clock. With the
three models loaded as corners of one session, OpenSTA took the SS clock
tree path at every corner for the ideal clock, and the difference read
422.4 ps at SS, TT and FF alike. In a session with only the ECO's TT
model, the ideal ``clk`` to ``dec_valid`` read 65.2 ps, against -35.9 ps
with all three loaded. Propagated, both read 386.5 ps. The check now takes
the latency from each model's clock tree path arcs and times the top with
its clock propagated. Integration note section 5.1 warns of the ideal
case.

6. Not checked
==============

* The ECO revision's views rest on the flow's extraction, not on a
  sign-off run of the ECO revision, which has not been made
  (``make eco-signoff-run`` writes its folder). The ECO revision is not
  signed off.
* No SPEF was read onto its netlist. The check compares each SPEF with its
  source and reads its ``*DESIGN`` line.
* The GDS was compared with its source and its header record read, but
  not set against the LEF.
* Only functional mode has timing models. Shift mode is given by its SDC.
* The area in the models is the cell area (28,534 um2 in the base), not
  the outline.
* The fakeram paths rest on their typical-only views.

7. Base views of run trim
=========================

``make views-revision REVISION=base`` (8 threads) wrote the base's views
from the final database of run ``trim`` (flow of commit b22592a) with the
SS, TT and FF SPEFs of its second whole sign-off run, the run that ended
SIGNOFF PASS (``signoff_trim.rst`` section 4), into ``build/views/base``,
and read them back:

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 291.4 to 376.5 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 226.2 to 287.3 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 184.8 to 239.3 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 500.8 ps, 180 inputs timed, hold requirement up to 273.5 ps
  check_views: views_top at TT, clk to dec_valid 367.5 ps, 180 inputs timed, hold requirement up to 206.4 ps
  check_views: views_top at FF, clk to dec_valid 292.9 ps, 180 inputs timed, hold requirement up to 171.9 ps
  check_views: 11 views in build/views/base, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (167680 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (167680 instances) with no warning, 1 clock

The clock latency in the models fell by 25 to 31 ps at SS against the
views of commit 0c75a09, since the trim and the hold swaps moved clock
buffers to SLVT. The limits of section 6 stand for these views too.

8. ECO views of run eco_trim
============================

``make views-revision REVISION=eco`` (8 threads) wrote the ECO
revision's views from the final database of run ``eco_trim`` (flow of
commit 7ff62b1, ``runs/eco_z0.rst`` section 14) with the SS, TT and FF
SPEFs of its whole sign-off run, into ``build/views/eco``, and read them
back:

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 291.4 to 393.1 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 226.5 to 302.0 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 185.0 to 249.2 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 503.8 ps, 180 inputs timed, hold requirement up to 275.7 ps
  check_views: views_top at TT, clk to dec_valid 369.9 ps, 180 inputs timed, hold requirement up to 206.4 ps
  check_views: views_top at FF, clk to dec_valid 294.8 ps, 180 inputs timed, hold requirement up to 172.3 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (167977 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (167977 instances) with no warning, 1 clock

The ECO revision is not signed off (its sign-off run failed on timing,
slew, clock slew, LVS and DRC), so these views come from its best routed
database, not a signed-off one. The longest clock latency at SS is 16.6
ps above the base's, at the new window flop that the ECO clock tree check
names as the latest register.

9. ECO views of run eco_tile
============================

``make views-revision REVISION=eco`` (8 threads) wrote the ECO
revision's views again from the final database of run ``eco_tile`` (flow
of commit a82fc00, ``runs/eco_z0.rst`` section 15) with the SS, TT and FF
SPEFs of its third whole sign-off run, into ``build/views/eco``, and read
them back:

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 291.4 to 381.9 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 226.4 to 291.0 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 185.1 to 240.7 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 504.4 ps, 180 inputs timed, hold requirement up to 276.1 ps
  check_views: views_top at TT, clk to dec_valid 370.2 ps, 180 inputs timed, hold requirement up to 207.0 ps
  check_views: views_top at FF, clk to dec_valid 295.1 ps, 180 inputs timed, hold requirement up to 172.6 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (167977 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (167977 instances) with no warning, 1 clock

The ECO revision is not signed off (corner spacings, cell count; its
sign-off run ended SIGNOFF OPEN), so these views come from its best routed
database, not a signed-off one. They replace section 8's. The longest
clock latency at SS is 11.2 ps below run eco_trim's, since the window
flops joined the earliest control leaves.

10. Base views of run clean2
============================

``make views-revision REVISION=base NUM_CORES=4``, in the clone of run
clean2 (``clean_base.rst`` section 6) after its sign-off, wrote the base's
views from run clean2's final database with the SS, TT and FF SPEFs of its
whole sign-off run (SIGNOFF PASS) into ``build/views/base``, and read them
back:

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 291.4 to 376.5 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 226.2 to 287.3 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 184.8 to 239.3 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 500.8 ps, 180 inputs timed, hold requirement up to 273.5 ps
  check_views: views_top at TT, clk to dec_valid 367.5 ps, 180 inputs timed, hold requirement up to 206.4 ps
  check_views: views_top at FF, clk to dec_valid 292.9 ps, 180 inputs timed, hold requirement up to 171.9 ps
  check_views: 11 views in build/views/base, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (167680 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (167680 instances) with no warning, 1 clock

Every figure equals run trim's views (section 7). The LEF and the
netlist are byte for byte those of run trim; the GDS and the Liberty
files differ (the hold route's wires, and the models' contents were not
compared line by line). These views are not part of release 1.0.

11. Base views of run clean3_edge
=================================

``make views-revision REVISION=base NUM_CORES=4``, in the clone of run
clean3_edge (``clean3.rst`` section 7, the RTL with the tree-row write
mended), wrote the base's views from that run's final database with the
SS, TT and FF SPEFs of its first whole sign-off run into
``build/views/base``, and read them back (03:35 to 03:44):

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 282.2 to 365.6 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 217.3 to 280.2 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 177.4 to 231.3 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 442.7 ps, 180 inputs timed, hold requirement up to 290.9 ps
  check_views: views_top at TT, clk to dec_valid 330.2 ps, 180 inputs timed, hold requirement up to 215.0 ps
  check_views: views_top at FF, clk to dec_valid 266.0 ps, 180 inputs timed, hold requirement up to 176.1 ps
  check_views: 11 views in build/views/base, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (169299 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (169299 instances) with no warning, 1 clock

That sign-off run failed only on the pending row that it made obsolete;
the run of the same database after the row's removal is the one of record
(``clean3.rst`` section 7), and its extraction was not used here. Clock
latencies and the clock-to-output of ``dec_valid`` are 9 to 58 ps shorter
than run clean2's views (section 10), a different layout of another RTL;
the difference was not traced path by path. The hold requirement at the
inputs is up to 17.4 ps longer at SS. These views are not part of release
1.0.

12. ECO views on run clean3_edge's base
=======================================

``make views-revision REVISION=eco NUM_CORES=4`` wrote the ECO
revision's views from its layout on run clean3_edge's base
(``clean3.rst`` section 9), with the SS, TT and FF SPEFs of its sign-off
run's extraction, into ``build/views/eco``, and read them back (06:05 to
06:12):

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 282.3 to 365.9 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 217.9 to 280.4 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 177.9 to 231.5 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 442.7 ps, 180 inputs timed, hold requirement up to 290.3 ps
  check_views: views_top at TT, clk to dec_valid 330.3 ps, 180 inputs timed, hold requirement up to 214.7 ps
  check_views: views_top at FF, clk to dec_valid 266.0 ps, 180 inputs timed, hold requirement up to 176.2 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (169594 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (169594 instances) with no warning, 1 clock

The ECO revision is not signed off on this base (``clean3.rst`` section
9), so these views come from a database without a sign-off verdict.
They replace section 9's.

13. ECO views of run eco_edge
=============================

``make views-revision REVISION=eco NUM_CORES=4`` wrote the ECO
revision's views from run eco_edge's database (``clean3.rst`` section
10), with the SS, TT and FF SPEFs of its sign-off run's extraction, each
corner's Liberty in a session of its own, into ``build/views/eco``, and
read them back (10:44 to 10:51):

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 282.3 to 365.9 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 217.9 to 280.5 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 177.9 to 231.6 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 442.6 ps, 180 inputs timed, hold requirement up to 290.4 ps
  check_views: views_top at TT, clk to dec_valid 330.2 ps, 180 inputs timed, hold requirement up to 214.7 ps
  check_views: views_top at FF, clk to dec_valid 265.9 ps, 180 inputs timed, hold requirement up to 176.2 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (169596 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (169596 instances) with no warning, 1 clock

The database failed sign-off's clock slew check (``clean3.rst`` section
10), so these views come from a database that is not signed off. They
replace section 12's.

14. Base views of run clean3_lead
=================================

``make views-revision REVISION=base NUM_CORES=4``, in the clone of run
clean3_lead (``lead.rst`` section 3), wrote the base's views from that
run's final database with the SS, TT and FF SPEFs of its whole sign-off
run into ``build/views/base``, and read them back (15:46 to 15:50):

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 286.8 to 365.6 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 217.3 to 280.2 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 177.4 to 231.3 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 442.6 ps, 180 inputs timed, hold requirement up to 290.9 ps
  check_views: views_top at TT, clk to dec_valid 330.2 ps, 180 inputs timed, hold requirement up to 215.0 ps
  check_views: views_top at FF, clk to dec_valid 265.9 ps, 180 inputs timed, hold requirement up to 176.1 ps
  check_views: 11 views in build/views/base, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (169298 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (169298 instances) with no warning, 1 clock

The database is signed off (``lead.rst`` sections 3 and 4). The figures
are within 0.1 ps of section 11's but for the earliest clock latency at
SS, 286.8 ps against 282.2, a difference that was not traced to its
paths. These views replace section 11's.

15. ECO views of run eco_leaf
=============================

``make views-revision REVISION=eco NUM_CORES=4`` wrote the ECO
revision's views from run eco_leaf's database (``lead.rst`` section 6),
with the SS, TT and FF SPEFs of its first sign-off run's extraction, each
corner's Liberty in a session of its own, into ``build/views/eco``, and
read them back (17:37 to 17:41):

::

  check_views: 7 copied views equal their sources
  check_views: btag_slice_ss.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 287.6 to 365.9 ps
  check_views: btag_slice_tt.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 217.9 to 280.5 ps
  check_views: btag_slice_ff.lib, cell btag_slice, 233 ports as in the LEF, 411 timing arcs, clock latency 177.8 to 231.6 ps
  check_views: views_top links u_slice to btag_slice (287.010 x 179.280 um, 233 pins)
  check_views: views_top at SS, clk to dec_valid 442.7 ps, 180 inputs timed, hold requirement up to 290.5 ps
  check_views: views_top at TT, clk to dec_valid 330.2 ps, 180 inputs timed, hold requirement up to 214.7 ps
  check_views: views_top at FF, clk to dec_valid 266.0 ps, 180 inputs timed, hold requirement up to 176.2 ps
  check_views: 11 views in build/views/eco, every one present, read back and alike
  check_view_sdc: btag_slice_func.sdc read on btag_slice.v (169593 instances) with no warning, 1 clock
  check_view_sdc: btag_slice_shift.sdc read on btag_slice.v (169593 instances) with no warning, 1 clock

The first sign-off run was stopped before its routing check; the second
run of the same database found one end-of-line keep-out there
(``lead.rst`` section 7), so these views come from a database that is
not signed off. Whether the second run's SPEFs equal the first's was not
checked; their sizes are equal. They replace section 13's.
