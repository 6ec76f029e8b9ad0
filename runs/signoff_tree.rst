.. ---------------------------------------------------------------------------
.. signoff_tree.rst : routed base of the second tree and its sign-off
.. ---------------------------------------------------------------------------

============================================
Routed base of the second tree, run ``tree``
============================================

1. Detailed route
=================

``make route`` (8 threads, jemalloc) routed the global-route database of
``runs/tree_base.rst`` section 7 in 1 h 14 min with a peak of 43.8 GB.
The router's passes left 47,193, 6,067, 4,249, 133 and 0 violations:

::

  [INFO DRT-0199]   Number of violations = 0.
  Elapsed (wall clock) time (h:mm:ss or m:ss): 1:14:53
  Maximum resident set size (kbytes): 43830644

2. Threshold-voltage ECO
========================

The timing ECO stage (``make timing-eco``) extracted the routed database
with OpenROAD and timed it at SS, TT and FF with ``scan_en`` free:

::

  eco: routed    SS setup    -6.96 ps  hold    -0.97 ps
  eco: routed    FF setup   348.20 ps  hold    -2.60 ps
  eco: routed    setup TNS -40.33 ps, 16 setup and 38 hold endpoints miss

Setup fell from -6.55 ps at global route to -6.96 ps, and hold at FF from
+14.0 to -2.60 ps, a gap of 16.6 ps, the same as the largest of the earlier
routes (``doc/plan.rst`` section 4.1). The swaps took four data-path cells
and 43 clock buffers and registers to SLVT:

::

  eco: vt: 47 cells to SLVT
  eco: vt        SS setup     5.29 ps  hold     2.84 ps
  eco: vt        FF setup   348.09 ps  hold    -0.66 ps
  eco: vt        setup TNS 0.00 ps, 0 setup and 13 hold endpoints miss

Setup then met the 3 ps margin everywhere. Of the 63 hold endpoints under
3 ps at FF, 13 still missed, by 0.03 to 0.66 ps. Five are write-data pins
of ``u_bdt.u_row_hi`` fed from the tree staging registers
(``u_cfg.table_data``), five are scan inputs and four are the ranker's
``cut_vertex_q`` registers fed from the lanes. Their capturing clock
buffers were tried in SLVT and either were already or made other
endpoints worse. A second hold pass that puts SLVT cells of the data path
back to LVT found one such cell (``_238293_``, an OA21x2), which changed
no miss: the scan paths have no cell between the two registers, and the
other paths were repaired in LVT.

3. First sign-off run
=====================

``make signoff-run`` on the result (8 threads) failed only in ``slack``,
on the same 13 endpoints as the stage's own extraction:

::

  FAIL  slack        34 of 36 items passed, 815 s
          fail hold/func/FF: -0.00066 ns (at least 0), u_cfg.table_data[499]$_DFFE_PP_/QN to u_bdt.u_row_hi.u_macro/wd_in[243]; 13 of 38790 endpoints miss, by 0.004152 ns in all
          fail hold/shift/FF: -0.00066 ns (at least 0), u_cfg.table_data[499]$_DFFE_PP_/QN to u_bdt.u_row_hi.u_macro/wd_in[243]; 13 of 38789 endpoints miss, by 0.004152 ns in all

The project's scripts other than the clock tree check passed on the same
database (constraints, floorplan, SLVT share, four-state, chain flush, fit
loop).

4. Hold buffers with held wires
===============================

Since swaps alone cannot add delay on a direct scan hop, the stage that
writes ``6_1_fill.odb`` now ends with ``flow/eco_hold.tcl``. It extracts
the swapped database, puts one BUFx2 ahead of each pin under the 3 ps
margin whose setup slack leaves 40 ps for it, legalises the buffers with
every other cell locked, and routes only the split nets with every other
wire held, by the method of the late change (``flow/eco_trial_route.tcl``
and its check, ``runs/eco_route_trial.rst``). The first form of the stage
crashed in OpenSTA (``sta::Path::prevArc``), because it searched setup
paths while it still held the hold search's path objects. It now reads
every endpoint's pin and slack first.

The first route of the 126 split nets ran the flow's 24 passes and left
6 shorts on M2, each between a new net and a held one (one of them the
clock leaf ``clknet_leaf_28_clk_regs``); every held net kept its shapes.
With the buffers the stage's extraction gave:

::

  eco_report: after ECO SS setup     5.30 ps  hold     4.42 ps
  eco_report: after ECO FF setup   348.09 ps  hold     1.67 ps
  eco_report: after ECO 0 setup and 0 hold endpoints miss

The route now runs in the rounds of the late change (``make hold-route``,
13 passes a round, the held nets that the markers name released for the
next round), and a marker left after the last round fails the stage. In
``make hold-route`` the first round left the same 6 markers, and the
second, with those 6 held nets released, left none:

::

  route_markers: 6 markers, 6 between a routed and a held net; 6 held nets released now, 0 before
  route_markers: 0 markers, 0 between a routed and a held net; 0 held nets released now, 6 before
  eco_trial: 167454 routed nets in the result; of 167322 unchanged nets of the base, 167322 have the same shapes, 0 differ and 0 are missing

The floorplan check on the final database of that result then failed:

::

  FAIL supply pins: 7394 unconnected clone27946/VDD clone27946/VSS clone28003/VDD

The route reads and writes DEF, and the database it writes has lost the
global connection rules, so the final stage's ``global_connect`` no longer
reached the 7,394 supply pins of cells that the flow had left to it (the
routed database has 393,770 open supply pins before that step, fillers
among them). ``flow/eco_supply.tcl`` now connects every open supply pin
to its rail's net at the end of ``make hold-route``, and connected those
7,394. The route stage's stamp was rewritten by hand for the new script,
since the route's result was already on disk and the script only follows
it.

5. Clock tree check on the routed tree
======================================

``make clock-tree`` on the database of the first sign-off run, with that
run's extraction, missed the SS skew target and six macro items:

::

  FAIL skew over all registers: earliest u_lane0.square_low_pipe\[0\]\[13\]$_DFF_P_, latest u_lane0.issue_bank$_DFF_P_, 54.0 ps (target 50)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 28.9 ps ahead of the register mean (target 40 to 60)
  PASS skew over all registers: earliest u_lane1.qx1_pipe\[3\]\[15\]$_DFF_P_, latest u_lane0.issue_bank$_DFF_P_, 29.5 ps (target 30)
  FAIL macro offset u_bdt.u_row_hi.u_macro: too late, 14.2 ps ahead of the register mean (target 20 to 40)

The table below compares the tree stage's estimate with the routed
extraction. Times are in ps.

===================================== ================ ================
Figure                                Tree stage       Routed
===================================== ================ ================
Skew at SS (target 50)                49.7             54.0
Skew at FF (target 30)                27.3             29.5
Macro lead at SS (target 40 to 60)    42.4 to 69.6     28.9 to 53.1
Macro lead at FF (target 20 to 40)    20.3 to 36.5     14.2 to 28.3
===================================== ================ ================

Every macro lead fell by 10 to 16 ps at SS from the tree stage to the
routed extraction, so the fitted branch model of the tree step, which
reads placement parasitics, puts the macro pins too late once the clock
nets are routed. The threshold-voltage ECO also took 43 register clock
buffers to SLVT, which moves their leaves earlier. A fix would fit the
model to routed branch delays, or swap the macro branches' repeaters to
SLVT after the route, and was not run.

6. Second sign-off run: wires lost from the GDS
===============================================

``make signoff-run`` on the database with the hold buffers passed
``slack`` (36 of 36 items) and failed ``lvs``:

::

  FAIL  lvs          6 of 7 items passed, 558 s
          fail gds/wires: 20 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 7.605 um, on M2 at 152.754 9.297 um, on M2 at 156.756 11.997 um, on M2 at 156.756 12.843 um, on M2 at 218.316 19.557 um and 15 more

``drc`` and ``routing`` failed too, with 36,219 M2 enclosures of V1 among
the deck's markers and 50,653 markers of the routing check, most of them
corner spacings on M2 to M4, kinds that stock blocks do not show:

::

  fail rule/V1.M2.EN.2: 36219 of 'enclosure of V1 by M2 on one side : 5nm' at (176.26, 89.33) in btag_slice, ...
  fail rules/Corner_Spacing/M3: 10878 in .../routing/violations.txt: _000015_ and clknet_leaf_182_u_lane1.lane_clk at 110.331 67.941 um, ...

The GDS merge of the final stage warned 20 times (none on the first
run's database):

::

  Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 187524,283428) (line=581407, cell=, file=6_final.def)

The net at that line, ``_005521_``, is a held net. In the routed database
its wire holds a 3 nm M2 piece as a segment of its own and six via-end
patches as ``RECT`` shapes. In the DEF of the result the patches are gone
and the piece is the end of a longer path, which KLayout joins and drops.
``eco_hold.tcl`` had run ``extract_parasitics`` in the session that then
wrote the patched DEF, and the extraction rewrites every wire's encoding
and drops the router's patches, as ``flow/eco.tcl`` already notes for its
own session. The dropped via-end patches are the likely cause of the
enclosure and corner misses above as well; the run after the fix shows
whether they go. The held-wire check compared the shapes against signatures
taken in the same session after the extraction, so it could not see it.
The stage now picks the endpoints in one session (``ECO_HOLD_PHASE``
``select``, with the extraction) and puts in the buffers in a second
that reads the database afresh (``edit``), so the held nets keep the
routed encoding and the check compares against it.

7. Third sign-off run
=====================

With the endpoints chosen in their own session, ``make hold-route`` again
left 6 markers after its first round and none after the second, and the
GDS merge gave no warning. ``make signoff-run`` (8 threads, 31 min) on
the result passed ``lvs`` and ``slack`` and failed ``drc`` and
``routing`` on corner spacings:

::

  PASS  lvs          7 of 7 items passed, 449 s
  PASS  slack        36 of 36 items passed, 522 s
  FAIL  drc          3 of 5 items passed, 1609 s
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (180.89, 53.25) in btag_slice; stock blocks have none
          fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (240.54, 157.24) in btag_slice, (243.06, 157.24) in btag_slice, (240.97, 149.52) in btag_slice and 1 more; stock blocks have none
  FAIL  routing      4 of 6 items passed, 1852 s
          fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _001955_ and _016631_ at 143.022 69.723 um, ...
          fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _004785_ and table_data[427] at 243.063 157.242 um, ...
  SIGNOFF FAIL btag_slice (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Six of the ten corner spacings lie beside the write-data pins of
``u_bdt.u_row_hi`` (``table_data`` nets, which the hold buffers split) and
the others near other split nets at x = 143 to 190 um. The first sign-off
run, before the hold buffers, had none, so they come from the held-wire
route: in its scratch session every held net is a special wire, and the
router's own check passed the result with 0 markers, so it does not judge
corner spacing against special wires as the sign-off command's check
does. A round that releases the nets these markers name and routes them
with the router's normal rules was not run in this session.

The table below gives the sign-off figures of the three runs. Times are
in ps.

=============================== ============ ============ ============
Figure                          First run    Second run   Third run
=============================== ============ ============ ============
Setup at SS                     +5.29        +5.30        +5.29
Hold at FF                      -0.66        +1.90        +1.84
Hold endpoints missing          13           0            0
LVS and GDS wires               pass         20 missing   pass
DRC markers judged              0            4,663        5
Routing check markers           0            50,653       10
=============================== ============ ============ ============

The project's scripts passed on the third run's database apart from the
clock tree check (section 5).
