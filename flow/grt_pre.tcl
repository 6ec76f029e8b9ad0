# ---------------------------------------------------------------------------
# grt_pre.tcl : constraints and repair margins before global routing
# ---------------------------------------------------------------------------

# The stage loads the SDC that the tree stage wrote. The project's SDC is
# read again on top, so that the repair after global routing sees the port
# budgets against the tree's mean arrival and the current exceptions.
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# Margins of the repair after global routing, for this stage only. Setup:
# the sign-off margin that the base keeps for the late change (3 ps) plus
# the largest fall from this stage's estimate to the sign-off extraction on
# earlier routes (7.8 ps), as derived in doc/plan.rst section 4.1. Hold:
# the same sum (3 + 16.5 ps) gave 14,358 endpoints under 20 ps, most of
# them scan hops, and the repair had not ended after 1 h 35 min
# (runs/tree_base.rst section 8); the stage repairs to 14 ps, the margin
# of the route whose sign-off hold was -1.5 ps before the threshold-voltage
# ECO, and that ECO repairs the routed database to the sign-off margin.
# Slew and capacitance keep 10%, after one net of an earlier route passed
# its slew limit by 2.5%.
set ::env(SETUP_SLACK_MARGIN) 11
set ::env(HOLD_SLACK_MARGIN) 14
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
