# ---------------------------------------------------------------------------
# Makefile : fit_lane unit testbench under Verilator
# ---------------------------------------------------------------------------
# Run from the repository root: make -C tests/unit/fit_lane [run|selftest]

ROOT  := ../../..
BUILD := $(ROOT)/build/fit_lane/unit
SEEDS ?= 1 2 3

SOURCES := \
  $(ROOT)/sim/fakeram7_128x64.sv \
  $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/rtl/sram_128x64.sv \
  $(ROOT)/rtl/direction_rom.sv \
  $(ROOT)/rtl/direction_table.sv \
  $(ROOT)/rtl/reciprocal.sv \
  $(ROOT)/rtl/fit_lane.sv \
  fit_lane_tb.sv

BINARY := $(BUILD)/obj/Vfit_lane_tb

.PHONY: run selftest clean

run: $(BINARY)
	for seed in $(SEEDS); do $(BINARY) +seed=$$seed || exit 1; done

$(BINARY): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --build-jobs 4 \
	  --top-module fit_lane_tb -Mdir $(BUILD)/obj $(SOURCES)

# The bench must fail on a wrong expected value, on a bank written while it
# is read, and on a jet presented less than 48 cycles after the previous one.
selftest: $(BINARY)
	! $(BINARY) +seed=1 +flip_vertex=100
	! $(BINARY) +seed=1 +collide
	! $(BINARY) +seed=1 +crowd
	@echo "selftest: every bad input was detected"

clean:
	rm -rf $(BUILD)
