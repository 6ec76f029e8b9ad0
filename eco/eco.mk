# ---------------------------------------------------------------------------
# eco.mk : z0 cut RTL copy, layout, checks and sign-off
# ---------------------------------------------------------------------------

ECO_TREE    ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-synth eco-function eco-count eco-signoff eco-signoff-run eco-scripts \
        eco-four-state eco-four-state-selftest eco-fit-loop eco-scan-flush eco-check-slvt \
        eco-clock-tree eco-clock-tree-selftest

# ---------------------------------------------------------------------------
# Patched copy of rtl/ and tb/
# ---------------------------------------------------------------------------
# The copy is made afresh on every call. Each patch must apply with its
# context exact (no fuzz). One that does not stops the target and removes
# the copy, so that no half-patched tree is left for a later step.
eco-rtl:
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: no patch found"; exit 1; }
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb
	@mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-rtl: applying $$patch"; \
	  if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	         -p1 -d $(ECO_TREE) -i "$$(realpath $$patch)"; then \
	    rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb; \
	    echo "eco-rtl: $$patch does not apply"; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Synthesis of the copy as its own flow variant
# ---------------------------------------------------------------------------
# Same settings and scripts as the base, with the RTL taken from the copy.
# Its netlist is $(WORK)/results/asap7/btag_slice/eco/1_2_yosys.v.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth VARIANT=eco \
	  RTL="$$(sed 's|^|$(ECO_TREE)/|' $(ECO_TREE)/rtl/files.f | tr '\n' ' ')"

# ---------------------------------------------------------------------------
# Function groups of the ECO's sign-off configuration
# ---------------------------------------------------------------------------
# The patched bench, its coverage and the mutants of the patched RTL, each
# group with its own folder, since a run empties its folder.
ECO_SIGNOFF = signoff run signoff/btag_slice_eco.toml

eco-function: eco-rtl
	@failed=0; for group in lock,design,bench coverage mutants; do \
	  $(ECO_SIGNOFF) -j 4 --only $$group --out build/eco_function/$${group##*,} || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# ---------------------------------------------------------------------------
# Cells in the changed register cones, base against ECO synthesis
# ---------------------------------------------------------------------------
# The registers whose next state the patch changes: the cut register and
# stage_valid[2] of each lane, the low readback byte of the four queue
# pushes, and the window.
ECO_BASE_NETLIST ?= $(WORK)/results/asap7/btag_slice/base/1_2_yosys.v
ECO_NETLIST      ?= $(WORK)/results/asap7/btag_slice/eco/1_2_yosys.v

eco_comma        := ,
eco_empty        :=
eco_space        := $(eco_empty) $(eco_empty)
ECO_PUSH_BITS    := $(shell for word in 0 32 64 96; do for bit in 0 1 2 3 4 5 6 7; do echo $$((word + bit)); done; done)
ECO_CFG_CONE     := $(subst $(eco_space),$(eco_comma),$(patsubst %,u_cfg.push_word[%]$$*,$(ECO_PUSH_BITS)) u_cfg.z0_window*)
ECO_LIBERTY       = $(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)

eco-count:
	@test -f $(ECO_BASE_NETLIST) || { echo "eco-count: $(ECO_BASE_NETLIST) not found"; exit 1; }
	@test -f $(ECO_NETLIST) || { echo "eco-count: $(ECO_NETLIST) not found"; exit 1; }
	@mkdir -p $(ECO_TREE)/count
	yosys -q -l $(ECO_TREE)/count/base.log \
	  -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(ECO_BASE_NETLIST); write_json $(ECO_TREE)/count/base.json"
	yosys -q -l $(ECO_TREE)/count/eco.log \
	  -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(ECO_NETLIST); write_json $(ECO_TREE)/count/eco.json"
	python3 eco/cone_count.py $(ECO_TREE)/count/base.json $(ECO_TREE)/count/eco.json \
	  --cone lane0 'u_lane0.stage_valid[2]$$*,u_lane0.z0_reject_q*' --cone lane1 'u_lane1.stage_valid[2]$$*,u_lane1.z0_reject_q*' \
	  --cone cfg '$(ECO_CFG_CONE)'

# ---------------------------------------------------------------------------
# Layout of the ECO on the routed base
# ---------------------------------------------------------------------------
# ECO_BASE_ODB names the base's final database, and the base's SDC is taken
# from beside it. The stages write to ECO_LAYOUT, and the result is flow
# variant eco (6_final.odb, .v and .gds), which signoff/btag_slice_eco.toml
# reads.
ECO_BASE_ODB ?= $(WORK)/results/asap7/btag_slice/base/6_final.odb
ECO_BASE_SDC ?= $(patsubst %.odb,%.sdc,$(ECO_BASE_ODB))
ECO_LAYOUT   ?= build/eco_z0
ECO_RESULTS  := $(WORK)/results/asap7/btag_slice/eco
LOGS_ECO     := $(WORK)/logs/asap7/btag_slice/eco
ECO_GUARDS   := $(foreach word,0 32 64 96,u_cfg.push_word[$(word):$(shell echo $$(($(word) + 7)))]=u_cfg.push_word[$(shell echo $$(($(word) + 16))):$(shell echo $$(($(word) + 31)))]:0x8015)
ECO_PUSH_REGISTERS := $(foreach bit,$(ECO_PUSH_BITS),'u_cfg.push_word[$(bit)]$$*')
ECO_LANE_REGISTERS := $(foreach lane,0 1,'u_lane$(lane).stage_valid[2]$$*' 'u_lane$(lane).z0_reject_q*')

# The stages run at a pinned thread count, since the router's result
# depends on it: 6 since run eco_rounds, which ran beside a base build
# at 8 (8 from run eco_tile to run eco_ends, 4 before).
ECO_THREADS ?= 6

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"

# The rule check after each splice: eco_drc.tcl's boxes around whole nets
# serve the hold route's few nets, but on the ECO's 611 routed nets one
# such session passed 35 GB after 36 minutes (runs/eco_z0.rst section 14).
# The ECO's check (flow/eco_z0_drc.tcl) takes only the checker's tiles
# that routed shapes touch, in its own session after eco_z0_check.tcl,
# which then skips its own check. ECO_DRC_CHECK=0 leaves it out.
ECO_DRC_CHECK ?= 1

# The base's sign-off extraction at SS ranks the clock leaves for the new
# flops (flow/eco_z0_edit.tcl); without it the edit stage estimates them.
# It is made from the base's final database, so it is no prerequisite of
# its own.
ECO_BASE_SPEF_SS ?= $(wildcard $(CURDIR)/build/signoff/btag_slice/parasitics/SS.spef)
ECO_BASE_SPEF_FF ?= $(wildcard $(CURDIR)/build/signoff/btag_slice/parasitics/FF.spef)

ECO_STAGE_ENV = ECO_DRC_CHECK=0 ECO_BASE_SPEF_SS=$(ECO_BASE_SPEF_SS) \
                ECO_Z0_DIR=$(CURDIR)/$(ECO_LAYOUT) ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) \
                ECO_Z0_PATCH=$(CURDIR)/$(ECO_LAYOUT)/patch.txt ECO_TRIAL_DIR=$(CURDIR)/$(ECO_LAYOUT)

.PHONY: eco eco-layout eco-timing

eco: eco-layout

eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_LAYOUT)/base.v: $(ECO_BASE_ODB) flow/eco_z0_netlist.tcl
	@mkdir -p $(ECO_LAYOUT)
	$(ECO_STAGE_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_netlist.tcl RUN_LOG_NAME_STEM=eco_z0_netlist

# Cells of the changed registers' cones, proved by z3 (Debian package z3).
# The ECO synthesis is brought up to date with eco/rtl.patch first; its
# stamps hold checksums, so an unchanged patch costs no new run.
$(ECO_LAYOUT)/patch.txt: $(ECO_LAYOUT)/base.v eco/cone_patch.py $(ECO_PATCHES)
	$(MAKE) --no-print-directory eco-synth
	@test -f $(ECO_NETLIST) || { echo "eco-layout: $(ECO_NETLIST) not found"; exit 1; }
	python3 eco/cone_patch.py $(ECO_LAYOUT)/base.v $(ECO_NETLIST) \
	  --locations $(ECO_LAYOUT)/base_places.txt --liberty $(ECO_LIBERTY) \
	  $(addprefix --register ,$(ECO_LANE_REGISTERS)) \
	  $(addprefix --register ,$(ECO_PUSH_REGISTERS)) --register 'u_cfg.z0_window*' \
	  $(addprefix --guard ,$(ECO_GUARDS)) --output $@.partial
	mv $@.partial $@

$(ECO_LAYOUT)/patched.def: $(ECO_LAYOUT)/patch.txt flow/eco_z0_edit.tcl
	rm -f $@
	$(ECO_STAGE_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_edit.tcl RUN_LOG_NAME_STEM=eco_z0_edit
	@test -f $@ || { echo "eco-layout: $@ not written"; exit 1; }

# Route of the held-wire method (flow/eco_trial_route.tcl), and the check
# that every held wire stands (eco_z0_check.tcl). The detailed route ends
# with pass 8 (counted from 0), ahead of the stubborn-tile passes. The
# markers left lie against held wires, which the router cannot move: a
# stubborn-tile pass covered the whole die for over 12 minutes without
# removing one (runs/eco_z0.rst), and on run trim's base pass 9, a
# stubborn-tile pass, took 20 minutes to go from 87 markers to 79 (runs/eco_z0.rst section 14).
ECO_ROUTE_PASSES ?= 8

# The first round routes the changed nets from the patched DEF with every
# other net held (flow/eco_z0_route.tcl, which adds keep-outs beside the
# clock trunk to flow/eco_trial_route.tcl). Where the router ends clean,
# the spliced database is checked (eco_z0_check.tcl) and, unless
# ECO_DRC_CHECK is 0, the router's rule check runs on the tiles that the
# routed nets touch (eco_z0_drc.tcl), since the held-wire session's router
# judges no corner spacing against held wires. The markers of either name
# the nets for the next round (eco/route_spots.py): each later round starts
# from the last spliced DEF, in a folder of its own (round_N), routes only
# those nets with everything else held, the earlier rounds' routes too, and
# keeps every routed net out of the boxes of all earlier markers. The
# rounds of runs eco_trim and eco_tile instead released the held nets that
# the markers named and routed every changed net again from the patched
# DEF; their markers against held wires did not fall from round to round
# (runs/eco_z0.rst section 15). Nets of the base routed in a later round
# are added to released_nets.txt, which eco_z0_check.tcl counts as routed
# anew. The rounds end at 0 markers, when no net is left to send, or after
# ECO_ROUTE_ROUNDS.
ECO_ROUTE_ROUNDS ?= 5

# After each rule check that finds corner spacings, the routed nets' line
# ends at those markers are lengthened (flow/eco_z0_ends.tcl, patches
# added to the spliced DEF by eco/def_patches.py), and the check and the
# rule check run again before the markers name the next round's nets.
# ECO_ENDS=0 leaves this step out.
ECO_ENDS ?= 1

# The rounds are flow/route_rounds.sh's, which the base's hold route also
# runs.
ECO_RR = RR_DIR=$(CURDIR)/$(ECO_LAYOUT) RR_LOGS=$(CURDIR)/$(LOGS_ECO) RR_STEM=eco_z0 \
         RR_FLOW=$(CURDIR)/flow RR_TOOLS=$(CURDIR)/eco RR_ENV='$(ECO_STAGE_ENV)' RR_ORFS='$(ECO_ORFS)' \
         RR_PRELOAD=$(JEMALLOC) RR_PASSES=$(ECO_ROUTE_PASSES) RR_ROUNDS=$(ECO_ROUTE_ROUNDS) \
         RR_DRC_SCRIPT=$(if $(filter 0,$(ECO_DRC_CHECK)),none,eco_z0_drc.tcl) RR_ENDS=$(ECO_ENDS)

$(ECO_LAYOUT)/spliced.def: $(ECO_LAYOUT)/patched.def flow/route_rounds.sh eco/route_spots.py flow/eco_z0_route.tcl \
                           flow/eco_trial_route.tcl flow/eco_z0_check.tcl flow/eco_drc.tcl flow/eco_z0_drc.tcl \
                           flow/eco_z0_ends.tcl eco/def_patches.py
	$(ECO_RR) bash flow/route_rounds.sh || { rm -f $@; exit 1; }
	@test -f $@ || { echo "eco-layout: $@ not written"; exit 1; }

# The last round's check wrote eco_z0.odb where the router ended clean;
# otherwise the check runs here. The DEF round trip drops the global
# connection rules, so supply pins are connected again (flow/eco_supply.tcl).
# Threshold-voltage swaps then mend setup and hold misses of the routed
# result without moving a wire (flow/eco_z0_vt.tcl). A failed step takes
# the database away.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT)/spliced.def flow/eco_z0_check.tcl flow/eco_supply.tcl flow/eco_z0_vt.tcl
	test -f $(ECO_LAYOUT)/eco_z0.odb || \
	  $(ECO_STAGE_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_check.tcl RUN_LOG_NAME_STEM=eco_z0_check
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_LAYOUT)/eco_z0.odb $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_supply.tcl RUN_LOG_NAME_STEM=eco_z0_supply || { rm -f $@; exit 1; }
	rm -f $(ECO_LAYOUT)/vt_swaps.txt
	$(ECO_STAGE_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_vt.tcl RUN_LOG_NAME_STEM=eco_z0_vt || { rm -f $@; exit 1; }
	@grep -q "^eco_z0_vt: wrote" $(LOGS_ECO)/eco_z0_vt.log || { rm -f $@; echo "eco-layout: threshold-voltage stage did not end"; exit 1; }
	$(ECO_STAGE_ENV) ECO_VT_PHASE=apply $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_vt.tcl \
	  RUN_LOG_NAME_STEM=eco_z0_vt_apply || { rm -f $@; exit 1; }
	@grep -q "^eco_z0_vt: applied" $(LOGS_ECO)/eco_z0_vt_apply.log || { rm -f $@; echo "eco-layout: swaps not applied"; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Slack of the read stages and free sites beside them, before (the base
# with its sign-off SPEF in ECO_BASE_SPEF_SS and _FF) and after (the ECO,
# extracted once)

eco-timing: $(ECO_RESULTS)/6_final.odb
	@for corner in ss ff; do \
	  spef=$$(test $$corner = ss && echo "$(ECO_BASE_SPEF_SS)" || echo "$(ECO_BASE_SPEF_FF)"); \
	  $(ECO_STAGE_ENV) ECO_Z0_LABEL=base ECO_Z0_CORNER=$$corner ECO_Z0_ODB=$(abspath $(ECO_BASE_ODB)) ECO_Z0_SPEF=$$spef \
	    $(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_timing.tcl RUN_LOG_NAME_STEM=eco_z0_timing_base_$$corner || exit 1; \
	done
	@for corner in ss ff; do \
	  $(ECO_STAGE_ENV) ECO_Z0_LABEL=eco ECO_Z0_CORNER=$$corner ECO_Z0_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
	    $(ECO_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco_z0_timing.tcl RUN_LOG_NAME_STEM=eco_z0_timing_eco_$$corner || exit 1; \
	done

# ---------------------------------------------------------------------------
# Own checks of the ECO revision
# ---------------------------------------------------------------------------
# The RTL checks read the patched copy as it stands, so that CI can run
# them beside the bench. eco-scripts makes the copy afresh first.
ECO_FINAL_ODB     := $(CURDIR)/$(ECO_RESULTS)/6_final.odb
ECO_FINAL_NETLIST := $(CURDIR)/$(ECO_RESULTS)/6_final.v
ECO_SIGNOFF_OUT   := build/signoff/btag_slice_eco
ECO_LOGS          := $(WORK)/logs/asap7/btag_slice/eco
ECO_SPEF_SS       ?= $(wildcard $(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/SS.spef)
ECO_SPEF_FF       ?= $(wildcard $(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/FF.spef)

eco-four-state:
	ECO_TREE=$(ECO_TREE) scripts/four_state_check.sh --eco

eco-four-state-selftest:
	ECO_TREE=$(ECO_TREE) scripts/four_state_check.sh --eco --self-test

eco-fit-loop:
	python3 scripts/fit_loop_check.py --rtl $(ECO_TREE)/rtl

eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_FINAL_NETLIST) SCAN_OUT=$(CURDIR)/build/scan_eco

eco-check-slvt:
	$(MAKE) --no-print-directory check-slvt PLACED_ODB=$(ECO_FINAL_ODB)

# Without the ECO's sign-off extraction the parasitics are estimated, and
# the check says so.
eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree LOGS=$(ECO_LOGS) CLOCK_ODB=$(ECO_FINAL_ODB) \
	  SPEF_SS=$(ECO_SPEF_SS) SPEF_FF=$(ECO_SPEF_FF)

eco-clock-tree-selftest:
	$(MAKE) --no-print-directory clock-tree-selftest LOGS=$(ECO_LOGS) CLOCK_ODB=$(ECO_FINAL_ODB) \
	  SPEF_SS=$(ECO_SPEF_SS) SPEF_FF=$(ECO_SPEF_FF)

ECO_SCRIPTS = eco-four-state eco-four-state-selftest eco-fit-loop eco-scan-flush eco-check-slvt \
              eco-clock-tree eco-clock-tree-selftest

# Every script runs, and the last line counts the misses.
eco-scripts: eco-rtl
	@failed=0; for step in $(ECO_SCRIPTS); do \
	  echo "eco-scripts: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "eco-scripts: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "eco-scripts: $$failed failed"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# Sign-off of the ECO revision
# ---------------------------------------------------------------------------
# 'make signoff' calls eco-signoff after the base's run and scripts,
# whatever their result. The ECO is synthesised and laid out on the base's
# final database, and then the command and the own scripts run. A layout
# that fails stops the rest, because there is no database to judge.
eco-signoff:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory eco-signoff-run; run=$$?; \
	 $(MAKE) --no-print-directory eco-scripts; scripts=$$?; \
	 echo "eco-signoff: sign-off run exit $$run, scripts exit $$scripts"; \
	 test $$run -eq 0 && test $$scripts -eq 0

# A whole run writes its figures to runs/signoff.csv.
eco-signoff-run: eco-rtl $(ECO_RESULTS)/6_final.gds
	$(ECO_SIGNOFF) --record -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT)
