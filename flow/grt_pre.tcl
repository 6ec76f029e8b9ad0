# ---------------------------------------------------------------------------
# grt_pre.tcl : constraints and repair margins before global routing
# ---------------------------------------------------------------------------

# The stage loads the SDC that the tree stage wrote. The project's SDC is
# read again on top, so that the repair after global routing sees the port
# budgets against the tree's mean arrival and the current exceptions.
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# Margins of the repair after global routing, for this stage only. With the
# tree stage's margins here (hold 10 ps, no slew or capacitance margin), the
# rebuilt route's extraction had 505 endpoints under 10 ps of hold and six
# under zero at FF, by up to 1.85 ps, and one net 1.7% inside its slew limit
# (runs/rebuild_base.rst section 5); on the first machine the timing ECO's
# full route took one net 2.5% over it (runs/eco_base.rst). With these
# margins the detailed route is to meet without the ECO's second route.
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
