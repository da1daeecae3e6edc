# Unit benches of the leaf modules, the TAP, the BIST control and the ring node
ROOT     := ../../..
BUILD    ?= $(ROOT)/build/infra/unit
CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODELS   := $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/fakeram7_256x256.v
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-lint -Wno-style -Wno-fatal \
                   --x-initial unique --x-assign unique
BENCHES  := march sync leaf tap ring

RTL_march := tlsrx_march tlsrx_sram_256x64 tlsrx_sram_256x256
RTL_sync  := tlsrx_sync2 tlsrx_reset_sync
RTL_leaf  := tlsrx_clock_gate tlsrx_sram_256x64 tlsrx_sram_256x256
RTL_tap   := tlsrx_tap tlsrx_bist_ctrl tlsrx_march tlsrx_sync2 tlsrx_reset_sync tlsrx_sram_256x64 tlsrx_sram_256x256
BENCH_tap := tb_lane_bist.sv
RTL_ring  := tlsrx_ring_node tlsrx_ring_core tlsrx_sync2 tlsrx_reset_sync

.PHONY: all lint faults random $(BENCHES)
all: lint $(BENCHES) faults random

# Stuck-at faults in one macro of each kind, found and located through the TAP
faults: $(BUILD)/tap/bench $(BUILD)/march/bench
	$(BUILD)/march/bench +sram_fault=g_small[2].u_sram.u_ram +sram_fault_addr=17 +sram_fault_bit=40 \
	  +sram_fault_value=1 +expect_fail=04
	$(BUILD)/march/bench +sram_fault=g_big[1].u_sram.u_ram +sram_fault_addr=255 +sram_fault_bit=255 \
	  +sram_fault_value=0 +expect_fail=20
	$(BUILD)/tap/bench +sram_fault=u_lane2.g_sram[1].u_sram.u_ram +sram_fault_addr=77 +sram_fault_bit=13 \
	  +sram_fault_value=1 +expect_fail=00200
	$(BUILD)/tap/bench +sram_fault=g_cache[3].u_sram.u_ram +sram_fault_addr=128 +sram_fault_bit=200 \
	  +sram_fault_value=0 +expect_fail=80000

# Flops start from random values before the first reset
SEEDS := 1 2 3 4 5
random: $(BUILD)/tap/bench $(BUILD)/ring/bench
	for seed in $(SEEDS); do \
	  $(BUILD)/tap/bench +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	  $(BUILD)/ring/bench +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	done

# Lint of the RTL alone, every warning on
LINT_RTL := tlsrx_sync2 tlsrx_reset_sync tlsrx_sram_256x64 tlsrx_sram_256x256 tlsrx_march tlsrx_tap \
            tlsrx_bist_ctrl tlsrx_ring_core tlsrx_ring_node
lint:
	for module in $(LINT_RTL); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --top-module $$module \
	    $(addsuffix .sv,$(addprefix $(ROOT)/rtl/,$(LINT_RTL))) $(MODELS) || exit 1; \
	done

$(BENCHES): %: $(BUILD)/%/bench
	$(BUILD)/$@/bench $(PLUSARGS)

.SECONDEXPANSION:
$(BUILD)/%/bench: tb_%.sv $$(BENCH_$$*) $$(addsuffix .sv,$$(addprefix $(ROOT)/rtl/,$$(RTL_$$*))) $(MODELS)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module tb_$* -o bench \
	  $(filter %.sv,$^) $(MODELS) $(if $(filter tlsrx_clock_gate,$(RTL_$*)),$(CELLS))
