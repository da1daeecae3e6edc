# Unit benches of the shared leaf modules, the TAP, the BIST control and the ring node
ROOT     := ../../..
BUILD    ?= $(ROOT)/build/infra/unit
CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODELS   := $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/fakeram7_256x256.v
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-lint -Wno-style -Wno-fatal
BENCHES  := march sync leaf tap ring

RTL_march := tlsrx_march tlsrx_sram_256x64 tlsrx_sram_256x256
RTL_sync  := tlsrx_sync2 tlsrx_reset_sync
RTL_leaf  := tlsrx_clock_gate tlsrx_sram_256x64 tlsrx_sram_256x256
RTL_tap   := tlsrx_tap tlsrx_bist_ctrl tlsrx_march tlsrx_sync2 tlsrx_reset_sync tlsrx_sram_256x64 tlsrx_sram_256x256
BENCH_tap := tb_lane_bist.sv
RTL_ring  := tlsrx_ring_node tlsrx_ring_core tlsrx_sync2

.PHONY: all lint $(BENCHES)
all: lint $(BENCHES)

# Lint of the RTL alone, every warning on
LINT_RTL := tlsrx_sync2 tlsrx_reset_sync tlsrx_sram_256x64 tlsrx_sram_256x256 tlsrx_march tlsrx_tap \
            tlsrx_bist_ctrl tlsrx_ring_core tlsrx_ring_node
lint:
	for module in $(LINT_RTL); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --top-module $$module $(ROOT)/rtl/*.sv \
	    $(ROOT)/tb/models/*.v || exit 1; \
	done

$(BENCHES): %: $(BUILD)/%/bench
	$(BUILD)/$@/bench $(PLUSARGS)

.SECONDEXPANSION:
$(BUILD)/%/bench: tb_%.sv $$(BENCH_$$*) $$(addsuffix .sv,$$(addprefix $(ROOT)/rtl/,$$(RTL_$$*))) $(MODELS)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module tb_$* -o bench \
	  $(filter %.sv,$^) $(MODELS) $(if $(filter tlsrx_clock_gate,$(RTL_$*)),$(CELLS))
