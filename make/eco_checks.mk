# Release 1.1 checks: the SRAMs held in the scan shift check, and the patched RTL proved equal to release 1.0's

ifndef ECO_SRC
$(error make/eco_checks.mk needs make/eco.mk read first, for the patched sources)
endif

# Every SRAM's ce_in and we_in must stay low while the scan shift check shifts. The placed netlists that CI shifts
# are release 1.0's, whose SRAMs the scan modes leave free, as are the final netlists that a sign-off of release 1.0
# shifts, so there the accesses are counted and printed but not asserted. The final netlists of release 1.1, which
# are the ECO's, must hold every SRAM.
SCAN_SRAM_HOLD ?= $(if $(filter placed,$(SCAN_STAGE))$(filter 1.0,$(RELEASE)),count,assert)
export SCAN_SRAM_HOLD

# Scan shift check of the ECO's routed netlists, with chain orders traced from the ECO's final databases
.PHONY: eco-scan-shift
eco-scan-shift:
	$(MAKE) scan-shift SCAN_STAGE=final SCAN_SRAM_HOLD=assert SCAN_FOLDER=$(BUILD)/eco_checks/scan_shift \
	    VIEWS_LANE=$(ECO_LANE) VIEWS_TOP=$(ECO_TOP)

# Equivalence of the patched RTL with release 1.0's RTL at both levels, with test_mode held at 0 and the SRAMs
# compared at their pins. The equivalence check takes no RTL as its candidate, so each level's patched RTL is
# synthesized as the flow does, with test_mode a free input, and that netlist is proved against release 1.0's RTL.
# The top's four lanes are black boxes compared at their pins, since the lane has its own proof. Holding test_mode
# at 1 instead (ECO_EQUIV_TEST_MODE=1) must fail.
ECO_EQUIV ?= $(BUILD)/eco_checks/equiv
ECO_EQUIV_SOURCES ?= $(ECO_SRC)
ECO_EQUIV_TEST_MODE ?= 0
ECO_EQUIV_TOP_CLOCKS := clk ring_clk jtag_tck

# $(call ECO_SYNTHESIS,level,rtl files,black boxes,SRAM)
ECO_SYNTHESIS = SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_RTL="$(addprefix $(ECO_EQUIV_SOURCES)/,$(2))" \
    SYNTH_SDC=constraints/$(1).sdc SYNTH_BLACKBOXES="$(3)" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
    SYNTH_MACRO_LIBS="$(KIT_LIB)/$(4).lib" SYNTH_LEFS="$(CELL_LEFS) $(KIT_LEF)/$(4).lef" \
    SYNTH_DONT_USE="$(SYNTH_BARRED)" $(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# A copy that equals release 1.0's RTL would pass and prove nothing
ECO_EQUIV_CHANGED = if diff -rq $(RELEASE_1_0)/rtl $(ECO_EQUIV_SOURCES)/rtl > /dev/null; then \
    echo "eco-equiv: $(ECO_EQUIV_SOURCES)/rtl is release 1.0's RTL, with no change to prove"; exit 1; fi

$(ECO_EQUIV)/synth/tlsrx_lane/synth.v: $(ECO_EQUIV_SOURCES)/patched constraints/tlsrx_lane.sdc tools/synth.tcl
	@$(ECO_EQUIV_CHANGED)
	@mkdir -p $(@D)
	$(call ECO_SYNTHESIS,tlsrx_lane,$(patsubst $(RELEASE_1_0)/%,%,$(LANE_RTL)),,$(LANE_SRAM))
$(ECO_EQUIV)/synth/tlsrx_top/synth.v: $(ECO_EQUIV_SOURCES)/patched constraints/tlsrx_top.sdc tools/synth.tcl
	@$(ECO_EQUIV_CHANGED)
	@mkdir -p $(@D)
	$(call ECO_SYNTHESIS,tlsrx_top,$(patsubst $(RELEASE_1_0)/%,%,$(TOP_RTL)),tlsrx_lane,$(TOP_SRAM))

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/synth/tlsrx_lane/synth.v $(ECO_EQUIV)/synth/tlsrx_top/synth.v $(RELEASE_1_0)/sources
	@failed=0; \
	EQUIV_TEST_MODE=$(ECO_EQUIV_TEST_MODE) tools/eco_equiv.sh tlsrx_lane $(ECO_EQUIV)/synth/tlsrx_lane \
	    $(ECO_EQUIV)/proof/tlsrx_lane "$(LANE_RTL)" "$(SYNTH_CELL_LIBS) $(KIT_LIB)/$(LANE_SRAM).lib" || failed=1; \
	EQUIV_TEST_MODE=$(ECO_EQUIV_TEST_MODE) EQUIV_CLOCKS="$(ECO_EQUIV_TOP_CLOCKS)" EQUIV_BLACKBOXES=tlsrx_lane \
	    tools/eco_equiv.sh tlsrx_top $(ECO_EQUIV)/synth/tlsrx_top $(ECO_EQUIV)/proof/tlsrx_top "$(TOP_RTL)" \
	    "$(SYNTH_CELL_LIBS) $(KIT_LIB)/$(TOP_SRAM).lib" || failed=1; \
	if [ $$failed -eq 0 ]; then echo "eco-equiv: both levels proved"; else echo "eco-equiv: FAIL"; fi; \
	exit $$failed

# The release 1.1 testbench with the SRAM watch, which flags any SRAM enabled while test_mode is high, at all 20
# SRAM models. The watch reaches into the design, so the design descriptions' bench leaves it out and only this
# target compiles it in. The resets run raises test_mode in mid-traffic and must show all 20 models sampled.
# ECO_BENCH_RTL=patched (the default) builds it on release 1.1's patched sources at 1.176 ns, ECO_BENCH_RTL=current
# on the checkout's sources (rtl/ and tb/, release 1.3's) and ECO_BENCH_RTL=grade on release 1.2's, both at the
# 1 GHz grade's 1.0 ns, and ECO_BENCH_RTL=release the patched bench on release 1.0's RTL, whose SRAMs test_mode does
# not hold, so that the watch can be seen failing. The error limit is raised so that a failing run goes on to print
# its count.
ECO_BENCH_RTL ?= patched
# ECO_BENCH_RTL=revision builds it on release 1.3.1's patched sources (make/revision.mk).
ECO_BENCH_CONFIG := $(if $(filter current,$(ECO_BENCH_RTL)),tlsrx_top_base,$(if $(filter grade,$(ECO_BENCH_RTL)),tlsrx_top_1g,$(if \
    $(filter revision,$(ECO_BENCH_RTL)),tlsrx_top_rev1,tlsrx_top_eco)))
ECO_BENCH_DESIGN := designs/$(ECO_BENCH_CONFIG).json
ECO_BENCH_TREE := $(if $(filter current,$(ECO_BENCH_RTL)),.,$(if $(filter grade,$(ECO_BENCH_RTL)),$(RELEASE_1_2),$(if \
    $(filter revision,$(ECO_BENCH_RTL)),$(BUILD)/revision/src,$(ECO_SRC))))
ECO_BENCH_DIR = $(BUILD)/eco_checks/bench/$(ECO_BENCH_RTL)
ECO_BENCH_READ = python3 -c 'import json; design = json.load(open("$(ECO_BENCH_DESIGN)")); print($(1))'
eco_bench_key = $(shell $(call ECO_BENCH_READ," ".join(design["bench"]["$(1)"])))
ECO_BENCH_RTL_FILES = $(if $(filter release,$(ECO_BENCH_RTL)),$(TOP_RTL),$(if $(filter current grade revision,$(ECO_BENCH_RTL)),$(call \
    design_files,$(ECO_BENCH_CONFIG)),$(ECO_TOP_RTL)))
# Release 1.3's identity fields instantiate the kit's tie cells, whose models come from the kit
ECO_BENCH_CELLS = $(if $(filter current revision,$(ECO_BENCH_RTL)),$(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
ECO_BENCH_FILES = $(ECO_BENCH_RTL_FILES) $(ECO_BENCH_CELLS) $(wildcard $(ECO_BENCH_TREE)/tb/models/*.v) \
    $(call eco_bench_key,files) $(ECO_BENCH_TREE)/tb/tlsrx_tb_sram_watch.sv
ECO_BENCH_TOP = $(shell $(call ECO_BENCH_READ,design["bench"]["top"]))
ECO_BENCH_PERIOD = $(shell $(call ECO_BENCH_READ,design["clocks"][0]["period_ns"]))
ECO_BENCH_INPUTS = $(if $(filter current,$(ECO_BENCH_RTL)),$(ECO_BENCH_FILES) $(wildcard tb/*.svh),$(if $(filter \
    grade,$(ECO_BENCH_RTL)),$(RELEASE_1_2)/sources $(ECO_BENCH_FILES),$(if $(filter revision,$(ECO_BENCH_RTL)),$(BUILD)/revision/src/patched \
    $(ECO_BENCH_FILES),$(ECO_SRC)/patched designs/tlsrx_top.json $(RELEASE_1_0)/sources)))

ifeq ($(filter patched release current grade revision,$(ECO_BENCH_RTL)),)
$(error ECO_BENCH_RTL is patched, release, current, grade or revision, not $(ECO_BENCH_RTL))
endif

$(ECO_BENCH_DIR)/tlsrx_tb: $(ECO_BENCH_DESIGN) $(ECO_BENCH_INPUTS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(call eco_bench_key,inc)) \
	    --top-module $(ECO_BENCH_TOP) -Mdir $(@D) -j 2 -o tlsrx_tb $(ECO_BENCH_FILES) \
	    > $(@D)/verilate.log 2>&1 || { tail -20 $(@D)/verilate.log; exit 1; }

.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/tlsrx_tb
	@$(call ECO_BENCH_READ,"\n".join(design["bench"]["plusargs"])) > $(ECO_BENCH_DIR)/runs.txt
	@failed=0; while IFS= read -r arguments; do \
	  run=$$(echo "$$arguments" | sed 's/^+test=\([a-z_]*\).*/\1/'); log=$(ECO_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); status=0; \
	  $(ECO_BENCH_DIR)/tlsrx_tb $$arguments +period_ns=$(ECO_BENCH_PERIOD) +verilator+error+limit+100000 \
	      > $$log 2>&1 < /dev/null || status=$$?; \
	  errors=$$(grep -c '%Error' $$log || true); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | head -n 1 || true); \
	  printf '%-12s %6d ms  %s, %d errors, exit %d\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 )) \
	      "$${result:-BENCH FAIL no verdict}" $$errors $$status; \
	  if [ $$status -ne 0 ] || [ $$errors -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
	    grep -m 1 '%Error' $$log || true; failed=1; fi; \
	  if [ $$run = resets ]; then \
	    grep '^sram_watch:' $$log || { echo "eco-bench: no count line from the SRAM watch"; failed=1; }; \
	    grep -q '^sram_watch: .*, 20 sampled in [1-9]' $$log || \
	      { echo "eco-bench: the resets run did not sample all 20 SRAM models with test_mode high"; failed=1; }; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "eco-bench: every run passed on the $(ECO_BENCH_RTL) RTL"; \
	else echo "eco-bench: FAIL on the $(ECO_BENCH_RTL) RTL"; fi; \
	exit $$failed
