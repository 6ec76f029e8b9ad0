# ---------------------------------------------------------------------------
# config.mk : ORFS settings for btag_slice on ASAP7
# ---------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = btag_slice
export DESIGN_NICKNAME = btag_slice

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The flow reads the functional SDC with scan_en left free, so that the
# repair steps time the shift paths as well. Sign-off holds it by mode.
export SDC_FILE              = $(PROJECT_DIR)/constraints/btag_slice_func.sdc
export SCAN_EN_FREE          = 1
export ABC_CLOCK_PERIOD_IN_PS = 1039.6

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
export ASAP7_USE_VT = LVT SLVT

MACRO_NAMES = fakeram7_128x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Synthesis maps at SS; the later stages repair at SS and FF together.
# The fakeram views are typical only and serve both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ABC_AREA       = 0

export POST_SYNTH_TCL = $(FLOW_DIR)/synth.tcl

# ---------------------------------------------------------------------------
# Floorplan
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

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
