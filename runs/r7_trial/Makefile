# ---------------------------------------------------------------------------
# Makefile : rerun the multiply-add stage trial through placement
# ---------------------------------------------------------------------------

WORK_HOME ?= $(abspath ../../build/r7_trial)
NUM_CORES ?= 1

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set)
endif

# ---------------------------------------------------------------------------
# Cases: A width, B width, stages
# ---------------------------------------------------------------------------
CASE_14x12_1 = 14 12 1
CASE_16x16_1 = 16 16 1
CASE_18x18_1 = 18 18 1
CASE_14x12_2 = 14 12 2
CASE_26x14_2 = 26 14 2
CASE_26x14_1 = 26 14 1

CASES = 14x12_1 16x16_1 18x18_1 14x12_2 26x14_2 26x14_1

# ---------------------------------------------------------------------------
# Synthesis settings
# ---------------------------------------------------------------------------
SETTING_lvt_slvt_speed     = ASAP7_USE_VT="LVT SLVT"     ABC_AREA=0
SETTING_lvt_rvt_slvt_speed = ASAP7_USE_VT="LVT RVT SLVT" ABC_AREA=0
SETTING_lvt_slvt_area      = ASAP7_USE_VT="LVT SLVT"     ABC_AREA=1
SETTING_lvt_rvt_slvt_area  = ASAP7_USE_VT="LVT RVT SLVT" ABC_AREA=1

SETTING_lvt_speed          = ASAP7_USE_VT="LVT"          ABC_AREA=0
SETTING_lvt_area           = ASAP7_USE_VT="LVT"          ABC_AREA=1

SETTINGS = lvt_slvt_speed lvt_rvt_slvt_speed lvt_slvt_area lvt_rvt_slvt_area lvt_speed lvt_area

# multiplier mapping: Booth, Booth with adder trees, adder trees alone
SETTING_lvt_slvt_speed_booth      = ASAP7_USE_VT="LVT SLVT" ABC_AREA=0 SYNTH_ARGS="-noabc -booth"
SETTING_lvt_slvt_speed_booth_tree = ASAP7_USE_VT="LVT SLVT" ABC_AREA=0 SYNTH_ARGS="-noabc -booth -arith_tree"
SETTING_lvt_slvt_speed_tree       = ASAP7_USE_VT="LVT SLVT" ABC_AREA=0 SYNTH_ARGS="-noabc -arith_tree"

MAPPING_VARIANTS = $(foreach case,16x16_1 18x18_1,$(foreach mapping,booth booth_tree tree,$(case)-lvt_slvt_speed_$(mapping)))

# DFFHQx4 has no scan twin, and the platform sets this list with '=', so it is
# given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
VARIANTS = $(foreach case,$(CASES),$(foreach setting,$(SETTINGS),$(case)-$(setting)))
RESULTS  = $(WORK_HOME)/results/asap7/r7_trial
REPORTS  = $(WORK_HOME)/reports/asap7/r7_trial

case_of    = $(word 1,$(subst -, ,$1))
setting_of = $(word 2,$(subst -, ,$1))

# The flow's stage rules break under a parallel make, so each run is serial
# and runs go side by side, one thread each.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  FLOW_VARIANT=$* \
  A_WIDTH=$(word 1,$(CASE_$(call case_of,$*))) \
  B_WIDTH=$(word 2,$(CASE_$(call case_of,$*))) \
  STAGES=$(word 3,$(CASE_$(call case_of,$*))) \
  $(SETTING_$(call setting_of,$*))

.SECONDARY:
.PHONY: all mapping summary clean
all: $(VARIANTS:%=$(REPORTS)/%/stage.txt)
	$(MAKE) --no-print-directory summary

mapping: $(MAPPING_VARIANTS:%=$(REPORTS)/%/stage.txt)
	$(MAKE) --no-print-directory summary

$(RESULTS)/%/3_place.odb:
	$(ORFS) place

$(REPORTS)/%/stage.txt: $(RESULTS)/%/3_place.odb stage_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/stage_report.tcl RUN_LOG_NAME_STEM=stage_report

summary:
	@cat $(sort $(wildcard $(REPORTS)/*/stage.txt))

clean:
	rm -rf $(WORK_HOME)
