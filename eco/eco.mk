# ---------------------------------------------------------------------------
# eco.mk : patched RTL copy and synthesis of the z0 cut
# ---------------------------------------------------------------------------

ECO_TREE    ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-synth eco-function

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
