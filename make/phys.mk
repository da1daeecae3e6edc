# Physical targets of the plan on the final layouts, and the static IR drops of the two levels added.
# Neither target builds a layout: each judges the files that stand, and a missing one fails it.

LAYOUT_LANE_DEF ?= $(LANE)/final.def
LAYOUT_TOP_DEF ?= $(TOP)/final.def
LAYOUT_CHECK := openroad -no_init -no_splash -exit scripts/check_layout.tcl
IR_LANE_REPORT ?= $(BUILD)/signoff/$(LANE_NAME)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json

.PHONY: check-layout ir-sum

# Both levels run, and the target fails if either does
check-layout:
	status=0; \
	CHECK_LEVEL=tlsrx_lane CHECK_SETTINGS=$(LANE_SETTINGS) CHECK_DEF=$(LAYOUT_LANE_DEF) $(LAYOUT_CHECK) || status=1; \
	CHECK_LEVEL=tlsrx_top CHECK_SETTINGS=$(TOP_SETTINGS) CHECK_DEF=$(LAYOUT_TOP_DEF) CHECK_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef $(LAYOUT_CHECK) || status=1; \
	exit $$status

ir-sum:
	python3 scripts/ir_sum.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT) --lane-def $(LAYOUT_LANE_DEF) \
	    --top-def $(LAYOUT_TOP_DEF)
