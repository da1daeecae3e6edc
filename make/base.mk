# Spare cells and identity bits of the tapeout base, read after the main Makefile:
#   make spare-check GRADE=base        make spare-check-bad GRADE=base
#   make identity-check GRADE=base     make identity-check-bad GRADE=base

ifndef LAYOUT_STAGE
$(error make/base.mk needs the main Makefile read first, for the level folders and the views folder)
endif

BASE_CHECKS ?= $(BUILD)/base_checks
# Only the tapeout base has spare cells and identity pairs
base_grade = test "$(GRADE)" = base || { echo "$@: the tapeout base's check, run with GRADE=base"; exit 1; }

# No target here lists a layout or a view among its prerequisites, so that none can start a layout stage. The checks
# read the final layouts and views as they stand, and a missing one fails them.

# Spare clusters of each level's final layout, with the chain orders of the hand-off views. A list of spares that a
# metal change has taken into use, one instance a line, exempts them from the tie and open-output rules.
SPARE_CHECK = python3 scripts/spare_check.py
SPARE_CHECK_LANE_ORDER ?= $(VIEWS)/tlsrx_lane/tlsrx_lane_chain_order.txt
SPARE_CHECK_TOP_ORDER ?= $(VIEWS)/tlsrx_top/tlsrx_top_chain_order.txt
SPARE_CHECK_LANE_TAKEN ?=
SPARE_CHECK_TOP_TAKEN ?=
# The top's partitions are known from the lane's abstract that the top was placed with
spare_check_lane = $(SPARE_CHECK) --level tlsrx_lane --def $(LANE)/final.def --table $(LANE)/spares.txt \
    --chain-order $(SPARE_CHECK_LANE_ORDER) --settings $(LANE_SETTINGS) \
    $(if $(SPARE_CHECK_LANE_TAKEN),--taken $(SPARE_CHECK_LANE_TAKEN))
spare_check_top = $(SPARE_CHECK) --level tlsrx_top --def $(TOP)/final.def --table $(TOP)/spares.txt \
    --chain-order $(SPARE_CHECK_TOP_ORDER) --settings $(TOP_SETTINGS) --lef $(LANE)/tlsrx_lane.lef \
    $(if $(SPARE_CHECK_TOP_TAKEN),--taken $(SPARE_CHECK_TOP_TAKEN))

.PHONY: spare-check spare-check-bad
spare-check: scripts/spare_check.py
	@$(base_grade)
	@mkdir -p $(BASE_CHECKS)
	@failed=0; \
	$(spare_check_lane) > $(BASE_CHECKS)/spare_check_tlsrx_lane.log 2>&1 || failed=1; \
	$(spare_check_top) > $(BASE_CHECKS)/spare_check_tlsrx_top.log 2>&1 || failed=1; \
	cat $(BASE_CHECKS)/spare_check_tlsrx_lane.log $(BASE_CHECKS)/spare_check_tlsrx_top.log; \
	exit $$failed
spare-check-bad: scripts/spare_check.py
	@$(base_grade)
	@rm -rf $(BASE_CHECKS)/spare_bad
	@mkdir -p $(BASE_CHECKS)/spare_bad
	@failed=0; \
	$(spare_check_lane) --bad-inputs $(BASE_CHECKS)/spare_bad/tlsrx_lane \
	    > $(BASE_CHECKS)/spare_bad/tlsrx_lane.log 2>&1 || failed=1; \
	$(spare_check_top) --bad-inputs $(BASE_CHECKS)/spare_bad/tlsrx_top \
	    > $(BASE_CHECKS)/spare_bad/tlsrx_top.log 2>&1 || failed=1; \
	grep -h "bad inputs" $(BASE_CHECKS)/spare_bad/tlsrx_lane.log $(BASE_CHECKS)/spare_bad/tlsrx_top.log; \
	exit $$failed

# Identity bits of the top's routed netlist against the values of the release. A metal revision that changes a field
# passes its own values here.
IDENTITY_CHECK = python3 scripts/identity_check.py
IDENTITY_IDCODE ?= 0x0C5A1001
IDENTITY_NODE ?= 5
IDENTITY_ID ?= 0x7C5A0001
identity_check = $(IDENTITY_CHECK) --netlist $(TOP)/final.v --idcode $(IDENTITY_IDCODE) --node $(IDENTITY_NODE) \
    --id $(IDENTITY_ID)

.PHONY: identity-check identity-check-bad
identity-check: scripts/identity_check.py
	@$(base_grade)
	@mkdir -p $(BASE_CHECKS)
	@$(identity_check) > $(BASE_CHECKS)/identity_check.log 2>&1; status=$$?; \
	cat $(BASE_CHECKS)/identity_check.log; exit $$status
identity-check-bad: scripts/identity_check.py
	@$(base_grade)
	@rm -rf $(BASE_CHECKS)/identity_bad
	@mkdir -p $(BASE_CHECKS)/identity_bad
	@$(identity_check) --bad-inputs $(BASE_CHECKS)/identity_bad > $(BASE_CHECKS)/identity_bad/identity_bad.log 2>&1; \
	status=$$?; grep -h "bad inputs" $(BASE_CHECKS)/identity_bad/identity_bad.log; exit $$status

# Rehearsal of the metal revision: every identity bit of the top's final layout flipped once, the flipped netlist
# read by the identity check with every field inverted and simulated through the TAP, which must read the inverted
# IDCODE, and the flipped DEF held to the base's by the revision's frozen table and checked for opens and shorts
REHEARSAL := $(BUILD)/base/rehearsal/tlsrx_top
.PHONY: identity-rehearsal
identity-rehearsal: scripts/identity_flip.py scripts/identity_check.py
	@$(base_grade)
	@mkdir -p $(REHEARSAL)
	python3 scripts/identity_flip.py --def $(TOP)/final.def --netlist $(TOP)/final.v --out-def $(REHEARSAL)/final.def \
	    --out-netlist $(REHEARSAL)/final.v > $(REHEARSAL)/flip.log
	@tail -n 1 $(REHEARSAL)/flip.log
	$(IDENTITY_CHECK) --netlist $(REHEARSAL)/final.v --idcode 0xFC5A1FFF --node 58 --id 0x7C5A00FE
	$(MAKE) --no-print-directory gate-tap GATE_TOP_NETLIST=$(REHEARSAL)/final.v GATE_FOLDER=$(REHEARSAL)/gate \
	    GATE_PLUSARGS=+idcode=FC5A1FFF
	signoff run signoff/tlsrx_top_rehearsal.toml --only frozen,routing -j 2 --out $(BUILD)/signoff/tlsrx_top_rehearsal
