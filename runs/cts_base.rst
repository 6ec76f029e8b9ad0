.. ---------------------------------------------------------------------------
.. cts_base.rst : first clock tree of the full-size slice
.. ---------------------------------------------------------------------------

=======================================
First clock tree of the full-size slice
=======================================

1. Run
======

The tree was built on the placed database of flow variant ``base``, made
by ``make place`` from the frozen RTL (commit 6e4eacf), with ``make cts``
at 8 threads. The synthesis results of that variant were deleted once by a
stray clean and made again from the same inputs; the new netlist has the
same size (20,205,337 bytes) and cell count (157,959) as the one placed. ``flow/cts_pre.tcl`` sets the M5 clock wire
estimate and takes the ten macro clock pins off their nets. The tree
builder then makes one tree of LVT BUFx12 from ``clk`` with the seven clock
gates as its first sinks. ``flow/cts_post.tcl`` hangs the macro pins back on
the register tree, reads the SDC again with the tree built and repairs setup
and hold at SS and FF together (margins 5 ps and 10 ps). Slack in this
record is the flow's own, with placement parasitics.

2. First attempt: macro pins on inner tree nets
===============================================

The first version joined each macro clock pin directly to the tree net
whose driver arrived closest to 30 ps ahead of the register mean at FF.
Each fakeram clock pin is 25 fF, and four of them landed on one net of lane
0's subtree, so that net and every register below it slowed down:

::

  u_lane0.u_bank_a0.u_macro    clknet_5_15_0_clk_regs   468.4  -230.3  705.5  -259.4
  u_lane0.u_bank_b0.u_macro    clknet_5_15_0_clk_regs   418.5  -180.4  648.4  -202.4

(arrival at FF, offset at FF, arrival at SS, offset at SS, in ps). The run
was stopped. Each macro now gets a BUFx4 of its own beside its clock pin,
and only that buffer's input joins the tree.

3. Second attempt: repair stalled on the clock gates
====================================================

With the macro buffers in place the repair after the tree ended at

::

  final |  8 |  382 |  105 | 11 | 21 | +0.1% | -69.272 | -133.7 | -1875.2 | 628 | u_lane0.u_lane_gate.u_icg/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoint is the SE pin of lane 0's clock gate. The flow reads the
functional SDC with ``scan_en`` left free, so that hold repair covers the
shift paths, and so ``scan_en`` (input delay 520 ps after the mean arrival)
was timed at the core clock into gates that sit near the root of the tree.
The repair spent its 3,200 passes there. Sign-off holds ``scan_en`` at 0 in
func and at 1 in shift, so the path exists in neither mode. The flow's view
of the SDC now has a setup false path from ``scan_en``, with that reason
beside it; hold from ``scan_en`` stays timed. The real misses behind it
were up to -20 ps into ``u_pairs.sorted_q`` (sort compare chain, launched
from the ungated register tree at 471 ps and captured in the pair
selector's gated tree at 410 ps).

4. Result
=========

The tree stage was run again with the false path. The table below compares
the two runs.

================================== ================= =================
Figure (flow estimate)             Without           With false path
================================== ================= =================
Setup WNS after repair (ps)        -69.3             +5.0
Setup endpoints failing            628               0
Hold WNS after repair (ps)         +10.0             +10.0
Hold buffers inserted              6,116             6,053
Setup buffers, resized cells       105, 382          104, 247
Stage time                         15 min 38 s       11 min 5 s
================================== ================= =================

The mean clock arrival at the 18,873 registers is 238.1 ps at FF and
446.1 ps at SS. The lane trees are 5 to 7 buffers deep, and the tree
builder added 18 delay buffers to balance the ungated register tree against
the gated subtrees.

5. Misses
=========

``scripts/clock_tree_check.tcl`` on the tree of the first attempt's
database (the same tree, before repair), with placement parasitics, gave:

================================== ================= ================= ===========
Figure (ps)                        SS                FF                Target
================================== ================= ================= ===========
Insertion min / mean / max         408 / 434 / 481   224 / 236 / 259   500, 300
Skew over all registers            72.4              34.3              50, 30
Worst skew inside one gate group   28.7              16.9              35, 21
Macro pins ahead of register mean  -14.6 to 53.3     -4.7 to 29.7      see 9.1
================================== ================= ================= ===========

The targets are those of ``plan.rst`` section 9.1 (SS, FF); the macro pins
must lead the register mean by 40 to 60 ps at SS and 20 to 40 ps at FF.

The skew over all registers misses its target at both corners. The worst
pair is ``u_lane1.stage_track2`` against ``u_rx.track_data``, which lie in
different gate groups, so the miss comes from the coarse balancing between
the gated subtrees and the ungated tree. Nine of the ten macro pins are
later than their window: the feed nets near the macros arrive too late for
a 30 ps lead once the buffer and its wire are added. Both stand in
``signoff/pending``.
