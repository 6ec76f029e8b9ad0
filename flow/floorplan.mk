# ---------------------------------------------------------------------------
# floorplan.mk : floorplan settings
# ---------------------------------------------------------------------------

# Outline at RTL freeze (doc/plan.rst, section 7)
export DIE_AREA  = 0 0 287.010 179.280
export CORE_AREA = 3.456 2.160 283.554 177.120

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Rows are cut 2 um around each macro, which is also the gap between the
# back-to-back banks A1 and B0.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
