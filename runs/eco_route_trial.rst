.. ---------------------------------------------------------------------------
.. eco_route_trial.rst : routing trial of a read-stage ECO, other nets held
.. ---------------------------------------------------------------------------

=====================================================
Routing trial of a read-stage ECO with the nets held
=====================================================

1. Purpose and change
=====================

The z0 cut will be applied to the routed base by script, and only the nets
that it changes may be routed. Routed with every net, the router moved
neighbours and clock trunks, and with the kept nets' guides cleared it
could not route at all (Threshold-voltage ECO on the routed slice,
section 9). The sign-off command's closing help (section "ECOs") names a
way round this: in a scratch session read from the DEF, every held net is
made special, with its shapes as special wires, the changed nets are
routed, and their wiring is spliced into the patched DEF. This trial
tests that method on a change of the ECO's size. It was made on copies
of the base of commit 0c75a09 and is not a design change.

In each fit lane the read stage is the set of registers whose D is reached
from a bank's ``dout`` through at most three gates (the bank select and
merge). The query found 120 such registers in each lane, all ``SDFHx1``
(118 two gates behind ``dout``, 2 three gates behind). The trial adds the
cells in the table below.

=========== ================================================ =========
Block       Cells                                            Count
=========== ================================================ =========
u_lane0     48 NAND2x1, 24 NOR2x1, 12 NAND2x1, 6 NOR2x1,     95
            3 NAND2x1, 1 NAND3x1, 1 DFFHQNx1
u_lane1     as u_lane0                                       95
u_cfg       1 DFFHQNx1, 1 TIELOx1                            2
=========== ================================================ =========

The 48 NAND2 gates of a lane take the ``QN`` of 96 read-stage registers in
pairs (in order of x, every fifth register left out), so that 96 existing
nets gain a pin. The levels that follow end at the new flop's D. Each lane's
flop hangs on the clock leaf net of the read-stage register nearest to the
last gate (``clknet_leaf_171_u_lane0.lane_clk`` and
``clknet_leaf_474_u_lane1.lane_clk``). The configuration's flop hangs on
``clknet_leaf_0_u_cfg.control_clk`` (11 sinks, below
``u_cfg.u_control_gate``) with D tied low. No new output drives an
existing pin. Each cell was placed at the centre of its inputs, and
``detailed_placement`` legalised the 192 new cells with the 171,573 others
locked. The new cells moved 0.94 um on average and 10.74 um at most, and
no locked cell moved. The changed nets are listed below.

==================================== =======
Changed nets                         Count
==================================== =======
new nets                             189
read-stage register outputs          192
clock leaf nets                      3
total                                384
==================================== =======

2. Method
=========

The stages are OpenROAD scripts run through the flow's ``run`` target
with the flow's configuration, 4 threads and jemalloc preloaded, as below:

::

  export ECO_TRIAL_BASE=/var/cache/btag_exp/base_0c75a09
  export ECO_TRIAL_DIR=$PWD/build/eco_trial/run2
  LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 \
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    FLOW_VARIANT=eco_trial NUM_CORES=4 CORE_OUTLINE=/dev/null \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    run RUN_SCRIPT=$PWD/flow/eco_trial_route.tcl RUN_LOG_NAME_STEM=route2

The edit stage ran once, and each route read its files. The timing stage
also takes ``ECO_TRIAL_LABEL`` (``base`` or ``trial``), ``ECO_TRIAL_CORNER``
(``ss`` or ``ff``) and ``ECO_TRIAL_ODB``, and ran with ``NUM_CORES=1``.
Every stage ran under ``/usr/bin/time -v``, and its resident memory was
sampled every 20 s so that it could be stopped above 16 GB. The table
below lists the stages.

============================ =====================================================
Script                       Work
============================ =====================================================
``eco_trial_edit.tcl``       signs every routed net of ``6_final.odb`` (count and
                             CRC of its sorted shapes), finds the read stage,
                             adds and legalises the cells, writes the patched
                             DEF and database and the list of changed nets
``eco_trial_route.tcl``      reads the patched DEF; removes the changed nets'
                             wires; gives each held net its segments, patches and
                             vias as special boxes and marks it special; global
                             and detailed route with the flow's layers,
                             adjustment and 24 passes; checks every held net's
                             boxes again; splices the changed nets into the
                             patched DEF
``eco_trial_check.tcl``      reads the spliced DEF, signs every net again,
                             compares each unchanged net with the base, writes
                             ``eco_trial.odb``
``eco_trial_timing.tcl``     one corner's Liberty, the flow's SDC with ``scan_en``
                             free, ``extract_parasitics`` with the platform's rules
                             and via resistances as in ``flow/eco.tcl``; slack of
                             every endpoint, of the read-stage paths and of the
                             changed leaves' registers, and the slack lost
============================ =====================================================

OpenROAD writes the slice's soft partial placement blockages as ``+ SOFT +
PARTIAL``, which its own DEF reader refuses (``DEFPARS-6543``, then
``ODB-0421``). The edit stage therefore writes them as partial only, and
the check stage marks the six of them soft again.

3. First route: patches lost
============================

The first form of the route stage gave each box a direction and a width.
It ran for 32 min 19 s (``run/route.log``):

::

  eco_trial: 384 changed nets, 195 wires removed
  eco_trial: 171117 held nets made special with 3140098 boxes
  [INFO GRT-0019] Found 0 clock nets.
  [INFO GRT-0014] Routed nets: 384
  [INFO DRT-0199]   Number of violations = 425.
  ...
  [INFO DRT-0199]   Number of violations = 18.
  eco_trial: 0 changed nets unrouted; 171117 held nets, 11303 with changed boxes

Each of the 11,303 held nets had lost exactly one box. They were the
router's patch rectangles of odd width, such as the 9 by 18 nm patch on
M2 of ``dec_data[26]``. ``odb::dbSBox_create`` with a direction returns
NULL for an odd width without a message, so the router did not see those
patches, and its marker count said nothing about them. The spliced result
still had the held nets' own shapes, but new wires could have crossed a
patch unseen, so this result was not checked further. Without a timer the
global router also found no clock net.

The route stage now creates a box of odd width without a direction, stops
when a box is refused, and stops when any held net's boxes differ after the
detailed route. It also reads the slow corner's Liberty and the SDC, after
which the global router found 1,956 clock nets. The three changed leaf
nets still take the signal layers, as the base's leaf nets do
(``clknet_leaf_0_u_cfg.control_clk`` runs on M2 and M3).

4. Second route: every held wire stands
=======================================

With those changes the route stage ran for 25 min 57 s
(``run/route2.log``):

::

  eco_trial: 171117 held nets made special with 3140098 boxes
  [INFO GRT-0019] Found 1956 clock nets.
  [INFO GRT-0096] Final congestion report: ... Total 6872222 5500 0.08% 0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 3929 um
  [INFO DRT-0267] cpu time = 00:13:45, elapsed time = 00:03:28, memory = 4843.77 (MB), peak = 4967.27 (MB)
  [INFO DRT-0199]   Number of violations = 434.
  [INFO DRT-0199]   Number of violations = 51.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 15.
  ...
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 3248 um.
  Total number of vias = 4916.
  [INFO DRT-0267] cpu time = 01:07:04, elapsed time = 00:18:40, memory = 5460.51 (MB), peak = 15058.04 (MB)
  eco_trial: 0 changed nets unrouted; 171117 held nets, 0 with changed boxes
  eco_trial: 384 changed nets spliced into .../run2/spliced.def

The check stage read the spliced DEF back (``run/check2.log``):

::

  eco_trial: 0 signal nets with two or more pins have no wire
  eco_trial: 171501 routed nets in the result; of 171117 unchanged nets of the base, 171117 have the same shapes, 0 differ and 0 are missing
  eco_trial: of the changed nets of the base, 195 were routed anew and 0 kept their shapes

Every unchanged net of the base kept exactly its shapes, patches
included. No routed net was left without wires. Given the same DEF with one
M2 segment of the held net ``_053136_`` made 54 nm longer, the check
reported ``1 differ`` for that net, ended with ``eco_trial: FAIL held wires
changed or nets unrouted`` and exit code 1.

The router's own count stands at 18 markers, all on M2. The count fell
to 15 by the fourth pass and rose to 18 again in the later ones. Each
marker lies between a changed net and a held one, at eight places:

=============================== =============================== =======
Changed net                     Held net                        Markers
=============================== =============================== =======
``_007388_``                    ``net23133``                    5
``_007819_``                    ``u_lane0.data_b0[12]``         4
``eco_trial_u_lane0_n3_5``      ``_091714_``                    4
``_015126_``                    ``_053136_``                    1
``_021012_``                    ``net22308``                    1
``eco_trial_u_lane0_n0_0``      ``clknet_leaf_161_u_lane0...``  1
``eco_trial_u_lane0_n0_19``     ``net22472``                    1
``eco_trial_u_lane1_n4_2``      ``net19155``                    1
=============================== =============================== =======

By type there are 5 shorts, 2 metal spacings, 2 end-of-line spacings and
9 end-of-line keep-outs. The router cannot move a held wire, so these
markers stay. The first route left the same 18.

5. Third route: the marked nets released
=========================================

The eight held nets of the table above were added to the changed list
(392 nets, 203 of them with wires to remove) and the route stage ran
again on the same patched DEF (``run/route3.log``, 15 min 55 s, at most
10,517,196 kB):

::

  eco_trial: 171109 held nets made special with 3138795 boxes
  [INFO GRT-0014] Routed nets: 392
  [INFO DRT-0199]   Number of violations = 437.
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 13.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 3581 um.
  Total number of vias = 5536.
  eco_trial: 0 changed nets unrouted; 171109 held nets, 0 with changed boxes

The check stage on its spliced DEF (``run/check3.log``):

::

  eco_trial: 0 signal nets with two or more pins have no wire
  eco_trial: 171501 routed nets in the result; of 171109 unchanged nets of the base, 171109 have the same shapes, 0 differ and 0 are missing

This form routes clean with every other wire held. The released nets
include the clock leaf ``clknet_leaf_161_u_lane0.lane_clk``, so a fourth
clock leaf is routed anew. Its own extraction (``run/trial3_ss.log`` and
``trial3_ff.log``) gave setup +3.76 ps at SS and hold +0.48 ps at FF, with
no endpoint missing. The most that any endpoint lost was 25.92 ps of setup
and 8.23 ps of hold, and where the base had under 10 ps the loss was
0.01 ps and 0.28 ps, as after the second route (section 7).

6. Run time and memory
======================

Figures are from ``/usr/bin/time -v``. The route's peak came in the
"stubborn tiles" passes, which cover the whole die. The two full passes
and pin access took about 3 min each as well. The table below gives each
stage.

========================== ======= ========== =================
Stage                      Threads Wall time  Peak memory (kB)
========================== ======= ========== =================
edit                       4       1 min 21 s 1,221,964
route, first form          4       32 min 19  14,483,896
route                      4       25 min 57  15,419,428
route, marked nets freed   4       15 min 55  10,517,196
check                      1       1 min 11 s 1,478,972
timing, base SS (extract)  1       3 min 29 s 2,624,256
timing, base FF            1       2 min 19 s 2,500,288
timing, trial SS (extract) 1       3 min 31 s 2,530,036
timing, trial FF           1       2 min 15 s 2,413,608
========================== ======= ========== =================

The route's 15.4 million kB (14.7 GiB) leaves little of the 16 GB allowed
for it. The closing help's 22 s for 20 gates in 17,000 cells does not
scale to this block.

7. Timing of the neighbours
===========================

Both databases were extracted by OpenROAD. The base's slack equals the
sign-off command's (setup +3.729 ps at SS and hold +0.487 ps at FF). In the
table below, "from taps" covers paths launched by the 192 tapped registers
and "to taps" covers paths into their D. "From leaves" and "to leaves"
cover the 31 existing registers on the three changed clock leaves. Times
are in ps (second route).

============== ============ ============ =========== ============ ============ ===========
Group          Setup SS     Setup SS     Most setup  Hold FF      Hold FF      Most hold
               before       after        lost        before       after        lost
============== ============ ============ =========== ============ ============ ===========
all endpoints  +3.73        +3.72        26.12       +0.49        +0.48        8.23
from taps      +358.36      +344.99      26.12       +2.91        +4.12        8.23
to taps        +518.33      +518.44      4.20        +47.87       +47.87       5.80
from leaves    +32.16       +31.55       13.72       +6.73        +9.56        0.80
to leaves      +47.84       +49.07       16.99       +8.91        +8.64        3.62
new flops      n/a          +626.75      n/a         n/a          +49.62       n/a
============== ============ ============ =========== ============ ============ ===========

"Most lost" is the largest drop at any one endpoint of the group. The
largest setup loss (``u_lane0.zcode_pipe[1][56]``, 823.25 to 797.13 ps)
and the largest hold loss (``u_lane1.phi_pipe[0][242]/SI``, 29.55 to
21.32 ps) both lie on paths from a tapped register whose ``QN`` net was
routed anew. The second table sorts the endpoints by their slack in the
base.

================== ============ ================ ============ ===============
Slack in the base  Endpoints,   Most setup lost  Endpoints,   Most hold lost
                   SS           at SS (ps)       FF           at FF (ps)
================== ============ ================ ============ ===============
under 10 ps        21           0.01             228          0.28
under 25 ps        165          0.01             21,522       8.01
under 50 ps        863          1.38             31,989       8.23
under 100 ps       1,750        5.95             37,581       8.23
================== ============ ================ ============ ===============

No endpoint misses. Where the base is tight, the neighbours lost 0.01 ps
of setup and 0.28 ps of hold. The read stage's fan-out lost up to 8.2 ps of
hold at FF, on scan and data paths that had 21 to 30 ps. The base must
therefore keep at least 10 ps of hold at FF on the paths launched by the
read stage and on the changed leaves' registers, and about 30 ps of setup
at SS on the read stage's fan-out, which it now has with 300 ps to spare.

8. Not done or not met
======================

* The 18 router markers of the second route stand in that result. The
  third route, which released the eight held nets named in them, ended
  with none. Its group figures are in its logs and not in section 7.
* Sign-off was not run on the trial database. This is a trial on copies,
  and its new flops are plain ``DFFHQNx1`` cells that no scan chain holds.
* No GDS was written and no KLayout DRC was run. The edit stage replaced
  every filler (192,535 placed against 192,460 in the base), which changes
  no wire.
* The clock tree check and the sign-off extraction were not run on the
  result. The slack in section 6 is OpenROAD's extraction.
* The splice copies net entries as text. Its result was checked through the
  database that the check stage read back from it. The spliced DEF was not
  compared with the scratch session's routed DEF line by line.
