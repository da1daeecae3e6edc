# MBIST, TAP and four-state reset simulations of the layout netlists, read after the main Makefile:
#   make -f Makefile -f make/gate.mk gate-mbist gate-tap gate-xcheck

ifndef FOUR_STATE_SIM
$(error make/gate.mk needs the main Makefile read first, for the simulator command and the kit paths)
endif

GATE_TOP_NETLIST ?= $(TOP)/final.v
GATE_LANE_NETLIST ?= $(LANE)/final.v
GATE_FOLDER ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)gate
GATE_SEED ?= 1
GATE_PLUSARGS ?=

# The fault runs of gate-mbist each put one stuck-at bit into one macro, a lane SRAM and a context SRAM, at high
# addresses so that a March element which ends early misses them
GATE_MBIST_RUNS ?= pass lane_fault top_fault
GATE_LANE_FAULT ?= u_lane1.u_stage_hi.u_ram
GATE_LANE_FAULT_AT ?= +sram_fault_addr=201 +sram_fault_bit=37 +sram_fault_value=0
GATE_TOP_FAULT ?= u_ctx_cache.u_ctx3.u_ram
GATE_TOP_FAULT_AT ?= +sram_fault_addr=254 +sram_fault_bit=250 +sram_fault_value=1

# Every macro, in the order of the fail map
GATE_MACROS := $(foreach lane,0 1 2 3,$(foreach memory,u_stage_lo u_stage_hi u_plain_lo u_plain_hi,\
    u_lane$(lane).$(memory).u_ram)) $(foreach context,0 1 2 3,u_ctx_cache.u_ctx$(context).u_ram)

GATE_CELLS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
GATE_MODELS := tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v
GATE_BENCH := tb/gate/tlsrx_gate_tb.sv
GATE_CHECKS := -pass "GATE PASS" -fail "GATE FAIL"
GATE_MBIST_CHECKS := $(GATE_CHECKS) -figure mbist_tap_cycles -figure mbist_sram_cycles -figure mbist_start_spread
GATE_XCHECK_CHECKS := -pass "XCHECK PASS" -fail "XCHECK FAIL"

# $(call GATE_RUN,folder,bench,top module,checks,defines,plusargs)
GATE_RUN = scripts/gate_sim.sh -folder $(GATE_FOLDER)/$(1) -top $(GATE_TOP_NETLIST) -lane $(GATE_LANE_NETLIST) $(4) \
    -simulate "$(call FOUR_STATE_SIM,$(GATE_FOLDER)/$(1)/files.f,$(3),$(GATE_SEED),$(5),$(6) $(GATE_PLUSARGS))" \
    $(GATE_CELLS) $(GATE_MODELS) $(2)

# $(call GATE_MBIST,folder,fault path,fault place)
GATE_MBIST = $(call GATE_RUN,$(1),$(GATE_BENCH),tlsrx_gate_tb,$(GATE_MBIST_CHECKS) $(if $(2),-fault $(2)),,\
    +run=mbist $(if $(2),+sram_fault=$(2) $(3)))

.PHONY: gate-mbist gate-mbist-each gate-tap gate-xcheck
gate-mbist:
	$(if $(filter pass,$(GATE_MBIST_RUNS)),$(call GATE_MBIST,mbist_pass,,))
	$(if $(filter lane_fault,$(GATE_MBIST_RUNS)),$(call GATE_MBIST,mbist_lane_fault,$(GATE_LANE_FAULT),$(GATE_LANE_FAULT_AT)))
	$(if $(filter top_fault,$(GATE_MBIST_RUNS)),$(call GATE_MBIST,mbist_top_fault,$(GATE_TOP_FAULT),$(GATE_TOP_FAULT_AT)))

# A stuck-at bit in each of the 20 macros in turn, at a different word, bit and value each time
gate-mbist-each:
	index=0; \
	for macro in $(GATE_MACROS); do \
	    place="+sram_fault_addr=$$(( (97 * index + 13) % 256 )) +sram_fault_bit=$$(( (29 * index + 5) % 64 ))"; \
	    place="$$place +sram_fault_value=$$(( index % 2 ))"; \
	    $(call GATE_MBIST,mbist_each/$$macro,$$macro,$$place); \
	    index=$$(( index + 1 )); \
	done

gate-tap:
	$(call GATE_RUN,tap,$(GATE_BENCH),tlsrx_gate_tb,$(GATE_CHECKS),,+run=tap)

# The reset check's own bench, with the netlists in place of the RTL
gate-xcheck:
	$(call GATE_RUN,xcheck,tb/xcheck/tlsrx_xcheck_tb.sv,tlsrx_xcheck_tb,$(GATE_XCHECK_CHECKS),XCHECK_NETLIST,$(XCHECK_PLUSARGS))
