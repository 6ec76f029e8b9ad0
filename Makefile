# ---------------------------------------------------------------------------
# Makefile : btag_slice build through OpenROAD-flow-scripts
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
VARIANT   ?= base
RTL       ?= $(shell cat rtl/files.f)

WORK    := build/flow
RESULTS := $(WORK)/results/asap7/btag_slice/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/btag_slice/$(VARIANT)
LOGS    := $(WORK)/logs/asap7/btag_slice/$(VARIANT)

# The database that the checks and reports read
PLACED_ODB ?= $(RESULTS)/3_place.odb

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is
# given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(WORK) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  VERILOG_FILES="$(abspath $(RTL))"

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# ---------------------------------------------------------------------------
# Stage inputs by content
# ---------------------------------------------------------------------------
# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that holds the checksums of its inputs. The stamp is rewritten only
# when a checksum changes, and a stage is then run again.
STAMPS := $(RESULTS)/stamps

SYNTH_INPUTS     = rtl/files.f $(RTL) constraints/btag_slice_func.sdc flow/config.mk flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/setup.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
                   flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS     = flow/place.mk flow/scan_stitch.tcl flow/place.tcl
CTS_INPUTS       = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/btag_slice_func.sdc
ROUTE_INPUTS     = flow/route.mk flow/grt_pre.tcl constraints/btag_slice_func.sdc
ECO_INPUTS       = flow/eco.tcl flow/eco_clock.tcl flow/eco_swap.tcl constraints/btag_slice_func.sdc
ECO_ROUTE_INPUTS = flow/eco_route.tcl flow/eco_hold.tcl flow/eco_trial_route.tcl flow/eco_trial_wires.tcl \
                   flow/route_rounds.sh flow/eco_z0_route.tcl flow/eco_z0_ends.tcl \
                   flow/eco_z0_check.tcl flow/eco_drc.tcl flow/eco_supply.tcl eco/route_spots.py eco/def_patches.py

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)
INPUTS_eco_route = $(ECO_ROUTE_INPUTS)

.PHONY: FORCE
FORCE:

# The flow's routing layers for the checks
CHECK_ENV  = FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb MIN_ROUTING_LAYER=$(MIN_LAYER) MAX_ROUTING_LAYER=$(MAX_LAYER)
MIN_LAYER  = $(shell $(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p')
MAX_LAYER  = $(shell $(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

.PHONY: synth floorplan place cts grt route timing-eco final ci-place report-place picture check-constraints check-floorplan \
        check-floorplan-selftest check-constraints-selftest check-slvt check-slvt-selftest \
        early clean-flow

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@test -n "$(RTL)" || { echo "synth: no RTL files"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth

# ---------------------------------------------------------------------------
# Floorplan: outline, scan swap, pins, macros, taps, power grid
# ---------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------------
# Clock tree, routing, final database and GDS
# ---------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

# Detailed routing runs under jemalloc when the machine has it (package
# libjemalloc2): with the system allocator the router held 44.6 GB.
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib64/libjemalloc.so.2))

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(if $(JEMALLOC),,@echo "route: jemalloc not found, the router uses the system allocator")
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database: extraction, threshold-voltage swaps
# that change no wire, and with ECO_REROUTE=1 clock slew, setup and hold
# repair with buffers and every net routed again (flow/eco.tcl,
# eco_swap.tcl, eco_route.tcl); 'make timing-eco' then reports the slack of the
# result (flow/eco_report.tcl). Where the extraction shows no miss, the
# routed database passes unchanged.
# Its output takes the place of the flow's 6_1_fill.odb, which on this
# platform is a copy of 5_route.odb (no metal fill).
timing-eco: $(RESULTS)/6_1_fill.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report

# Where every wire is to stand, eco.tcl writes only its list of
# threshold-voltage swaps, and eco_swap.tcl makes them on 5_route.odb.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	rm -f $@ $(RESULTS)/5_4_eco_swaps.txt $(RESULTS)/5_4_eco_resized_nets.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $@ || test -f $(RESULTS)/5_4_eco_swaps.txt || { echo "eco: neither $@ nor its swap list written"; exit 1; }
	test -f $@ || $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	@test -f $@ || { echo "eco: $@ not written"; exit 1; }
	@test -f $(RESULTS)/5_4_eco_resized_nets.txt || { echo "eco: 5_4_eco_resized_nets.txt not written"; rm -f $@; exit 1; }

# Hold misses that the swaps leave get a delay buffer each (eco_hold.tcl),
# and only the nets that the buffers split, and those of a clock repeater
# that the trim put in a narrower outline, are routed, with every other
# wire held (flow/route_rounds.sh). A failed step takes the database away,
# so that make cannot take a half-repaired one for done.
HOLD_DIR = $(RESULTS)/eco_hold
# The hold route's rounds end at pass 13 of the router (run trim's route
# rounds ended clean by then).
HOLD_ROUTE_PASSES ?= 13
HOLD_ENV = ECO_TRIAL_DIR=$(CURDIR)/$(HOLD_DIR)

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/eco_route.sum
	LD_PRELOAD=$(JEMALLOC) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	@grep -q "^eco_route: wrote" $(LOGS)/5_5_eco_route.log || { echo "eco: $@ not written"; exit 1; }
	@rm -rf $(HOLD_DIR)
	$(HOLD_ENV) ECO_HOLD_PHASE=select $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_hold_select || { rm -f $@; exit 1; }
	@test -f $(HOLD_DIR)/none.txt || $(HOLD_ENV) ECO_HOLD_PHASE=edit $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_hold_edit || { rm -f $@; exit 1; }
	@test -f $(HOLD_DIR)/none.txt || $(MAKE) --no-print-directory hold-route || { rm -f $@; exit 1; }

# The route runs in the rounds of flow/route_rounds.sh, as the late
# change's does: each round after the first starts from the last spliced
# DEF and routes only the nets that the last markers name, with every
# other net held; the rule check around the routed nets runs in the check
# session (eco_drc.tcl, boxes around whole nets), and line ends at corner
# spacings are lengthened. The rounds of runs trim and clean instead
# released the held nets that the markers named and routed every changed
# net again from the patched DEF; on run clean's route their corner
# spacings did not fall (15, 11, 14, 19: runs/clean_base.rst section 3).
# Markers left after the last round are judged by the sign-off run.
RR_BASE = RR_DIR=$(CURDIR)/$(HOLD_DIR) RR_LOGS=$(CURDIR)/$(LOGS) RR_STEM=5_5_eco_hold \
          RR_FLOW=$(CURDIR)/flow RR_TOOLS=$(CURDIR)/eco RR_ENV='$(HOLD_ENV)' RR_ORFS='$(ORFS)' \
          RR_PRELOAD=$(JEMALLOC) RR_PASSES=$(HOLD_ROUTE_PASSES) RR_ROUNDS=$(ECO_ROUTE_ROUNDS) \
          RR_DRC_SCRIPT= RR_ENDS=1

.PHONY: hold-route
hold-route:
	$(RR_BASE) bash flow/route_rounds.sh
	test -f $(HOLD_DIR)/eco_z0.odb || { echo "hold-route: eco_z0.odb not written"; exit 1; }
	cp $(HOLD_DIR)/eco_z0.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_supply.tcl RUN_LOG_NAME_STEM=5_5_eco_supply

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report elapsed do-gds

report-place: $(RESULTS)/3_place.odb
	PLACED_ODB=$(CURDIR)/$< REPORT=$(CURDIR)/$(REPORTS)/place_timing.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

picture: $(PLACED_ODB)
	ODB_FILE=$(PLACED_ODB) DEF_FILE=$(REPORTS)/placed.def $(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	klayout -b -r scripts/layout_picture.py -rd def=$(REPORTS)/placed.def -rd png=$(REPORTS)/placed.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
ci-place: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-constraints check-floorplan check-slvt early PLACED_ODB=$(abspath $<)

check-constraints: $(PLACED_ODB)
	@for mode in flow func shift; do \
	  PLACED_ODB=$(abspath $(PLACED_ODB)) CHECK_MODE=$$mode $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    || exit 1; \
	done

check-floorplan: $(PLACED_ODB)
	$(CHECK_ENV) PLACED_ODB=$(PLACED_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-slvt: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) $(OPENROAD) scripts/slvt_share.tcl

# Each case damages the placed design in memory and names the failure that
# the check must report. A case passes only when the check exits with 1
# and prints that failure.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)
SLVT_CASES      = $(wildcard tests/cases/slvt_*.tcl)

define selftest
	@test -n "$(2)" || { echo "selftest: no cases"; exit 1; }
	@mkdir -p $(LOGS)
	@for case in $(2); do \
	  log=$(LOGS)/selftest_$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "selftest: $$case names no failure"; exit 1; }; \
	  $(CHECK_ENV) PLACED_ODB=$(PLACED_ODB) DAMAGE=$$case $(OPENROAD) $(1) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $$log; then \
	    echo "selftest: $$case rejected ($$expect)"; \
	  else \
	    echo "selftest: $$case NOT rejected as expected (exit $$status, see $$log)"; exit 1; \
	  fi; \
	done
endef

check-floorplan-selftest: $(PLACED_ODB)
	$(call selftest,scripts/check_floorplan.tcl,$(FLOORPLAN_CASES))

CONSTRAINT_CASES = $(wildcard tests/cases/constraints_*.tcl)

check-constraints-selftest: $(PLACED_ODB)
	@test -n "$(CONSTRAINT_CASES)" || { echo "selftest: no cases"; exit 1; }
	@for case in $(CONSTRAINT_CASES); do \
	  log=$(LOGS)/selftest_$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "selftest: $$case names no failure"; exit 1; }; \
	  PLACED_ODB=$(abspath $(PLACED_ODB)) CHECK_MODE=func DAMAGE=$(CURDIR)/$$case $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=selftest_$$(basename $$case .tcl) \
	    > /dev/null 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "selftest: $$case rejected ($$expect)"; \
	  else \
	    echo "selftest: $$case NOT rejected as expected (exit $$status, see $$log)"; exit 1; \
	  fi; \
	done

check-slvt-selftest: $(PLACED_ODB)
	$(call selftest,scripts/slvt_share.tcl,$(SLVT_CASES))

early: $(PLACED_ODB)
	signoff run signoff/btag_slice.toml --early $(PLACED_ODB)

clean-flow:
	rm -rf $(WORK)/results/asap7/btag_slice/$(VARIANT) $(REPORTS) $(LOGS) \
	  $(WORK)/objects/asap7/btag_slice/$(VARIANT)

# ---------------------------------------------------------------------------
# Sign-off: both revisions from a clean checkout to GDS, the command and the
# own scripts
# ---------------------------------------------------------------------------
FINAL_ODB := $(CURDIR)/$(RESULTS)/6_final.odb

SIGNOFF_SCRIPTS = check-constraints check-floorplan check-slvt four-state scan-flush fit-loop clock-tree \
                  clock-tree-selftest

.PHONY: signoff signoff-run signoff-scripts

# The ECO revision is built on the base's final database and judged even
# when the base is not signed off, so a miss of either revision fails.
signoff: final
	@$(MAKE) --no-print-directory signoff-run; run=$$?; \
	 $(MAKE) --no-print-directory signoff-scripts; scripts=$$?; \
	 $(MAKE) --no-print-directory eco-signoff; eco=$$?; \
	 echo "signoff: base run exit $$run, base scripts exit $$scripts, ECO exit $$eco"; \
	 test $$run -eq 0 && test $$scripts -eq 0 && test $$eco -eq 0

# A whole run writes its figures to runs/signoff.csv.
signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/btag_slice.toml --record -j $(NUM_CORES) --out build/signoff/btag_slice

# Every script runs, and the last line counts the misses.
signoff-scripts:
	@failed=0; for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff-scripts: $$step"; \
	  $(MAKE) --no-print-directory $$step PLACED_ODB=$(FINAL_ODB) || { echo "signoff-scripts: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff-scripts: $$failed failed"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# Scan shift simulation (Verilator)
# ---------------------------------------------------------------------------
.PHONY: scan-flush scan-flush-selftest

NETLIST ?= $(RESULTS)/6_final.v

scan-flush:
	NETLIST=$(abspath $(NETLIST)) scripts/scan_flush.sh

scan-flush-selftest:
	NETLIST=$(abspath $(NETLIST)) scripts/scan_flush.sh --self-test

# Netlist of a placed database, for the flush and its self-test in CI
$(RESULTS)/3_3_place_gp.v: $(RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD) scripts/write_netlist.tcl

ci-scan: $(RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory scan-flush scan-flush-selftest NETLIST=$<

# ---------------------------------------------------------------------------
# Clock tree targets at SS and FF
# ---------------------------------------------------------------------------
# One session for each corner, because with both corners loaded the
# arrivals mix. SPEF_SS and SPEF_FF name the sign-off extraction (by
# default that of the last whole run under build/signoff), and
# without them the parasitics are estimated.
.PHONY: clock-tree clock-tree-selftest

CLOCK_ODB   ?= $(RESULTS)/6_final.odb
SPEF_SS     ?= $(wildcard $(CURDIR)/build/signoff/btag_slice/parasitics/SS.spef)
SPEF_FF     ?= $(wildcard $(CURDIR)/build/signoff/btag_slice/parasitics/FF.spef)
corner_libs  = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
CLOCK_SS     = CORNER=ss LIB_FILES="$(call corner_libs,SLOW)" ODB=$(CLOCK_ODB)
CLOCK_FF     = CORNER=ff LIB_FILES="$(call corner_libs,FAST)" ODB=$(CLOCK_ODB)
CLOCK_CASES  = $(wildcard tests/cases/clock_*.tcl)

clock-tree: $(CLOCK_ODB)
	@status=0; \
	$(CLOCK_SS) SPEF=$(SPEF_SS) $(OPENROAD) scripts/clock_tree_check.tcl || status=1; \
	$(CLOCK_FF) SPEF=$(SPEF_FF) $(OPENROAD) scripts/clock_tree_check.tcl || status=1; \
	exit $$status

# Each case damages the tree in memory and runs at SS. A case counts only
# when its failure is absent from the undamaged run, so a target that the
# design already misses cannot stand in for the damage. A missing database
# must stop the check too.
clock-tree-selftest: $(CLOCK_ODB)
	@test -n "$(CLOCK_CASES)" || { echo "selftest: no cases"; exit 1; }
	@mkdir -p $(LOGS)
	@log=$(LOGS)/selftest_clock_missing_database.log; \
	$(CLOCK_SS) ODB=$(CLOCK_ODB).missing $(OPENROAD) scripts/clock_tree_check.tcl > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -qF "FAIL setup: missing file" $$log; then \
	  echo "selftest: missing database rejected"; \
	else \
	  echo "selftest: missing database NOT rejected (see $$log)"; exit 1; \
	fi
	@base=$(LOGS)/selftest_clock_undamaged.log; \
	$(CLOCK_SS) SPEF=$(SPEF_SS) $(OPENROAD) scripts/clock_tree_check.tcl > $$base 2>&1; \
	grep -q "^FIGURE clock_skew_ps_ss" $$base || { echo "selftest: the undamaged run did not finish (see $$base)"; exit 1; }; \
	for case in $(CLOCK_CASES); do \
	  log=$(LOGS)/selftest_$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "selftest: $$case names no failure"; exit 1; }; \
	  if grep -qF "$$expect" $$base; then \
	    echo "selftest: $$case shows nothing, the undamaged design fails the same way ($$expect)"; exit 1; \
	  fi; \
	  $(CLOCK_SS) SPEF=$(SPEF_SS) DAMAGE=$$case $(OPENROAD) scripts/clock_tree_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $$log; then \
	    echo "selftest: $$case rejected ($$expect)"; \
	  else \
	    echo "selftest: $$case NOT rejected as expected (exit $$status, see $$log)"; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Fit loop length
# ---------------------------------------------------------------------------
.PHONY: fit-loop fit-loop-selftest

fit-loop:
	python3 scripts/fit_loop_check.py

fit-loop-selftest:
	python3 scripts/fit_loop_check.py --self-test

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# 'make views' writes one folder for each revision under VIEWS_HOME and
# checks it. Each folder is made by a make of its own with REVISION set.
# Each corner's Liberty is written in an OpenROAD session of its own, since
# with several corners loaded every model takes the slow clock-to-output.
.PHONY: views views-revision views-check views-selftest

VIEW_REVISIONS := base eco
VIEWS_HOME     ?= build/views
VIEW_CORNERS   := ss tt ff

# Base revision: the flow's final database and the whole sign-off run
VIEW_ODB_base     ?= $(WORK)/results/asap7/btag_slice/base/6_final.odb
VIEW_GDS_base     ?= $(WORK)/results/asap7/btag_slice/base/6_final.gds
VIEW_NETLIST_base ?= $(WORK)/results/asap7/btag_slice/base/6_final.v
VIEW_SIGNOFF_base ?= build/signoff/btag_slice

# ECO revision: the z0 cut on the routed base and its own sign-off run
VIEW_ODB_eco      ?= $(WORK)/results/asap7/btag_slice/eco/6_final.odb
VIEW_GDS_eco      ?= $(WORK)/results/asap7/btag_slice/eco/6_final.gds
VIEW_NETLIST_eco  ?= $(WORK)/results/asap7/btag_slice/eco/6_final.v
VIEW_SIGNOFF_eco  ?= $(ECO_SIGNOFF_OUT)

# Sign-off's extraction for each corner. Set one empty to have the routed
# database extracted instead, which the record of the views must then say.
$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval \
  VIEW_SPEF_$(revision)_$(corner) ?= $$(VIEW_SIGNOFF_$(revision))/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef)))

# Every revision is written and checked, and a failure in one does not
# stop the other.
views:
	@failed=0; for revision in $(VIEW_REVISIONS); do \
	  $(MAKE) --no-print-directory views-revision REVISION=$$revision || { echo "views: $$revision failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "views: $$failed of $(words $(VIEW_REVISIONS)) revisions failed"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# One revision (REVISION=base or eco)
# ---------------------------------------------------------------------------
# VIEW_ESTIMATE (global_routing or placement) serves only a database that
# is not routed yet.
REVISION      ?= base
VIEWS         ?= $(VIEWS_HOME)/$(REVISION)
VIEW_ODB      ?= $(VIEW_ODB_$(REVISION))
VIEW_GDS      ?= $(VIEW_GDS_$(REVISION))
VIEW_NETLIST  ?= $(VIEW_NETLIST_$(REVISION))
VIEW_ESTIMATE ?=

orfs_value    = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
VIEW_LIBS_ss  = $(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)
VIEW_LIBS_tt  = $(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)
VIEW_LIBS_ff  = $(call orfs_value,BC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)
VIEW_LEFS     = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
VIEW_SPEF_ss  = $(VIEW_SPEF_$(REVISION)_ss)
VIEW_SPEF_tt  = $(VIEW_SPEF_$(REVISION)_tt)
VIEW_SPEF_ff  = $(VIEW_SPEF_$(REVISION)_ff)

VIEW_FILES = $(addprefix $(VIEWS)/btag_slice,.gds .lef .v _func.sdc _shift.sdc \
               _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)

# The check compares every copied view with the file that it came from.
VIEW_SOURCES = btag_slice.gds=$(VIEW_GDS) btag_slice.v=$(VIEW_NETLIST) \
               btag_slice_func.sdc=constraints/btag_slice_func.sdc \
               btag_slice_shift.sdc=constraints/btag_slice_shift.sdc \
               $(foreach corner,$(VIEW_CORNERS),$(if $(VIEW_SPEF_$(corner)),btag_slice_$(corner).spef=$(VIEW_SPEF_$(corner))))

VIEW_CHECK_ENV = REVISION=$(REVISION) VIEW_SOURCES="$(VIEW_SOURCES)" \
                 TECH_LEF=$(call orfs_value,TECH_LEF) VIEW_TOP=tests/cases/views_top.v

views-revision: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check

# LEF and Liberty in the test top, then each SDC on the netlist
views-check:
	@status=0; \
	VIEWS=$(VIEWS) $(VIEW_CHECK_ENV) $(OPENROAD) scripts/check_views.tcl || status=1; \
	for mode in func shift; do \
	  VIEWS=$(VIEWS) VIEW_MODE=$$mode LEF_FILES="$(VIEW_LEFS)" LIB_FILES="$(VIEW_LIBS_ss)" \
	    $(OPENROAD) scripts/check_view_sdc.tcl || status=1; \
	done; \
	exit $$status

# The final stage writes its database and netlist before the GDS, so the
# GDS stands for all three here.
$(VIEWS)/btag_slice.gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/btag_slice.v: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $(VIEW_NETLIST) $@

$(VIEWS)/btag_slice_%.sdc: constraints/btag_slice_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/btag_slice.lef: $(VIEW_GDS) scripts/write_views.tcl
	VIEW=lef VIEW_ODB=$(VIEW_ODB) VIEWS=$(VIEWS) $(OPENROAD) scripts/write_views.tcl

.SECONDEXPANSION:
$(VIEWS)/btag_slice_%.lib $(VIEWS)/btag_slice_%.spef: $(VIEW_GDS) $$(VIEW_SPEF_$$*) constraints/btag_slice_func.sdc \
                                                      scripts/write_views.tcl
	VIEW=$* VIEW_ODB=$(VIEW_ODB) VIEWS=$(VIEWS) LIB_FILES="$(VIEW_LIBS_$*)" SPEF="$(VIEW_SPEF_$*)" \
	  ESTIMATE="$(VIEW_ESTIMATE)" FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/write_views.tcl

# ---------------------------------------------------------------------------
# Self-test of the view checks
# ---------------------------------------------------------------------------
# Each case damages a copy of one revision's views and names the failure
# that the check must report. The copy links every file to the views, and
# a case replaces a file before it writes, so the views stay untouched. The
# undamaged views must pass, and a case counts only when its failure is
# absent from them.
VIEW_CASES = $(wildcard tests/cases/views_*.tcl)

views-selftest:
	@test -n "$(VIEW_CASES)" || { echo "selftest: no cases"; exit 1; }
	@test -d $(VIEWS) || { echo "selftest: $(VIEWS) not found, run make views first"; exit 1; }
	@mkdir -p $(VIEWS_HOME)/selftest
	@base=$(VIEWS_HOME)/selftest/undamaged_$(REVISION).log; \
	$(MAKE) --no-print-directory views-check > $$base 2>&1 || { echo "selftest: the undamaged views fail (see $$base)"; exit 1; }; \
	for case in $(VIEW_CASES); do \
	  name=$$(basename $$case .tcl); \
	  copy=$(VIEWS_HOME)/selftest/$$name; \
	  log=$(VIEWS_HOME)/selftest/$$name.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "selftest: $$case names no failure"; exit 1; }; \
	  if grep -qF "$$expect" $$base; then \
	    echo "selftest: $$case shows nothing, the undamaged views fail the same way ($$expect)"; exit 1; \
	  fi; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $$copy/; done; \
	  VIEWS=$$copy $(OPENROAD) $$case > $$log 2>&1 || { echo "selftest: $$case did not run (see $$log)"; exit 1; }; \
	  $(MAKE) --no-print-directory views-check VIEWS=$$copy >> $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "selftest: $$case rejected ($$expect)"; \
	  else \
	    echo "selftest: $$case NOT rejected as expected (exit $$status, see $$log)"; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Four-state reset check (Icarus)
# ---------------------------------------------------------------------------
.PHONY: four-state four-state-selftest

four-state:
	scripts/four_state_check.sh

four-state-selftest:
	scripts/four_state_check.sh --self-test

# ---------------------------------------------------------------------------
# Fitted-pair figure against a damaged design (Verilator)
# ---------------------------------------------------------------------------
.PHONY: pair-figure-selftest

pair-figure-selftest:
	scripts/pair_figure_selftest.sh

# ---------------------------------------------------------------------------
# Marker release of the held-wire routes on written cases
# ---------------------------------------------------------------------------
.PHONY: route-spots-selftest

# The nets and keep-outs of the route rounds (eco/route_spots.py)
route-spots-selftest:
	scripts/route_spots_selftest.sh build/selftest_route_spots

# ---------------------------------------------------------------------------
# Continuous integration: the README's test command
# ---------------------------------------------------------------------------
.PHONY: ci ci-model ci-scan

ci-model:
	python3 tests/model/test_model.py

# Every part runs beside the others as its own counted step, with its log in
# CI_LOGS. A part starts when the part that it follows has passed and its
# threads fit within CI_THREADS, the size of the CI machine. The threads
# column must match what the part's command uses. Parts are tried in the
# order of the table, so the longest come first.
CI_THREADS := 15
CI_LOGS    := build/ci/logs

CI_MAKE     = $(MAKE) --no-print-directory
CI_ODB      = $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
CI_NETLIST  = $(CURDIR)/$(RESULTS)/3_3_place_gp.v
CI_SIGNOFF  = signoff run signoff/btag_slice.toml
CI_ECO      = signoff run signoff/btag_slice_eco.toml

# The checks read the placed database by its absolute path, which no rule
# builds, so NUM_CORES=1 sets only their own OpenROAD sessions and never
# reaches placement.
CI_CHECK    = PLACED_ODB=$(CI_ODB) NUM_CORES=1

# Floorplan self-test, one part per case
CI_FLOORPLAN_PARTS = $(or $(patsubst tests/cases/%.tcl,selftest-%,$(FLOORPLAN_CASES)),check-floorplan-selftest)

# part                           threads  after
CI_PARTS = \
  place-gp                       8        -         \
  signoff-mutants                4        -         \
  eco-rtl                        1        -         \
  eco-mutants                    4        eco-rtl   \
  signoff-bench                  1        -         \
  signoff-coverage               1        -         \
  fit-loop-selftest              1        -         \
  fit-loop                       1        -         \
  four-state                     1        -         \
  four-state-selftest            1        -         \
  ci-model                       1        -         \
  pair-figure-selftest           2        -         \
  route-spots-selftest           1        -         \
  eco-bench                      1        eco-rtl   \
  eco-coverage                   1        eco-rtl   \
  eco-four-state                 1        eco-rtl   \
  eco-four-state-selftest        1        eco-rtl   \
  scan-flush-selftest            4        place-gp  \
  scan-flush                     4        place-gp  \
  early                          4        place-gp  \
  $(foreach part,$(CI_FLOORPLAN_PARTS),$(part) 1 place-gp) \
  check-constraints              1        place-gp  \
  check-constraints-selftest     1        place-gp  \
  check-floorplan                1        place-gp  \
  check-slvt                     1        place-gp  \
  check-slvt-selftest            1        place-gp

# Flow through global placement, with the placed netlist for the flush
CI_COMMAND_place-gp                   = $(CI_MAKE) $(RESULTS)/3_3_place_gp.v

# Function groups of the sign-off command
CI_COMMAND_signoff-mutants            = $(CI_SIGNOFF) -j 4 --only mutants --out build/ci/mutants
CI_COMMAND_signoff-bench              = $(CI_SIGNOFF) -j 1 --only lock,design,bench --out build/ci/bench
CI_COMMAND_signoff-coverage           = $(CI_SIGNOFF) -j 1 --only coverage --out build/ci/coverage

# ECO revision on the patched copy that eco-rtl writes once for all its
# parts
CI_COMMAND_eco-rtl                    = $(CI_MAKE) eco-rtl
CI_COMMAND_eco-mutants                = $(CI_ECO) -j 4 --only mutants --out build/ci/eco_mutants
CI_COMMAND_eco-bench                  = $(CI_ECO) -j 1 --only lock,design,bench --out build/ci/eco_bench
CI_COMMAND_eco-coverage               = $(CI_ECO) -j 1 --only coverage --out build/ci/eco_coverage
CI_COMMAND_eco-four-state             = $(CI_MAKE) eco-four-state
CI_COMMAND_eco-four-state-selftest    = $(CI_MAKE) eco-four-state-selftest

# Checks on the sources
CI_COMMAND_ci-model                   = $(CI_MAKE) ci-model
CI_COMMAND_four-state                 = $(CI_MAKE) four-state
CI_COMMAND_four-state-selftest        = $(CI_MAKE) four-state-selftest
CI_COMMAND_fit-loop                   = $(CI_MAKE) fit-loop
CI_COMMAND_fit-loop-selftest          = $(CI_MAKE) fit-loop-selftest
CI_COMMAND_pair-figure-selftest       = $(CI_MAKE) pair-figure-selftest
CI_COMMAND_route-spots-selftest       = $(CI_MAKE) route-spots-selftest

# Checks on the placed design. scan_flush.sh sets its own 4 threads.
CI_COMMAND_scan-flush                 = $(CI_MAKE) scan-flush NETLIST=$(CI_NETLIST)
CI_COMMAND_scan-flush-selftest        = $(CI_MAKE) scan-flush-selftest NETLIST=$(CI_NETLIST)
CI_COMMAND_early                      = $(CI_SIGNOFF) -j 4 --early $(CI_ODB)
CI_COMMAND_check-constraints          = $(CI_MAKE) check-constraints $(CI_CHECK)
CI_COMMAND_check-floorplan            = $(CI_MAKE) check-floorplan $(CI_CHECK)
CI_COMMAND_check-slvt                 = $(CI_MAKE) check-slvt $(CI_CHECK)
CI_COMMAND_check-constraints-selftest = $(CI_MAKE) check-constraints-selftest $(CI_CHECK)
CI_COMMAND_check-slvt-selftest        = $(CI_MAKE) check-slvt-selftest $(CI_CHECK)
CI_COMMAND_check-floorplan-selftest   = $(CI_MAKE) check-floorplan-selftest $(CI_CHECK)
$(foreach part,$(filter selftest-%,$(CI_FLOORPLAN_PARTS)),$(eval \
  CI_COMMAND_$(part) = $$(CI_MAKE) check-floorplan-selftest $$(CI_CHECK) FLOORPLAN_CASES=tests/cases/$(part:selftest-%=%).tcl))

# A part's command can be replaced on the command line, for example
# 'make ci CI_COMMAND_fit-loop=false'.
ci-part-%:
	$(if $(CI_COMMAND_$*),,$(error ci: part $* has no command))
	$(CI_COMMAND_$*)

# Every part is counted, and the last line gives the count in the plain
# form that CI reads. The make program is passed by a variable of its own,
# so that 'make -n ci' lists the parts and starts none.
CI_MAKE_PROGRAM := $(MAKE)

ci:
	@MAKE="$(CI_MAKE_PROGRAM)" scripts/ci_parallel.sh $(CI_THREADS) $(CI_LOGS) $(CI_PARTS)

# Functional ECO: patched RTL copy, its synthesis and checks
include eco/eco.mk
