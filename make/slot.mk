# Slot check: the block top's outline, pins and clk insertion delay against release 1.1's

ifndef LAYOUT_STAGE
$(error make/slot.mk needs the main Makefile read first, for the level folders)
endif

SLOT_TOP_DEF ?= $(TOP)/final.def
# Clock latency logs of the same top, SS.log and FF.log
SLOT_LATENCY_FOLDER ?= $(CLOCK_FOLDER)
SLOT_REFERENCE ?= releases/1.1_top_slot.txt
SLOT_RELEASE_DEF ?= $(BUILD)/eco/tlsrx_top/final.def
# Release 1.1's mean clk insertion delay at the top's registers, in ps. Its ECO kept release 1.0's clock tree, so
# these are the figures of the clock latency run on release 1.0's layout.
SLOT_MEAN_SS ?= 385.7
SLOT_MEAN_FF ?= 228.8
SLOT_TOLERANCE ?= 10

.PHONY: slot-check slot-reference

slot-check:
	python3 scripts/slot_check.py check --def $(SLOT_TOP_DEF) --reference $(SLOT_REFERENCE) \
	    --latency-log SS=$(SLOT_LATENCY_FOLDER)/SS.log --latency-log FF=$(SLOT_LATENCY_FOLDER)/FF.log \
	    --mean SS=$(SLOT_MEAN_SS) --mean FF=$(SLOT_MEAN_FF) --tolerance $(SLOT_TOLERANCE)

slot-reference:
	python3 scripts/slot_check.py write --def $(SLOT_RELEASE_DEF) --output $(SLOT_REFERENCE)
