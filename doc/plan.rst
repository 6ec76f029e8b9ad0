.. ---------------------------------------------------------------------------
.. plan.rst : implementation specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=======================================
btag_slice implementation specification
=======================================

1. Design
=========

``btag_slice`` is one phi-sector slice of a Level-1 track-trigger b-jet
tagger. It takes each jet's track list and seed, fits two-track secondary
vertices, forms vertex features and scores them with a 24-tree boosted
ensemble. The tagger ASIC carries six slices. The block runs at 961.9 MHz
(24 times the 40.079 MHz bunch clock) in ASAP7, accepts one jet every 24
cycles with 16 fitted pairs, and is hardened flat: there are no partitions
and no flat-timing step across levels. The ports, word formats, registers and
arithmetic are specified in ``interface.rst``.

2. Targets
==========

The targets of the statement of work are listed in the table below. The
locked sign-off limits (``signoff/btag_slice.limits.toml``) hold the ones
that the sign-off command measures.

=============================== ============================================
Target                          Value
=============================== ============================================
Core clock                      961.9 MHz (1039.6 ps) at SS, 0.63 V, 100 C,
                                5% OCV; hold also at FF
Scan shift clock                100 MHz, shift mode only
Uncertainty                     setup 30 ps, hold 8 ps
Input delay                     track streams 520 ps, jet seeds 420 ps
Output delay                    decision stream 470 ps
Outline                         rectangle 1.6:1 at 56% starting utilization
Pin sides                       tracks west, seeds north, decisions east
Signal layers                   M1 to M7
Threshold voltage               LVT unrestricted, SLVT at most 28% of cells
Static IR drop                  3% per rail
Fit iteration loop              at most 16 cycles
Decision latency                fixed, at most 160 cycles
Throughput                      one jet per 24 cycles, 16 fitted pairs
=============================== ============================================

3. Clocks, modes and reset
==========================

There is one clock, ``clk``, and no asynchronous input. The two timing modes
are given in the table below.

======= =========== ================================ ==============
Mode    Period      Case analysis                    Purpose
======= =========== ================================ ==============
func    1039.6 ps   ``scan_en`` = 0                  operation
shift   10.0 ns     ``scan_en`` = 1, ``rst_n`` = 1   scan shift
======= =========== ================================ ==============

Timing is signed off at SS and FF, with TT for power and IR drop. The
fakeram views are typical only and take a 10% derate.

``rst_n`` is registered once at the south edge and once more in each unit
region, so the reset tree is two cycles deep. The input data path has two
unreset register stages ahead of any reset state, which lines a word in the
first cycle after reset up with the reset release. The minimum reset of 8
cycles covers the two tree stages, the cycle that a clock-gate enable needs
to pass the reset to its registers, and the two input stages, with three
cycles of margin.

4. Stage budget
===============

The usable logic time of one stage at SS follows from the period. The figures
of the SDFH flip-flop are those of the LVT SS library at a typical load and
slew.

============================================= ===========
Item                                          ps
============================================= ===========
Period                                        1039.6
Setup uncertainty                             -30.0
SDFH clock to output                          -73
SDFH setup                                    -24
5% late derate on the remaining path          -46
Usable logic time                             about 866
Stage size in the multiply trial (85%)        884
============================================= ===========

An 18 x 18 Booth multiplier needs 900 to 1,000 ps of LVT logic, so the fit
operands are cut to 12 to 17 bits and the widest products take two stages.
The RTL's stages were sized in a placed trial of one multiply-add stage at
SS, which had to fit 85% of the period (``runs/r7_multiply_trial.rst``).

The flow itself applies no stage budget. Placement, the repair after the
clock tree and the repair after global route all read the functional
constraints at the full period of 1039.6 ps with the 30 ps setup
uncertainty, and no script scales the period. The repairs keep 5 ps
(after the tree) and 11 ps (after global route) of setup slack on top
(section 4.1). The placed design is accepted with a worst setup slack down
to -52 ps, 5% of the period, because the later repairs close the rest. The
placed trial read -33.7 ps (``runs/place_trial.rst``).

4.1 Margins for the late change
-------------------------------

The z0 cut is routed on the signed-off base with every other wire held.
On a trial change of its size (190 gates and two flops beside the read
stages, one flop on a control leaf, 384 nets routed), the endpoints with
under 10 ps in the base lost at most 0.01 ps of setup at SS and 0.28 ps of
hold at FF. The read stage's own fan-out lost up to 26 ps of setup, on
paths with over 300 ps, and up to 8.2 ps of hold at FF
(``runs/eco_route_trial.rst`` section 6). With the eight held nets that
the router marked released and routed again, the router left no marker and
the largest losses stayed the same. The base must therefore keep the
sign-off margins in the table below.

============================================= ============ ============
Margin kept at sign-off                       Setup SS     Hold FF
============================================= ============ ============
Every endpoint                                3 ps         3 ps
Read-stage fan-out and the control leaf       30 ps        10 ps
============================================= ============ ============

The flow's repair sees global-route parasitics, not the extraction. From
global route to the sign-off extraction, hold at FF fell by 13.6, 11.9 and
16.5 ps on the routes of runs ``base``, ``rebuild`` and ``margins``, and
setup at SS moved by -7.8, +0.7 and +0.1 ps (``runs/runs.rst``). The setup
margin at global route is therefore the sign-off margin plus the largest
of these gaps, 11 ps. The same sum for hold, 20 ps, put 14,358 endpoints
under the margin, most of them scan hops, and the repair had not ended
after 1 h 35 min (``runs/tree_base.rst`` section 8). Global route repairs
hold to 14 ps instead, and the threshold-voltage ECO on the routed
database repairs to the sign-off margins of the first row.

On run ``tree`` the routed base kept 5.30 ps of setup at SS and 1.90 ps of
hold at FF after its timing ECO in the ECO stage's extraction, and 5.29
and 1.84 ps in the sign-off command's (``runs/signoff_tree.rst``). The hold margin of 3 ps is missed at one endpoint,
``u_bdt.u_row_hi.u_macro/wd_in[130]``, which the hold buffers' route moved
from above 3 ps. The margins of the second row were not measured on this
run.

5. Units and pipeline
=====================

5.1 Units
---------

The units are listed in data-flow order in the table below, with the plan's
estimate and the count of a quick synthesis of each unit (Yosys and ABC on
the LVT SS library, before scan and placement repair). The whole slice came
to 155,531 cells and 18,873 registers after placement in run ``trial``
(``runs/place_trial.rst``), three times the planned 48,000. The fit lanes
carry most of it: the fit of ``interface.rst`` section 8 has 33 products
per pair, and each is split into two registered halves to meet the stage
budget. The planned size is therefore corrected to the first full-size
synthesis, about 150,000 cells without buffers and ties, and the sign-off
size check allows 1.5 times 200,000.

=========================================== ============== =========== ================ ==========================
Unit                                        Module         Estimate    Quick synthesis  Memories
=========================================== ============== =========== ================ ==========================
Stream receiver and packet decode           ``trk_rx``     1,200       1,988
Configuration registers, staging, readback  ``cfg_regs``   2,300       6,188
Loader: significance, bank writes           ``trk_loader`` 1,800       6,572
Pair selector: sort, top-16 pairs           ``pair_sel``   3,500       7,026
Fit lane, two instances                     ``fit_lane``   2 x 16,500  2 x 56,314       4 x fakeram7_128x64 each
Vertex ranker                               ``vtx_ranker`` 900         1,999
Seed queue                                  ``seed_fifo``  600         1,436
Feature unit                                ``feat_unit``  3,500       8,264
Tree evaluator                              ``bdt_eval``   4,600       6,016            2 x fakeram7_64x256
Decision transmitter                        ``dec_tx``     700         2,007
Reset tree and clock gates                                 300         29
Total                                       ``btag_slice`` 52,400      154,153          10
=========================================== ============== =========== ================ ==========================

``FIT_LANES`` is 2. Jet n goes to lane n mod 2, so each lane takes a jet
every 48 cycles. Three lanes would need the loop to carry the track words
and a new latency table, and are not built.

5.2 Banks and the fit loop
--------------------------

Each lane has two bank pairs, and each pair holds two copies (A and B) of one
jet's list at address ``{3'b000, track}``. The loader writes jet n into both
copies of the idle pair of its lane, and the lane reads track i from copy A
and track j from copy B in one cycle. The bank read goes through a 2:1 pair
select into a read register, with nothing else in that cycle.

The loop has 16 stages, and the 16 pairs of a jet occupy its 16 slots. Pair
k is read at cycle 12+k, 28+k and 44+k after the list's last word, once for
each pass. The read words pass through the precompute stages (direction
table, reference point) on every pass, so the reads never move with the loop
and jet n's last read (cycle 59) stays ahead of jet n+2's first (cycle 60).

5.3 Latency
-----------

The latency table below counts cycles after a jet's last track word on the
port. The record's position is fixed by ``interface.rst`` section 5.3, and
the transmitter pads the path to it, so every jet has the same latency.

============================================== ============
Step                                           Ends at cycle
============================================== ============
Input registers and decode                     2
Significance and bank writes                   11
First pair presented to the lane               12
Last vertex leaves the lane (54-cycle lane)    81
Ranker holds the best two vertices             83
Features ready                                 about 93
Score (24 trees, one a cycle)                  about 123
Record header at the pin                       130
Last record word at the pin                    134
============================================== ============

The margin against the 160-cycle limit is 26 cycles.

6. Memories
===========

The ten macros are the kit's fakerams, behind the wrappers ``sram_128x64``
and ``sram_64x256``. The kit ships no simulation model for these two sizes,
so ``sim/`` holds the project's own. Their pins all lie on one vertical edge
on M4, so a macro is never rotated, only mirrored.

7. Floorplan
============

The outline is 1.6:1 and is sized for 56% starting utilization, counting
standard cells, taps and macros over the core, with the scan netlist at the
floorplan. It was derived from the first full-size synthesis at RTL freeze
and is fixed in ``flow/floorplan.mk`` from then on, so that a closure change
that synthesizes again leaves it in place. The derivation is given in the
table below.

=================================== =========================
Item                                Figure
=================================== =========================
Standard cells, scan netlist        21,296 um2
Macros                              6,001 um2
Tap cells                           about 5,600
Core                                280.098 x 174.960 um (1.601:1)
Die                                 287.010 x 179.280 um, 51,455 um2
Starting utilization                56.0%
=================================== =========================

Each DFFHQN is counted as the SDFH that replaces it. Taps stand 25 um apart
on alternate rows and an end cap closes each row segment, so the tap count
depends on the outline and the core area is found by iteration. The core
height is rounded to a step of 2.16 um (eight rows, 45 M4 tracks), which
keeps macros flush with the north edge on their pin tracks, and the width
is rounded to the 0.054 um site. The core sits 3.456 um inside the die in x
and 2.16 um in y, which keeps rows, tracks and macro pins on their grids and
the die at 1.6:1.

Data flows from west to east. The regions are given in the table below.

=============================================== ==========================================
Region                                          Place
=============================================== ==========================================
Receiver, configuration, loader, pair selector  west band, about 22 um wide, full height
Lane-0 banks                                    north edge from x = 22 um: A0 (MY), channel,
                                                A1 (R0), B0 (MY), channel, B1 (R0)
Lane-1 banks                                    the same row mirrored on the south edge
Lane logic                                      between the bank rows, lane 0 north, lane 1
                                                south, to about x = 130 um
Ranker, seed queue, feature unit                centre, east of the lanes
Tree evaluator                                  west of the tree macros
Tree macros                                     R0, flush with the north-east and south-east
                                                corners, pins facing west
Decision transmitter                            east edge, between the tree macros
=============================================== ==========================================

The two A copies face one channel of about 12 um and the two B copies
another, so each copy's pair select and read register sit at one channel
mouth within 20 um of both banks. A1 and B0 stand back to back with a 2 um
halo. Each channel and the first 8 um in front of a tree macro are held to
50% density by partial placement blockages.

The pins are placed by side: the track streams on the west edge, the jet
seeds on the north edge east of the lane-0 bank row, the decision stream on
the east edge between the tree macros, and ``clk``, ``rst_n`` and the scan
pins on the south edge at x = 115 to 140 um, clear of the lane-1 bank
channels.

8. Power grid
=============

M1 and M2 carry the rails, M5 straps run vertically and M6 straps
horizontally, and M7 straps are the block's supply pins. The M5 straps cross
the macros and join their M4 supply pins. The IR-drop limit of 3% per rail
is taken at TT (0.7 V, so 21 mV) with 1.5 mW per 128x64 macro and 3 mW per
64x256 macro.

8.1 Strap pitch from the first power figure
-------------------------------------------

The first whole sign-off run on the routed block (``runs/signoff_base.rst``)
gave 111.2 mW at TT on the workload, macros included, so each rail carries
about 159 mA. With M5 and M6 straps at 5.4 um and M7 pins at 10.8 um the
static drop was 5.63 mV (0.80%) on VDD and 4.84 mV (0.69%) on VSS, against
the limit of 21 mV.

The drop from a pin to a cell grows with the strap pitch: linearly in the
strap mesh, and with the square of the pitch along the M1 and M2 rails
between two M5 straps, which is the larger share at this pitch. Taking the
square as the bound, the largest M5 and M6 pitch that keeps the worse rail
at 3% is 5.4 um x sqrt(3.0 / 0.80) = 10.5 um. The pitch stays at 5.4 um:
signal routing uses only 4.6% of M5 and 4.2% of M6 at global routing
(``runs/route_base.rst``), so a wider pitch would free tracks that are not
needed, and the margin of
3.7 times covers activity above the workload's, glitch power (not counted
by the run) and the macro powers, which are assumptions. The flow's own
vectorless estimate at SS (447 mW, 0.63 V) read 4.0% on VDD and 4.5% on
VSS with the same grid; that activity is about four times the workload's
and is not the sign-off condition, but it shows that the margin is not
large against a much busier workload.

9. Clock
========

The root enters on the south edge, east of the lane-1 bank row. The register
tree uses LVT BUFx12 buffers with M5 wire estimates. The gated groups are the
control registers, the table staging register, each fit lane, the pair
selector, the feature unit and the tree evaluator, each behind a
``clock_gate`` whose test enable is ``scan_en``. The macro clock pins are
driven from a tree level about 50 ps ahead of the flip-flops at SS, because
the fakeram inputs need 50 ps of hold.

The tree builder balances each gated subtree and the ungated register tree
against the deepest one (a fit lane) with chains of delay buffers in whole
buffer steps. On this block it overshot the two shallow gated groups, so
that the control registers arrived 50 ps and the pair selector 35 ps after
the fit lanes at SS. After the tree is built, the branch that holds the
latest register is moved up its chain one buffer at a time while the
spread of register arrivals falls. The tree stage then builds the macro
branches and balances the leaves, as given in the table below.

=============================== ==================================================
Step                            Rule
=============================== ==================================================
Balancing chains                latest branch moved up one delay buffer while the
                                spread at SS falls, three rounds with new arrivals
Put back                        one buffer ahead of each moved gate, the first of
                                BUFx12 down to BUFx2 that keeps the branch 2 ps
                                before the other registers' latest
Macro branch                    BUFx4 tap beside the driver of an ungated tree net,
                                BUFx12 repeaters at most 40 um apart, BUFx12 beside
                                the pin; tap and length chosen for 30 ps at FF and
                                50 ps at SS ahead of the register mean
Branch delay model              fixed part plus a part per segment at each corner,
                                fitted to the measured branches, with the macro's
                                last residual; four rounds, each macro's best tap
                                kept
Leaf balance                    leaf buffers more than 35 ps at SS before the
                                latest register made smaller, down to BUFx2, while
                                the clock-pin slew at SS stays under 65 ps
=============================== ==================================================

A macro pin on an inner tree net, or a long branch wire hung on one, slows
every register below it, so the tree nets see only a tap's input. With
BUFx12 taps on the root net of the ungated tree its registers were 17 ps
later at SS, and with BUFx4 taps 10 ps. Repeaters make the branch delay
mostly cell delay, which scales between SS and FF as the register tree
does. A single long wire scaled by 1.35 against the tree's 1.85, so no
branch met both offsets.

9.1 Tree targets
----------------

The clock tree is held to the figures in the table below. They are targets
that the clock tree check applies at sign-off, not shares of a placement
budget: placement works to the full period (section 4), so the skew and
the derate on the tree come out of the slack that the routed design keeps,
and the setup sign-off judges the result. The skew over all registers is
held to 50 ps. The 5% derate on the clock network adds up to 10% of the
insertion delay to a path whose launch and capture branches part at the
root, so an insertion delay of 500 ps costs such a path up to 50 ps. The
stages of the fit loop lie inside one clock-gate group, and the skew there
is held to 35 ps. The FF figures are the SS ones scaled by 0.6, which is
the ratio of the LVT BUFx12 delay at FF to that at SS. Each macro clock
pin must lie within 10 ps of its set offset ahead of the register mean.

========================================== =========== ===========
Figure (ps)                                SS          FF
========================================== =========== ===========
Insertion delay, latest register           500         300
Skew over all registers                    50          30
Skew inside one clock-gate group           35          21
Macro clock pin ahead of the register mean 40 to 60    20 to 40
========================================== =========== ===========

The clock tree check reads its targets from the table above, which must
keep its three columns. The base's layout of record, run
``clean3_lead``, gives these figures at SS and FF by the clock tree
check on its sign-off extraction (``runs/lead.rst`` section 4):
insertion delay 411.5 and 222.3 ps, skew over all registers 46.7 and
28.4 ps, skew inside the worst clock-gate group (lane 1) 24.9 and 18.1
ps, and macro clock pins 44.4 to 52.9 and 23.1 to 30.5 ps ahead of the
register mean.

The figures are taken with the late clock arrivals at SS and the early ones
at FF, on the registers' clock pins. The insertion delay is counted from the
``clk`` port. The clock-pin slew and the skew of the port registers are
sign-off limits and are not repeated here.

9.2 Trim after routing
----------------------

The tree stage sizes the macro clock chains from placement parasitics, and
on run ``tree`` every macro lead came out 10 to 16 ps shorter at SS once the
clock nets were routed (``runs/signoff_tree.rst`` section 5). The timing
ECO on the routed database therefore trims the tree before it repairs setup
and hold (``flow/eco_clock.tcl``). It swaps LVT clock buffers for their SLVT
twins, which have the same outline and pins, so no wire changes: the
repeaters of a macro's own chain where that macro's pin is too late, and
the buffers above the latest register where the skew is too large. A
macro repeater whose twin swap does not help is tried in each narrower
buffer master of either threshold voltage: a cell on the chain that is
merely faster moves the SS lead about twice as far as the FF lead, while a
narrower repeater loads the stage ahead of it less and can raise the FF
lead as it lowers the SS one. Such a cell stands inside the old outline,
and the hold stage routes its nets again. A swap or size stands only if
the excess over the targets of section 9.1, each narrowed by 3 ps for the
difference between the stage's extraction and the sign-off one, falls,
and a size only with its output's slew at TT under 45 ps. The stage's
hold swaps of clock buffers are held to the same rule. No target is
moved: a pin that is too early has no remedy in this step, and is left to
the check.

10. Scan
========

Every flip-flop is a scan flip-flop (SDFH), swapped from the synthesized
flip-flops by an odb script before placement and stitched by location into
16 balanced chains after global placement. There is one clock and one edge,
so no lockup latch is needed. The SDFH output is inverted, which the chain
flush test allows for.

10.1 Chain flush
----------------

The chain flush (``make scan-flush``) checks every scan chain of a
gate-level netlist in shift mode, by default the final netlist. Each chain is
first traced from its ``scan_out`` back to a port through buffers and
inverters, which gives its length. A chain that ends anywhere but its own
``scan_in``, or a scan register that lies on no chain, fails. The netlist is
then simulated with Verilator, with ``scan_en`` and ``rst_n`` held at 1 and
``clk`` at 100 MHz. The standard cells take their Liberty functions, and the
clock gate and the macros take the project's models. Each ``scan_in``
carries its own pseudo-random sequence of 4,096 bits, so two crossed chains
cannot pass for each other. For every chain, the shift that maps the input
sequence onto ``scan_out`` in every later cycle must equal the traced
length. Each SDFH inverts the bit, so a chain of odd length must return the
complement of its input and a chain of even length the input itself. The
simulation is two-state and covers shift mode only.

11. Late change
===============

The z0 cut lands in each lane's read stage, where both track words already
sit in registers, and acts on the pass-1 read only. Its window is a cut, so
it changes only while idle. The base revision reserves control address 0x15
for it (``interface.rst`` section 6.1), and keeps free sites near each read
stage for the change.

12. RTL freeze
==============

The RTL was frozen at commit 6e4eacf. An RTL change needs a reason from a
report, a review finding or a failing test, and CI runs coverage on every
landing. The one change since is commit e2c8e8b, which takes the reset off
the tree-row write register of ``cfg_regs`` after run ``reset_write`` failed
on it; the base was laid out again from that RTL (runs ``clean3``,
``clean3_hold``, ``clean3_edge`` and ``clean3_lead``), and the ECO
revision on that base (run ``eco_leaf``).
The synthesized and floorplan figures of the RTL are given in the table
below. They come from ``make synth`` and ``make floorplan`` of flow variant
``base`` in run ``clean3``.

=================================== ==============================================
Figure                              Value
=================================== ==============================================
Synthesized cells                   158,954 (158,944 standard cells, 10 macros)
Synthesized area                    25,788.2 um2 (macros about 5,780 um2)
Scan registers                      18,873 SDFH
Core                                280.098 x 174.960 um (1.601:1)
Die                                 287.010 x 179.280 um
Starting utilization                56.19% (cells after scan swap, taps, macros)
=================================== ==============================================

The cell count is three times the first estimate of 48,000. Section 5.1
gives the cause and the corrected plan of about 150,000 cells, which the
sign-off size check meets (300,000 allowed). The outline of this table is fixed in the floorplan
from here on (section 7).
