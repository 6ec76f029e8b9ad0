# ---------------------------------------------------------------------------
# cts.mk : clock tree settings
# ---------------------------------------------------------------------------

# One tree of LVT BUFx12 from the clk port. The macro clock pins are held
# back from the tree builder and hung on an earlier level of the register
# tree afterwards (cts_pre.tcl, cts_post.tcl). The flow's repair after the
# tree is replaced by cts_post.tcl, which first reads the SDC again so that
# the port budgets count from the tree's mean arrival.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export BTAG_FLOW_SDC          = $(SDC_FILE)

# Repair margins (ps). Sign-off extracts the routed wires afresh, so hold is
# repaired with 10 ps to spare at the fast corner; setup gets 5 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5
