# ---------------------------------------------------------------------------
# synth.mk : synthesis settings
# ---------------------------------------------------------------------------

export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ABC_AREA       = 0

export POST_SYNTH_TCL = $(FLOW_DIR)/synth.tcl
