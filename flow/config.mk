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
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
