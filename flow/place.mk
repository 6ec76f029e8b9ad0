# ---------------------------------------------------------------------------
# place.mk : placement settings
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
