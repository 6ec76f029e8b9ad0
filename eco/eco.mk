# ---------------------------------------------------------------------------
# eco.mk : patched RTL copy and synthesis of the z0 cut
# ---------------------------------------------------------------------------

ECO_TREE    ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-synth eco-function eco-count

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
eco-function: eco-rtl
	signoff run signoff/btag_slice_eco.toml -j 4 --only lock,design,bench --out build/ci/eco_function

# ---------------------------------------------------------------------------
# Cells in the changed register cones, base against ECO synthesis
# ---------------------------------------------------------------------------
# The registers whose next state the patch changes: stage_valid[1] of each
# lane, the low readback byte of the four queue pushes, and the window.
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
	  --cone lane0 'u_lane0.stage_valid[1]$$*' --cone lane1 'u_lane1.stage_valid[1]$$*' --cone cfg '$(ECO_CFG_CONE)'
