# ---------------------------------------------------------------------------
# config.mk : ORFS settings for the multiply-add stage trial
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = multiply_add_trial
export DESIGN_NICKNAME    = r7_trial
export VERILOG_FILES      = $(DESIGN_DIR)/multiply_add_trial.sv
export SDC_FILE           = $(DESIGN_DIR)/constraint.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = A_WIDTH $(A_WIDTH) B_WIDTH $(B_WIDTH) STAGES $(STAGES)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The slow libraries are used from synthesis on, so that every stage is
# mapped and timed at SS.
export CORNER         = WC
export ASAP7_USE_VT  ?= LVT SLVT
export ABC_AREA      ?= 0
export SYNTH_ARGS    ?= -noabc

# With no adder map, yosys builds the adder trees and carry logic itself
# instead of mapping onto the library's full and half adders.
export ADDER_MAP_FILE =

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export CORE_UTILIZATION  = 56
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60
export SKIP_REPORT_METRICS = 1
