# Hand-off views and scan chain orders of both levels, and the check of their constraints:
#   make views ?VIEWS_LANE=FOLDER? ?VIEWS_TOP=FOLDER? ?VIEWS=FOLDER?
#   make views-sdc-check ?SDC_CHECK_LANE_REPORT=FILE? ?SDC_CHECK_TOP_REPORT=FILE?

ifndef LAYOUT_STAGE
$(error make/views.mk needs the main Makefile read first, for the layout command and the level folders)
endif

# Every view comes from a level's final database (final.odb, and final.def for the parasitics) in these folders. No
# rule here builds a layout, so a missing final database stops the target. The views are written into VIEWS.
VIEWS ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)views
VIEWS_LANE ?= $(LANE)
VIEWS_TOP ?= $(TOP)
VIEWS_MODES := func scan_shift scan_capture mbist
VIEWS_CORNERS := ss tt ff

lane_views := $(VIEWS)/tlsrx_lane
top_views := $(VIEWS)/tlsrx_top

# $(call VIEWS_STAGE,level,folder of the final database,log,settings)
VIEWS_STAGE = FLOW_LEVEL=$(1) FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(VIEWS)/$(1) VIEWS_DATABASE=$(2)/final.odb $(4) \
    $(call LAYOUT_STAGE,flow/views.tcl,$(VIEWS)/$(1)/logs/$(3).log)
# The top reads the lane's views, the SS Liberty beside the FF one for the scenes of the constraints step
TOP_VIEWS_BLOCK = FLOW_BLOCK_LEFS=$(lane_views)/tlsrx_lane.lef FLOW_BLOCK_LIBS=$(lane_views)/tlsrx_lane_$(1).lib \
    FLOW_BLOCK_FAST_LIBS=$(lane_views)/tlsrx_lane_ff.lib
# The parasitics step runs in OpenROAD from the DEF (see flow/views.tcl)
VIEWS_PARASITICS = FLOW_LEVEL=$(1) FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(VIEWS)/$(1) VIEWS_STEP=parasitics VIEWS_DEF=$(2)/final.def $(3) \
    openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl > $(VIEWS)/$(1)/logs/parasitics.log 2>&1 \
    || { tail -30 $(VIEWS)/$(1)/logs/parasitics.log; exit 1; }

level_views = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _physical.v _slow.spef _fast.spef \
    $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) _chain_order.txt)

.PHONY: views views-lane views-top
views: views-lane views-top
	@cd $(VIEWS) && ls -l $(foreach level,tlsrx_lane tlsrx_top,$(patsubst $(VIEWS)/%,%,$(call level_views,$(level))))
views-lane: $(call level_views,tlsrx_lane)
views-top: $(call level_views,tlsrx_top)

# GDS: the lane's own, and the top's with the cells' and the lanes' GDS merged in, as the finishing stage wrote them
$(lane_views)/tlsrx_lane.gds: $(VIEWS_LANE)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_LANE)/final.gds $@
$(top_views)/tlsrx_top.gds: $(VIEWS_TOP)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_TOP)/final.gds $@

# Netlists and abstracts. The lane's abstract must be the one that the top was placed with.
$(lane_views)/tlsrx_lane.lef $(lane_views)/tlsrx_lane.v $(lane_views)/tlsrx_lane_physical.v &: $(VIEWS_LANE)/final.odb \
    flow/views.tcl
	@mkdir -p $(lane_views)/logs
	$(call VIEWS_STAGE,tlsrx_lane,$(VIEWS_LANE),layout,VIEWS_STEP=layout)
	@grep -h "^Views" $(lane_views)/logs/layout.log
	@diff -q -I '^#' $(lane_views)/tlsrx_lane.lef $(VIEWS_LANE)/tlsrx_lane.lef || \
	    { echo "views: the lane's abstract differs from $(VIEWS_LANE)/tlsrx_lane.lef, which the top was placed with"; \
	      rm -f $(lane_views)/tlsrx_lane.lef; exit 1; }
$(top_views)/tlsrx_top.lef $(top_views)/tlsrx_top.v $(top_views)/tlsrx_top_physical.v &: $(VIEWS_TOP)/final.odb \
    $(lane_views)/tlsrx_lane.lef $(lane_views)/tlsrx_lane_ss.lib flow/views.tcl
	@mkdir -p $(top_views)/logs
	$(call VIEWS_STAGE,tlsrx_top,$(VIEWS_TOP),layout,VIEWS_STEP=layout $(call TOP_VIEWS_BLOCK,ss))
	@grep -h "^Views" $(top_views)/logs/layout.log

# Parasitics
$(lane_views)/tlsrx_lane_slow.spef $(lane_views)/tlsrx_lane_fast.spef &: $(VIEWS_LANE)/final.odb flow/views.tcl
	@mkdir -p $(lane_views)/logs
	$(call VIEWS_PARASITICS,tlsrx_lane,$(VIEWS_LANE),)
	@grep -h "^Views" $(lane_views)/logs/parasitics.log
$(top_views)/tlsrx_top_slow.spef $(top_views)/tlsrx_top_fast.spef &: $(VIEWS_TOP)/final.odb $(lane_views)/tlsrx_lane.lef \
    flow/views.tcl
	@mkdir -p $(top_views)/logs
	$(call VIEWS_PARASITICS,tlsrx_top,$(VIEWS_TOP),FLOW_BLOCK_LEFS=$(lane_views)/tlsrx_lane.lef)
	@grep -h "^Views" $(top_views)/logs/parasitics.log

# Constraints, a mode a session, with every port budget resolved on the layout so that the file stands alone
$(lane_views)/tlsrx_lane_%.sdc: $(VIEWS_LANE)/final.odb $(lane_views)/tlsrx_lane_slow.spef $(LANE_CONSTRAINTS)_%.sdc \
    constraints/tlsrx_lane.sdc $(LANE_SDC) flow/views.tcl
	$(call VIEWS_STAGE,tlsrx_lane,$(VIEWS_LANE),constraints_$*,VIEWS_STEP=constraints VIEWS_MODE=$*)
	@grep -h "^Views" $(lane_views)/logs/constraints_$*.log
$(top_views)/tlsrx_top_%.sdc: $(VIEWS_TOP)/final.odb $(top_views)/tlsrx_top_slow.spef $(TOP_CONSTRAINTS)_%.sdc \
    constraints/tlsrx_top.sdc $(TOP_SDC) $(lane_views)/tlsrx_lane_ss.lib $(lane_views)/tlsrx_lane_ff.lib flow/views.tcl
	$(call VIEWS_STAGE,tlsrx_top,$(VIEWS_TOP),constraints_$*,VIEWS_STEP=constraints VIEWS_MODE=$* \
	    $(call TOP_VIEWS_BLOCK,ss))
	@grep -h "^Views" $(top_views)/logs/constraints_$*.log

# Liberty, a corner a session. The lane's must be the ones that the lane's abstract stage wrote for the top.
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
$(lane_views)/tlsrx_lane_%.lib: $(VIEWS_LANE)/final.odb $(LANE_SDC) flow/views.tcl flow/route_setup.tcl
	@mkdir -p $(lane_views)/logs
	$(call VIEWS_STAGE,tlsrx_lane,$(VIEWS_LANE),liberty_$*,VIEWS_STEP=liberty FLOW_CORNER=$(call upper,$*))
	@grep -h "^Views" $(lane_views)/logs/liberty_$*.log
	@diff -q -I '^/\*\|^ *date\|generated' $@ $(VIEWS_LANE)/tlsrx_lane_$*.lib || \
	    { echo "views: the lane's $* model differs from $(VIEWS_LANE)/tlsrx_lane_$*.lib, which the top's stages read"; \
	      rm -f $@; exit 1; }
$(top_views)/tlsrx_top_%.lib: $(VIEWS_TOP)/final.odb $(lane_views)/tlsrx_lane_%.lib $(lane_views)/tlsrx_lane.lef \
    $(TOP_SDC) flow/views.tcl flow/route_setup.tcl
	@mkdir -p $(top_views)/logs
	$(call VIEWS_STAGE,tlsrx_top,$(VIEWS_TOP),liberty_$*,VIEWS_STEP=liberty FLOW_CORNER=$(call upper,$*) \
	    $(call TOP_VIEWS_BLOCK,$*))
	@grep -h "^Views" $(top_views)/logs/liberty_$*.log

# Scan chain orders traced from the final databases, the top's through the lane's
$(lane_views)/tlsrx_lane_chain_order.txt: $(VIEWS_LANE)/final.odb flow/chain_order.tcl
	@mkdir -p $(lane_views)/logs
	FLOW_LEVEL=tlsrx_lane FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(lane_views) CHAIN_DATABASE=$(VIEWS_LANE)/final.odb CHAIN_ORDER_FILE=$@ \
	    $(call LAYOUT_STAGE,flow/chain_order.tcl,$(lane_views)/logs/chain_order.log)
	@grep -h "^Chain order: [0-9]* chains" $(lane_views)/logs/chain_order.log
$(top_views)/tlsrx_top_chain_order.txt: $(VIEWS_TOP)/final.odb $(lane_views)/tlsrx_lane_chain_order.txt \
    $(lane_views)/tlsrx_lane.lef flow/chain_order.tcl
	@mkdir -p $(top_views)/logs
	FLOW_LEVEL=tlsrx_top FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(top_views) CHAIN_DATABASE=$(VIEWS_TOP)/final.odb CHAIN_ORDER_FILE=$@ \
	    FLOW_BLOCK_CHAINS=$(lane_views)/tlsrx_lane_chain_order.txt FLOW_BLOCK_LEFS=$(lane_views)/tlsrx_lane.lef \
	    $(call LAYOUT_STAGE,flow/chain_order.tcl,$(top_views)/logs/chain_order.log)
	@grep -h "^Chain order: [0-9]* chains" $(top_views)/logs/chain_order.log

# The same from the placed databases, for the shift check of the placed netlists in CI
placed_orders := $(VIEWS)/placed
$(placed_orders)/tlsrx_lane_chain_order.txt: $(LANE)/placed.def flow/chain_order.tcl
	@mkdir -p $(placed_orders)/logs
	FLOW_LEVEL=tlsrx_lane FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(placed_orders) CHAIN_DATABASE=$(LANE)/5_placed.odb CHAIN_ORDER_FILE=$@ \
	    $(call LAYOUT_STAGE,flow/chain_order.tcl,$(placed_orders)/logs/tlsrx_lane.log)
	@grep -h "^Chain order: [0-9]* chains" $(placed_orders)/logs/tlsrx_lane.log
$(placed_orders)/tlsrx_top_chain_order.txt: $(TOP)/placed.def $(placed_orders)/tlsrx_lane_chain_order.txt \
    flow/chain_order.tcl
	FLOW_LEVEL=tlsrx_top FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(placed_orders) CHAIN_DATABASE=$(TOP)/5_placed.odb CHAIN_ORDER_FILE=$@ \
	    FLOW_BLOCK_CHAINS=$(placed_orders)/tlsrx_lane_chain_order.txt FLOW_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef \
	    $(call LAYOUT_STAGE,flow/chain_order.tcl,$(placed_orders)/logs/tlsrx_top.log)
	@grep -h "^Chain order: [0-9]* chains" $(placed_orders)/logs/tlsrx_top.log

# Each hand-off SDC read alone in OpenSTA with the level's views and the kit's Liberty, in a fresh session for each
# mode and corner, two sessions at a time on two threads each. The check fails on a command that is not SDC, on a
# warning or error while the file is read, on a command that the timer does not hold, on an unconstrained endpoint
# count other than the views stage's, and on a worst slack more than SDC_CHECK_TOLERANCE ps from the figure in the
# level's sign-off report of the same layouts.
SDC_CHECK_LANE_REPORT ?= $(BUILD)/signoff/$(LANE_NAME)/report.json
SDC_CHECK_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json
# In ps. The sign-off command picks the register that a port budget counts from at each corner alone, and the
# hand-off file holds one register for both corners. On release 1.0's lane their clock arrivals differ by up to
# 0.9 ps, which moves the port paths by as much. A lost clock uncertainty moves them by 35 ps at setup and 8 at hold.
SDC_CHECK_TOLERANCE ?= 2
SDC_CHECK_FOLDER ?= $(VIEWS)/sdc_check
SDC_CHECK_LEVELS := tlsrx_lane tlsrx_top
SDC_CHECK_CORNERS := SS FF
sdc_check_inputs := $(foreach level,$(SDC_CHECK_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level),.v _slow.spef _fast.spef \
    $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))) $(lane_views)/tlsrx_lane_ss.lib $(lane_views)/tlsrx_lane_ff.lib
# One session, with the level, mode and corner as the shell's arguments $$0 to $$2
SDC_CHECK_SESSION = SDC_CHECK_LEVEL=$$0 SDC_CHECK_MODE=$$1 SDC_CHECK_CORNER=$$2 SDC_CHECK_VIEWS=$(VIEWS) \
    SDC_CHECK_LANE_REPORT=$(SDC_CHECK_LANE_REPORT) SDC_CHECK_TOP_REPORT=$(SDC_CHECK_TOP_REPORT) \
    SDC_CHECK_TOLERANCE=$(SDC_CHECK_TOLERANCE) SDC_CHECK_RESULTS=$(SDC_CHECK_FOLDER) \
    sta -no_init -no_splash -threads 2 -exit scripts/sdc_check.tcl \
    > $(SDC_CHECK_FOLDER)/$$0_$$1_$$2.log 2>&1

.PHONY: views-sdc-check
views-sdc-check: $(sdc_check_inputs) scripts/sdc_check.tcl
	@rm -rf $(SDC_CHECK_FOLDER)
	@mkdir -p $(SDC_CHECK_FOLDER)
	@for level in $(SDC_CHECK_LEVELS); do for mode in $(VIEWS_MODES); do for corner in $(SDC_CHECK_CORNERS); do \
	    echo $$level $$mode $$corner; \
	done; done; done | xargs -P 2 -L 1 sh -c '$(SDC_CHECK_SESSION) || true'
	@passed=0; sessions=0; \
	for level in $(SDC_CHECK_LEVELS); do for mode in $(VIEWS_MODES); do for corner in $(SDC_CHECK_CORNERS); do \
	    log=$(SDC_CHECK_FOLDER)/$${level}_$${mode}_$$corner.log; \
	    sessions=$$((sessions + 1)); \
	    grep -h "^SDC check" $$log || echo "SDC check $$level $$mode $$corner: FAIL, no verdict in $$log"; \
	    if grep -q "^SDC check .*: PASS" $$log; then passed=$$((passed + 1)); fi; \
	done; done; done; \
	echo "views-sdc-check: $$passed of $$sessions sessions pass"; \
	test $$passed -eq $$sessions

# Corner order of the timing views (scripts/views_corner_check.py): every delay and output transition of each level's
# FF view below its TT view's, and those below the SS view's, so that no view carries another corner's delays. The
# same run derives four bad fast views from the lane's and fails unless the check fails on each of them.
#   make views-corner-check       the hand-off views of both levels, in VIEWS
#   make abstract-corner-check    the lane's abstract views that the top's stages read, in the lane's folder
VIEWS_CORNER_CHECK = python3 scripts/views_corner_check.py
views_corner_libs = $(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).lib)
.PHONY: views-corner-check abstract-corner-check
views-corner-check: $(call views_corner_libs,tlsrx_lane,$(lane_views)) $(call views_corner_libs,tlsrx_top,$(top_views)) \
    scripts/views_corner_check.py
	@failed=0; \
	$(VIEWS_CORNER_CHECK) --level tlsrx_lane $(call views_corner_libs,tlsrx_lane,$(lane_views)) || failed=1; \
	$(VIEWS_CORNER_CHECK) --level tlsrx_top $(call views_corner_libs,tlsrx_top,$(top_views)) || failed=1; \
	$(VIEWS_CORNER_CHECK) --level tlsrx_lane --bad-inputs $(VIEWS)/corner_check_bad \
	    $(call views_corner_libs,tlsrx_lane,$(lane_views)) > $(VIEWS)/corner_check_bad.log 2>&1 || failed=1; \
	grep -h "bad inputs" $(VIEWS)/corner_check_bad.log; \
	exit $$failed
abstract-corner-check: $(LANE)/tlsrx_lane.lef scripts/views_corner_check.py
	@failed=0; \
	$(VIEWS_CORNER_CHECK) --level tlsrx_lane $(call views_corner_libs,tlsrx_lane,$(LANE)) || failed=1; \
	$(VIEWS_CORNER_CHECK) --level tlsrx_lane --bad-inputs $(LANE)/corner_check_bad \
	    $(call views_corner_libs,tlsrx_lane,$(LANE)) > $(LANE)/logs/corner_check_bad.log 2>&1 || failed=1; \
	grep -h "bad inputs" $(LANE)/logs/corner_check_bad.log; \
	exit $$failed

# Probe of the trap that the check guards against: the lane's FF view written in one session with the SS and FF
# scenes loaded (scripts/views_corner_probe.tcl), compared with the views stage's and given to the check, which must
# fail on it. Not part of make signoff, since it judges the timer's behaviour, not the design.
.PHONY: views-corner-probe
views-corner-probe: $(VIEWS_LANE)/final.odb $(call views_corner_libs,tlsrx_lane,$(lane_views)) \
    scripts/views_corner_probe.tcl scripts/views_corner_check.py
	@mkdir -p $(VIEWS)/corner_probe/logs
	FLOW_LEVEL=tlsrx_lane FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(VIEWS)/corner_probe FLOW_CORNER=SS \
	    VIEWS_DATABASE=$(VIEWS_LANE)/final.odb \
	    $(call LAYOUT_STAGE,scripts/views_corner_probe.tcl,$(VIEWS)/corner_probe/logs/probe.log)
	@grep -h "^Views corner probe" $(VIEWS)/corner_probe/logs/probe.log
	@echo "Views corner probe: lines that differ from the views stage's FF view, its header aside:"; \
	diff <(grep -v '^/\*' $(lane_views)/tlsrx_lane_ff.lib) <(grep -v '^/\*' $(VIEWS)/corner_probe/tlsrx_lane_ff.lib) \
	    | sed 's/^/    /' || true
	@if $(VIEWS_CORNER_CHECK) --level tlsrx_lane $(lane_views)/tlsrx_lane_ss.lib $(lane_views)/tlsrx_lane_tt.lib \
	    $(VIEWS)/corner_probe/tlsrx_lane_ff.lib; then \
	    echo "views-corner-probe: FAIL, the check passed the FF view of the two-corner session"; exit 1; \
	else echo "views-corner-probe: PASS, the check failed the FF view of the two-corner session"; fi
