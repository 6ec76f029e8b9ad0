# ---------------------------------------------------------------------------
# grt_pre.tcl : constraints read again before global routing
# ---------------------------------------------------------------------------

# The stage loads the SDC that the tree stage wrote. The project's SDC is
# read again on top, so that the repair after global routing sees the port
# budgets against the tree's mean arrival and the current exceptions.
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]
