.. ---------------------------------------------------------------------------
.. eco_base.rst : timing ECO on the routed slice
.. ---------------------------------------------------------------------------

==============================
Timing ECO on the routed slice
==============================

1. Why
======

After detailed routing, the whole sign-off run (``runs/signoff_base.rst``)
found setup -2.8 ps at SS on 9 endpoints, hold -2.7 ps at SS and -3.6 ps at
FF on 17 endpoints, and a clock slew of 69.5 ps at TT against 60 ps on two
register clock pins behind the table staging gate. The flow had repaired to
+5.0 ps and +10.0 ps on global-route estimates. The fix is a scripted stage
on the routed database, ``make eco``, between ``make route`` and ``make
final``.

2. Stage
========

``flow/eco.tcl`` reads ``5_route.odb`` with the SS, TT and FF libraries in
one session, extracts it with the platform's RC rules (the cut layers take
the via resistances of the platform's RC settings) and reads the result at
each corner. It then, with ``scan_en`` free as in the flow:

* gives each clock leaf net whose register clock pins exceed 52 ps at TT
  one tree buffer beside those pins, which then drive from it;
* repairs setup with a 10 ps margin and hold with a 10 ps margin;
* legalises the new and resized cells with every other cell held;
* takes the wires off every net whose pins changed and routes those nets
  globally again (``global_route -start_incremental`` and
  ``-end_incremental``), and writes ``5_4_eco.odb``.

``flow/eco_route.tcl`` routes in detail, puts the fillers back and writes
``6_1_fill.odb``, which takes the place of the flow's own (on this platform
a copy of ``5_route.odb``). ``flow/eco_report.tcl`` extracts the result and
reports slack at the three corners. ``make final`` then runs the flow's
final report and GDS on it.

3. Placement half
=================

``make build/flow/results/asap7/btag_slice/base/5_4_eco.odb`` at 8 threads
took 7 minutes. Its own extraction gave the same setup figure as sign-off's
(``5_4_eco.log``; hold is worse here because ``scan_en`` is free, so the
shift paths count in the functional clock too):

::

  eco: routed    SS setup    -2.79 ps  hold    -9.58 ps
  eco: routed    TT setup   285.15 ps  hold    -3.11 ps
  eco: routed    FF setup   335.39 ps  hold    -5.54 ps
  eco: routed    setup TNS -18.69 ps, 9 setup and 29 hold endpoints miss
  eco: clock slew: 2 pins of clknet_leaf_34_u_cfg.staging_clk moved to eco_clkbuf_0
  eco: repaired  SS setup    10.23 ps  hold    11.24 ps
  eco: repaired  TT setup   289.99 ps  hold    13.23 ps
  eco: repaired  FF setup   335.39 ps  hold    10.00 ps
  eco: 773 new, 23 resized and 0 moved cells; 1602 nets changed, 829 wires removed

The setup repair resized 26 cells, swapped pins on 5 and cloned 3. The hold
repair found 695 endpoints under the 10 ps margin, most of them scan inputs,
and inserted 769 hold buffers (+0.2% area). The new nets carry no
extracted parasitics in this session (the tool says so, EST-0027); the
margins stand for that.

4. Routing half
===============

Three attempts at ``eco_route.tcl``, each at 8 threads under jemalloc:

========================================= ===================================================
Attempt                                   Result
========================================= ===================================================
Changed nets only, all guides kept, with  stopped by the kernel at 49 GB (out of memory) at
the three libraries loaded                20% of the first pass
Changed nets only, all guides kept, no    1,627,502 violations at 30% of the first pass and
libraries, 24 GB of swap                  2,588,759 at 60%; stopped by hand
Changed nets only, guides cleared on the  1,627,625 and 2,588,908 violations at the same
165,090 nets that keep their wires        points; stopped by hand
Every signal net routed again from its    see below
guides
========================================= ===================================================

The router reads the wires of a routed database back with some 1.6
million violations in its first pass whether or not those nets have
guides, so the stage routes every signal net again from its guides: the
changed nets from the incremental global route, the rest from the flow's
own. Each attempt spends 9 to 11 minutes on pin access first. The first
pass held 42 GB at 20% with the existing wires loaded, as the flow's own
route did at its peak (``runs/route_base.rst``), so the machine needs swap
beside its 48 GB for this stage; a 24 GB swap file was added for these
runs.
