# Lane partition unit testbench

ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/lane/unit
SEED ?= 1
MIX ?= mixed
ENGINES ?= 2
GAP ?= 20
READY_RISE ?= 60
READY_DROP ?= 10
RESET_AT ?= 0
END_STALL ?= 0
DRAIN ?= 0

export PYTHONDONTWRITEBYTECODE := 1

RTL := \
  $(ROOT)/rtl/tlsrx_aes_sbox.sv \
  $(ROOT)/rtl/tlsrx_aes_inv_sbox.sv \
  $(ROOT)/rtl/tlsrx_aes_inv_mix_column.sv \
  $(ROOT)/rtl/tlsrx_aes_dec.sv \
  $(ROOT)/rtl/tlsrx_hash_constants.sv \
  $(ROOT)/rtl/tlsrx_hash_schedule.sv \
  $(ROOT)/rtl/tlsrx_hash_core.sv \
  $(ROOT)/rtl/tlsrx_tail.sv \
  $(ROOT)/rtl/tlsrx_sram_256x64.sv \
  $(ROOT)/rtl/tlsrx_march.sv \
  $(ROOT)/rtl/tlsrx_lane_slots.sv \
  $(ROOT)/rtl/tlsrx_lane_ingress.sv \
  $(ROOT)/rtl/tlsrx_lane_cipher.sv \
  $(ROOT)/rtl/tlsrx_lane_bulk.sv \
  $(ROOT)/rtl/tlsrx_lane_verdict.sv \
  $(ROOT)/rtl/tlsrx_lane_plain.sv \
  $(ROOT)/rtl/tlsrx_lane_out_stage.sv \
  $(ROOT)/rtl/tlsrx_lane_egress.sv \
  $(ROOT)/rtl/tlsrx_lane.sv \
  $(ROOT)/tb/models/fakeram_256x64.v

BENCH := $(OUT)/engines$(ENGINES)/Vtlsrx_lane_tb
CASES := $(OUT)/$(MIX)_$(SEED)

.PHONY: sim rules lint

# A run passes only if the bench exits 0 and prints its pass line
sim: $(BENCH) $(CASES).stimulus
	$(BENCH) +stimulus=$(CASES).stimulus +expected=$(CASES).expected +gap=$(GAP) \
	  +ready_rise=$(READY_RISE) +ready_drop=$(READY_DROP) +reset_at=$(RESET_AT) +end_stall=$(END_STALL) \
	  $(if $(filter 1,$(DRAIN)),+drain) +verilator+seed+$(SEED) > $(CASES).log 2>&1; \
	  status=$$?; cat $(CASES).log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(CASES).log || { echo "lane unit bench: FAIL"; exit 1; }

# The lane section's port and register rules under the stimulus that reaches each: random gaps, egress last of the
# hold-back conditions, rows that find both slots free, and long records that fill staging
rules:
	$(MAKE) sim
	$(MAKE) sim END_STALL=600 READY_DROP=2
	$(MAKE) sim DRAIN=1
	$(MAKE) sim MIX=long

$(BENCH): $(RTL) tlsrx_lane_tb.sv tlsrx_lane_tb_rules.svh
	mkdir -p $(dir $@)
	verilator --binary --timing --assert -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -I. \
	  -GHASH_ENGINES=$(ENGINES) --top-module tlsrx_lane_tb -Mdir $(dir $@) -o Vtlsrx_lane_tb \
	  $(RTL) tlsrx_lane_tb.sv

# Records are generated for each run and stay in the build folder
$(CASES).stimulus: make_lane_records.py
	mkdir -p $(OUT)
	python3 make_lane_records.py --mix $(MIX) --seed $(SEED) --stimulus $@ --expected $(CASES).expected

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-DECLFILENAME --top-module tlsrx_lane $(RTL)
