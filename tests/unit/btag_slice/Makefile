# ---------------------------------------------------------------------------
# Makefile : btag_slice smoke test under Verilator
# ---------------------------------------------------------------------------
# Run from the repository root: make -C tests/unit/btag_slice run

ROOT   := ../../..
BUILD  := $(ROOT)/build/rtl/smoke
BINARY := $(BUILD)/obj/Vsmoke_tb

MODELS := sim/ICGx2_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv
RTL    := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))

.PHONY: run clean

run: $(BINARY)
	$(BINARY)

$(BINARY): $(RTL) smoke_tb.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --build-jobs 4 \
	  --top-module smoke_tb -Mdir build/rtl/smoke/obj -o Vsmoke_tb \
	  $(MODELS) -f rtl/files.f tests/unit/btag_slice/smoke_tb.sv

clean:
	rm -rf $(BUILD)
