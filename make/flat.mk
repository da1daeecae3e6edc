# Flat timing of the block, read after the main Makefile:
#   make -f Makefile -f make/flat.mk flat-timing

ifndef LAYOUT_STAGE
$(error make/flat.mk needs the main Makefile read first, for the layout command and the kit paths)
endif

FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_LANE_NETLIST ?= $(LANE)/final.v
# Folders with one SPEF a corner (SS.spef, FF.spef), as the sign-off command writes them. FLAT_TOP_PARASITICS=estimated
# times the top without parasitics and with an ideal clock tree, and marks every figure as an estimate.
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/$(TOP_NAME)/parasitics
FLAT_LANE_PARASITICS ?= $(BUILD)/signoff/$(LANE_NAME)/parasitics
# The lane's own sign-off report, whose hold figures the lanes' inner hold is set against; empty for none
FLAT_LANE_REPORT ?= $(wildcard $(BUILD)/signoff/$(LANE_NAME)/report.json)
FLAT_CORNERS ?= SS TT FF
FLAT_FOLDER ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)flat
# The top's mode constraints of the grade, as a prefix of constraints/PREFIX_MODE.sdc
FLAT_TOP_CONSTRAINTS ?= $(TOP_CONSTRAINTS)
# Loaded nets that may lack parasitics, and the paths printed across the lane edges on each side
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_PATHS ?= 3
# Only with estimated top parasitics: the slew at each lane's clock tree root, in ps
FLAT_LANE_CLOCK_SLEW ?= 50

FLAT_STAGE = FLAT_CORNER=$(1) FLAT_RESULTS=$(FLAT_FOLDER) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
    FLAT_LANE_PARASITICS=$(FLAT_LANE_PARASITICS) FLAT_LANE_REPORT=$(FLAT_LANE_REPORT) \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PATHS=$(FLAT_PATHS) FLAT_LANE_CLOCK_SLEW=$(FLAT_LANE_CLOCK_SLEW) \
    FLAT_TOP_CONSTRAINTS=$(FLAT_TOP_CONSTRAINTS) FLAT_SRAM_SLOWDOWN=$(FLAT_SRAM_SLOWDOWN) \
    $(call LAYOUT_STAGE,scripts/flat_timing.tcl,$(FLAT_FOLDER)/$(1).log)

# Stress factor of the SRAMs' late delays and setup checks at SS (empty: the views as they are); see
# flat-sram-stress below
FLAT_SRAM_SLOWDOWN ?=

# Each corner in a session of its own, one after the other on four threads. Both corners run even when the first
# fails, and the target fails if either does.
.PHONY: flat-timing
flat-timing: override THREADS = 4
flat-timing:
	@mkdir -p $(FLAT_FOLDER)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    ( $(call FLAT_STAGE,$$corner) ) > /dev/null || failed=1; \
	    grep -h "^Flat\|^Error" $(FLAT_FOLDER)/$$corner.log; \
	done; \
	exit $$failed

# Stress case of the typical-only SRAM views at SS: flat timing with every SRAM's late delays and setup checks 1.58
# times the view's (with its 10% derate on top), the largest TT to SS slow-down of the kit's own cells. The factor is
# an assumption; the target measures the margin left for a slower macro and fails where a mode misses setup or hold.
SRAM_STRESS_FACTOR ?= 1.58
.PHONY: flat-sram-stress
flat-sram-stress:
	$(MAKE) flat-timing FLAT_CORNERS=SS FLAT_SRAM_SLOWDOWN=$(SRAM_STRESS_FACTOR) \
	    FLAT_FOLDER=$(BUILD)/$(if $(GRADE),$(GRADE)/)flat_sram_stress

# Clock insertion delay at each clock port, on the routed top with its parasitics and the lanes' own trees from
# their Liberty views, every mode at each corner
CLOCK_TOP_NETLIST ?= $(TOP)/final.v
CLOCK_TOP_PARASITICS ?= $(BUILD)/signoff/$(TOP_NAME)/parasitics
CLOCK_LANE_VIEWS ?= $(LANE)
CLOCK_CORNERS ?= SS FF
CLOCK_MODES ?= func scan_shift scan_capture mbist
CLOCK_FOLDER ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)clock_latency
CLOCK_STAGE = CLOCK_CORNER=$(1) CLOCK_RESULTS=$(CLOCK_FOLDER) CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
    CLOCK_TOP_PARASITICS=$(CLOCK_TOP_PARASITICS) CLOCK_LANE_VIEWS=$(CLOCK_LANE_VIEWS) CLOCK_MODES="$(CLOCK_MODES)" \
    CLOCK_TOP_CONSTRAINTS=$(FLAT_TOP_CONSTRAINTS) \
    $(call LAYOUT_STAGE,scripts/clock_latency.tcl,$(CLOCK_FOLDER)/$(1).log)

.PHONY: clock-latency
clock-latency:
	@mkdir -p $(CLOCK_FOLDER)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    ( $(call CLOCK_STAGE,$$corner) ) > /dev/null || failed=1; \
	    grep -h "^Clock\|^Error" $(CLOCK_FOLDER)/$$corner.log; \
	done; \
	exit $$failed

# Hold of the shift paths through the scan chains' lockup latches, in scan_shift and scan_capture, on the same layouts
# and parasitics as flat timing:
#   make lockup-hold
# In scan_shift it also times the link out of each BIST select register, whose scan output the constraints hold
# constant by case analysis, with that case analysis lifted.
# The chain order traced from the top's final database lists every latch. A stitch stage's list (scan_chains.txt)
# serves too, with the lane's own list in LOCKUP_LANE_CHAINS.
LOCKUP_TOP_CHAINS ?= $(VIEWS)/tlsrx_top/tlsrx_top_chain_order.txt
LOCKUP_LANE_CHAINS ?=
# The folder of the mode constraints tlsrx_top_MODE.sdc
LOCKUP_CONSTRAINTS ?= constraints
LOCKUP_FOLDER ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)lockup_hold

LOCKUP_STAGE = LOCKUP_CORNER=$(1) LOCKUP_RESULTS=$(LOCKUP_FOLDER) LOCKUP_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    LOCKUP_LANE_NETLIST=$(FLAT_LANE_NETLIST) LOCKUP_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
    LOCKUP_LANE_PARASITICS=$(FLAT_LANE_PARASITICS) LOCKUP_TOP_CHAINS=$(LOCKUP_TOP_CHAINS) \
    LOCKUP_LANE_CHAINS=$(LOCKUP_LANE_CHAINS) LOCKUP_CONSTRAINTS=$(LOCKUP_CONSTRAINTS) LOCKUP_TOP_CONSTRAINTS=$(notdir $(TOP_CONSTRAINTS)) \
    $(call LAYOUT_STAGE,scripts/lockup_hold.tcl,$(LOCKUP_FOLDER)/$(1).log)

# Each corner in a session of its own, one after the other on four threads. Every corner runs even when one fails,
# and the target fails if any does.
.PHONY: lockup-hold
lockup-hold: override THREADS = 4
lockup-hold:
	@mkdir -p $(LOCKUP_FOLDER)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    ( $(call LOCKUP_STAGE,$$corner) ) > /dev/null || failed=1; \
	    grep -h "^Lockup hold\|^Error" $(LOCKUP_FOLDER)/$$corner.log; \
	done; \
	exit $$failed

# Flat timing on a bad input that makes the lanes' BIST select switch late: the lane's netlist with the select
# register's first inverter and buffer swapped for the kit's weakest of their kind (scripts/select_bad_netlist.py),
# on the same parasitics, at SS. It must fail in mbist at a lane SRAM pin, where the select is timed, and pass setup
# in func, where case analysis holds the select.
FLAT_SELECT_BAD := $(BUILD)/$(if $(GRADE),$(GRADE)/)flat_select_bad
.PHONY: flat-select-bad
flat-select-bad: $(LANE)/final.v scripts/select_bad_netlist.py
	@mkdir -p $(FLAT_SELECT_BAD)
	python3 scripts/select_bad_netlist.py $(LANE)/final.v $(FLAT_SELECT_BAD)/lane.v
	@status=0; $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=SS FLAT_LANE_NETLIST=$(FLAT_SELECT_BAD)/lane.v \
	    FLAT_FOLDER=$(FLAT_SELECT_BAD) || status=$$?; \
	log=$(FLAT_SELECT_BAD)/SS.log; \
	mbist=$$(grep -h '^Flat.* mbist: setup ' $$log | head -n 1); func=$$(grep -h '^Flat.* func: setup ' $$log | head -n 1); \
	echo "flat-select-bad: $$mbist"; echo "flat-select-bad: $$func"; \
	if [ $$status -ne 0 ] && echo "$$mbist" | grep -q 'setup -[0-9.]* ps .* at u_lane[0-3]/u_\(stage\|plain\)_\(lo\|hi\)\.u_ram/' \
	    && echo "$$func" | grep -q 'setup +[0-9.]* ps'; then \
	    echo "flat-select-bad: flat timing fails in mbist at a lane SRAM on the slowed select, and func meets setup, as it must"; \
	else echo "flat-select-bad: flat timing did not fail in mbist at a lane SRAM on the slowed select"; exit 1; fi
