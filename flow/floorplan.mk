# ---------------------------------------------------------------------------
# floorplan.mk : floorplan settings
# ---------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the core outline derived after synthesis.
-include $(CORE_OUTLINE)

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
