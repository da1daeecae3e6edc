# AES core unit testbench

ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/aes/unit
VECTORS ?= $(ROOT)/tests/cases/aes/vectors.hex
SEED ?= 1

export PYTHONDONTWRITEBYTECODE := 1

RTL := \
  $(ROOT)/rtl/tlsrx_aes_sbox.sv \
  $(ROOT)/rtl/tlsrx_aes_inv_sbox.sv \
  $(ROOT)/rtl/tlsrx_aes_inv_mix_column.sv \
  $(ROOT)/rtl/tlsrx_aes_dec.sv

.PHONY: sim lint vectors tables

sim: $(OUT)/Vtlsrx_aes_dec_tb
	$< +vectors=$(VECTORS) +verilator+seed+$(SEED)

$(OUT)/Vtlsrx_aes_dec_tb: $(RTL) tlsrx_aes_dec_tb.sv
	mkdir -p $(OUT)
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
	  --top-module tlsrx_aes_dec_tb -Mdir $(OUT) -o Vtlsrx_aes_dec_tb $(RTL) tlsrx_aes_dec_tb.sv

lint:
	verilator --lint-only -Wall --assert --top-module tlsrx_aes_dec $(RTL)

# Generated files, committed with their generators
vectors:
	python3 gen_vectors.py -o $(VECTORS)

tables:
	python3 gen_sbox_tables.py -o $(ROOT)/rtl
