# ---------------------------------------------------------------------------
# grt_pre.tcl : constraints and repair margins before global routing
# ---------------------------------------------------------------------------

# The stage loads the SDC that the tree stage wrote. The project's SDC is
# read again on top, so that the repair after global routing sees the port
# budgets against the tree's mean arrival and the current exceptions.
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# Margins of the repair after global routing, for this stage only: the
# sign-off margins that the base keeps for the late change (3 ps of setup
# and of hold) plus the largest fall from this stage's estimate to the
# sign-off extraction on earlier routes (7.8 ps of setup, 16.5 ps of hold),
# as derived in doc/plan.rst section 4.1. Slew and capacitance keep 10%,
# after one net of an earlier route passed its slew limit by 2.5%.
set ::env(SETUP_SLACK_MARGIN) 11
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
