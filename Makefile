# Cedar-TLSRX: synthesis and layout of the lane partition and the block top, and the checks that CI runs.
# The tool commands are in tools/tools.mk; the layout stages are OpenROAD Tcl scripts in flow/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
include tools/tools.mk

# Kit views, slow corner. Synthesis maps to RVT and LVT; placement repair may also take SLVT.
# The kit and flow installation of this machine, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
KIT_LEF := $(PLATFORM)/lef
slow_libs = $(foreach vt,$(1),$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_CELL_LIBS := $(call slow_libs,RVT LVT)
LAYOUT_CELL_LIBS := $(call slow_libs,RVT LVT SLVT)
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
LANE_SRAM := fakeram_256x64
TOP_SRAM := fakeram7_256x256
# Barred in synthesis: the smallest drives and the flops without a scan twin; scan flops and clock gates come only
# from the scan swap and the RTL's wrappers
SYNTH_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Sources, from the design descriptions. Release 1.0's design descriptions name its sources as rebuilt in the build
# folder from the current ones.
include make/releases.mk
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
# Speed grade: the 850 MHz grade of releases 1.0 and 1.1 by default, or with GRADE=1g the 1 GHz grade, whose design
# descriptions, constraints, settings and sign-off configurations carry the suffix _1g and whose layouts are built
# in a folder of their own. GRADE=base is the tapeout base of release 1.3: the 1 GHz grade with spare cells and
# metal-programmable identity bits, with its own design descriptions, settings, sign-off configurations and folder,
# timed with the 1 GHz grade's constraints.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LANE_NAME := tlsrx_lane$(GRADE_SUFFIX)
TOP_NAME := tlsrx_top$(GRADE_SUFFIX)
CONSTRAINT_SUFFIX := $(if $(filter base,$(GRADE)),_1g,$(GRADE_SUFFIX))
LANE_CONSTRAINTS := constraints/tlsrx_lane$(CONSTRAINT_SUFFIX)
TOP_CONSTRAINTS := constraints/tlsrx_top$(CONSTRAINT_SUFFIX)
LANE_SDC := $(LANE_CONSTRAINTS).sdc
TOP_SDC := $(TOP_CONSTRAINTS).sdc
LANE_SETTINGS := flow/$(LANE_NAME)/settings.tcl
TOP_SETTINGS := flow/$(TOP_NAME)/settings.tcl
# A grade's floorplan and power grid scripts are the 850 MHz grade's unless it has its own
grade_script = $(firstword $(wildcard flow/$(1)$(GRADE_SUFFIX)/$(2).tcl) flow/$(1)/$(2).tcl)
LANE_FLOORPLAN := $(call grade_script,tlsrx_lane,floorplan)
LANE_POWER := $(call grade_script,tlsrx_lane,power)
TOP_FLOORPLAN := $(call grade_script,tlsrx_top,floorplan)
TOP_POWER := $(call grade_script,tlsrx_top,power)
# The grade's top takes its pins from release 1.1's slot
TOP_SLOT := $(if $(GRADE),releases/1.1_top_slot.txt)

LANE_RTL := $(call design_files,$(LANE_NAME))
TOP_RTL := $(call design_files,$(TOP_NAME))

LANE := $(BUILD)/$(if $(GRADE),$(GRADE)/)tlsrx_lane
TOP := $(BUILD)/$(if $(GRADE),$(GRADE)/)tlsrx_top
LAYOUT_SCRIPTS := flow/setup.tcl flow/checks.tcl flow/regions.tcl
# The tapeout base gets its spare cells and places the identity bits' tie cells between the scan stitch and
# detailed placement
DETAIL_FROM := $(if $(filter base,$(GRADE)),4_spares,4_stitched)

.PHONY: all lane top synth-lane synth-top place-lane place-top abstract-lane reports equiv-lane \
    signoff-quick early check-floorplan ci ci-checks clean

all: place-lane place-top

# Lane partition
synth-lane: $(LANE)/synth.v
place-lane: $(LANE)/placed.def
abstract-lane: $(LANE)/tlsrx_lane.lef

$(LANE)/synth.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl designs/$(LANE_NAME).json
	@mkdir -p $(LANE)/logs
	SYNTH_TOP=tlsrx_lane SYNTH_OUT=$(LANE) SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) \
	SYNTH_BLACKBOXES="" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(KIT_LIB)/$(LANE_SRAM).lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(KIT_LEF)/$(LANE_SRAM).lef" SYNTH_DONT_USE="$(SYNTH_BARRED)" \
	$(call SYNTHESIZE,$(LANE)) > $(LANE)/logs/synth.log 2>&1 || { tail -30 $(LANE)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LANE)/logs/synth.log

LANE_STAGE = FLOW_LEVEL=tlsrx_lane FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(LANE) FLOW_NETLIST=$(LANE)/synth.v $(call LAYOUT_STAGE,$(1),$(2))

$(LANE)/1_floorplan.odb: $(LANE)/synth.v $(LANE_FLOORPLAN) $(LANE_SETTINGS) $(LAYOUT_SCRIPTS)
	$(call LANE_STAGE,$(LANE_FLOORPLAN),$(LANE)/logs/1_floorplan.log)
$(LANE)/2_power.odb: $(LANE)/1_floorplan.odb $(LANE_POWER)
	$(call LANE_STAGE,$(LANE_POWER),$(LANE)/logs/2_power.log)
$(LANE)/3_scan.odb: $(LANE)/2_power.odb flow/scan_swap.tcl
	$(call LANE_STAGE,flow/scan_swap.tcl,$(LANE)/logs/3_scan.log)
$(LANE)/4_global.odb: $(LANE)/3_scan.odb flow/global_place.tcl flow/regions.tcl $(LANE_SDC)
	$(call LANE_STAGE,flow/global_place.tcl,$(LANE)/logs/4_global.log)
$(LANE)/4_stitched.odb $(LANE)/scan_chains.txt &: $(LANE)/4_global.odb flow/scan_stitch.tcl
	$(call LANE_STAGE,flow/scan_stitch.tcl,$(LANE)/logs/4_stitch.log)
	@grep -h "^Stitch: [0-9]* chains" $(LANE)/logs/4_stitch.log
$(LANE)/4_spares.odb: $(LANE)/4_stitched.odb flow/spares.tcl $(LANE_SETTINGS)
	$(call LANE_STAGE,flow/spares.tcl,$(LANE)/logs/4_spares.log)
	@grep -h "^Spares:\|^Identity" $(LANE)/logs/4_spares.log
$(LANE)/placed.def $(LANE)/placed.v &: $(LANE)/$(DETAIL_FROM).odb flow/detail_place.tcl $(LANE_SDC)
	FLOW_DETAIL_FROM=$(DETAIL_FROM) $(call LANE_STAGE,flow/detail_place.tcl,$(LANE)/logs/5_placed.log)
	@grep -h "^Check:" $(LANE)/logs/5_placed.log
$(LANE)/tlsrx_lane.lef: $(LANE)/final.gds flow/abstract.tcl
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner $(call LANE_STAGE,flow/abstract.tcl,$(LANE)/logs/abstract_$$corner.log); \
	    grep -h "^Abstract" $(LANE)/logs/abstract_$$corner.log; \
	done

# Lane clock tree, routing and final views, from the placed lane
ROUTE_SCRIPTS := flow/route_setup.tcl flow/identity_wires.tcl $(LAYOUT_SCRIPTS)
.PHONY: cts-lane route-lane finish-lane
cts-lane: $(LANE)/6_cts.odb
route-lane: $(LANE)/8_route.odb
finish-lane: $(LANE)/final.gds

$(LANE)/6_cts.odb: $(LANE)/placed.def flow/cts.tcl $(ROUTE_SCRIPTS) $(LANE_SDC)
	$(call LANE_STAGE,flow/cts.tcl,$(LANE)/logs/6_cts.log)
	@grep -h "^Slack 6_cts\|^Hold buffers" $(LANE)/logs/6_cts.log
$(LANE)/7_groute.odb: $(LANE)/6_cts.odb flow/global_route.tcl
	@mkdir -p $(LANE)/reports
	$(call LANE_STAGE,flow/global_route.tcl,$(LANE)/logs/7_groute.log)
	@grep -h "^Slack 7_groute\|^Hold buffers" $(LANE)/logs/7_groute.log
$(LANE)/8_route.odb: $(LANE)/7_groute.odb flow/detail_route.tcl
	$(call LANE_STAGE,flow/detail_route.tcl,$(LANE)/logs/8_route.log)
	@grep -h "^Slack 8_route\|Number of violations" $(LANE)/logs/8_route.log | tail -3
$(LANE)/9_eco.odb: $(LANE)/8_route.odb flow/eco.tcl
	$(call LANE_STAGE,flow/eco.tcl,$(LANE)/logs/9_eco.log)
	@grep -h "^ECO\|^Slack 9_eco" $(LANE)/logs/9_eco.log
$(LANE)/final.def $(LANE)/final.v $(LANE)/final.gds &: $(LANE)/9_eco.odb flow/finish.tcl
	$(call LANE_STAGE,flow/finish.tcl,$(LANE)/logs/10_finish.log)
	@grep -h "^Stream:" $(LANE)/logs/10_finish.log

# Block top, with the lane's placed abstract
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.def

$(TOP)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl designs/$(TOP_NAME).json
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=tlsrx_top SYNTH_OUT=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOXES="tlsrx_lane" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(KIT_LIB)/$(TOP_SRAM).lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(KIT_LEF)/$(TOP_SRAM).lef" SYNTH_DONT_USE="$(SYNTH_BARRED)" \
	$(call SYNTHESIZE,$(TOP)) > $(TOP)/logs/synth.log 2>&1 || { tail -30 $(TOP)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP)/logs/synth.log

TOP_STAGE = FLOW_LEVEL=tlsrx_top FLOW_GRADE=$(GRADE) FLOW_RESULTS=$(TOP) FLOW_NETLIST=$(TOP)/synth.v FLOW_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef \
    FLOW_BLOCK_LIBS=$(LANE)/tlsrx_lane_ss.lib FLOW_BLOCK_FAST_LIBS=$(LANE)/tlsrx_lane_ff.lib $(call LAYOUT_STAGE,$(1),$(2))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(LANE)/tlsrx_lane.lef $(TOP_FLOORPLAN) $(TOP_SETTINGS) $(TOP_SLOT) \
    $(LAYOUT_SCRIPTS)
	$(call TOP_STAGE,$(TOP_FLOORPLAN),$(TOP)/logs/1_floorplan.log)
$(TOP)/2_power.odb: $(TOP)/1_floorplan.odb $(TOP_POWER)
	$(call TOP_STAGE,$(TOP_POWER),$(TOP)/logs/2_power.log)
$(TOP)/3_scan.odb: $(TOP)/2_power.odb flow/scan_swap.tcl
	$(call TOP_STAGE,flow/scan_swap.tcl,$(TOP)/logs/3_scan.log)
$(TOP)/4_global.odb: $(TOP)/3_scan.odb flow/global_place.tcl flow/regions.tcl $(TOP_SDC)
	$(call TOP_STAGE,flow/global_place.tcl,$(TOP)/logs/4_global.log)
$(TOP)/4_stitched.odb $(TOP)/scan_chains.txt &: $(TOP)/4_global.odb $(LANE)/scan_chains.txt flow/scan_stitch.tcl
	FLOW_BLOCK_CHAINS=$(LANE)/scan_chains.txt $(call TOP_STAGE,flow/scan_stitch.tcl,$(TOP)/logs/4_stitch.log)
	@grep -h "^Stitch: [0-9]* chains" $(TOP)/logs/4_stitch.log
$(TOP)/4_spares.odb: $(TOP)/4_stitched.odb flow/spares.tcl $(TOP_SETTINGS)
	$(call TOP_STAGE,flow/spares.tcl,$(TOP)/logs/4_spares.log)
	@grep -h "^Spares:\|^Identity" $(TOP)/logs/4_spares.log
$(TOP)/placed.def $(TOP)/placed.v &: $(TOP)/$(DETAIL_FROM).odb flow/detail_place.tcl $(TOP_SDC)
	FLOW_DETAIL_FROM=$(DETAIL_FROM) $(call TOP_STAGE,flow/detail_place.tcl,$(TOP)/logs/5_placed.log)
	@grep -h "^Check:" $(TOP)/logs/5_placed.log

# Top clock tree, routing and final views, from the placed top with the routed lane's abstract
.PHONY: cts-top route-top finish-top
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/8_route.odb
finish-top: $(TOP)/final.gds

$(TOP)/6_cts.odb: $(TOP)/placed.def flow/cts.tcl $(ROUTE_SCRIPTS) $(TOP_SDC)
	$(call TOP_STAGE,flow/cts.tcl,$(TOP)/logs/6_cts.log)
	@grep -h "^Slack 6_cts\|^Hold buffers" $(TOP)/logs/6_cts.log
$(TOP)/7_groute.odb: $(TOP)/6_cts.odb flow/global_route.tcl
	@mkdir -p $(TOP)/reports
	$(call TOP_STAGE,flow/global_route.tcl,$(TOP)/logs/7_groute.log)
	@grep -h "^Slack 7_groute\|^Hold buffers" $(TOP)/logs/7_groute.log
$(TOP)/8_route.odb: $(TOP)/7_groute.odb flow/detail_route.tcl
	$(call TOP_STAGE,flow/detail_route.tcl,$(TOP)/logs/8_route.log)
	@grep -h "^Slack 8_route\|Number of violations" $(TOP)/logs/8_route.log | tail -3
$(TOP)/9_eco.odb: $(TOP)/8_route.odb flow/eco.tcl
	$(call TOP_STAGE,flow/eco.tcl,$(TOP)/logs/9_eco.log)
	@grep -h "^ECO\|^Slack 9_eco" $(TOP)/logs/9_eco.log
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds &: $(TOP)/9_eco.odb $(LANE)/final.gds flow/finish.tcl
	FLOW_BLOCK_GDS=$(LANE)/final.gds $(call TOP_STAGE,flow/finish.tcl,$(TOP)/logs/10_finish.log)
	@grep -h "^Stream:" $(TOP)/logs/10_finish.log

# Feed points of the block's bumps for the sign-off IR check, from the top's power grid: 16 um pads on the plan's
# 50 um bump pitch. The output is committed; run this after a change to the top's grid.
.PHONY: bump-sources
bump-sources: $(TOP)/placed.def
	python3 scripts/bump_sources.py $(TOP)/placed.def 50 16 signoff/tlsrx_top.sources.toml

# Worst paths, cells and utilization at placement, in func and mbist
reports: $(LANE)/placed.def $(TOP)/placed.def
	for level in tlsrx_lane tlsrx_top; do \
	    for mode in func mbist; do \
	        FLOW_MODE=$$mode FLOW_STAGE=5_placed FLOW_LEVEL=$$level FLOW_RESULTS=$(BUILD)/$$level \
	        FLOW_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef FLOW_BLOCK_LIBS=$(LANE)/tlsrx_lane_ss.lib \
	        $(call LAYOUT_STAGE,flow/report.tcl,$(BUILD)/$$level/logs/report_$$mode.log); \
	        head -4 $(BUILD)/$$level/reports/5_placed_$$mode.txt; \
	    done; \
	done

# Equivalence of the lane's placed netlist with its RTL
equiv-lane: $(LANE)/placed.def
	$(call PROVE_EQUAL,tlsrx_lane,$(LANE)/synth.v,$(LANE)/placed.v,$(LANE)/equiv,$(LANE_RTL),\
	    $(LAYOUT_CELL_LIBS) $(KIT_LIB)/$(LANE_SRAM).lib)

# Sign-off: the lock, the design descriptions, the bench, its coverage and its mutants at both levels of the tapeout
# base on the current sources, the two levels side by side with their own output folders. The earlier releases'
# configurations are left out, since their sources are rebuilt through the patches of their ECOs and repairs, which
# the base does not use.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
signoff-quick:
	status=0; \
	signoff run signoff/tlsrx_lane_base.toml --only $(SIGNOFF_FUNCTION) -j 6 --out $(BUILD)/signoff/tlsrx_lane_base.quick \
	    > $(BUILD)/signoff-quick-tlsrx_lane_base.log 2>&1 & lane=$$!; \
	signoff run signoff/tlsrx_top_base.toml --only $(SIGNOFF_FUNCTION) -j 8 --out $(BUILD)/signoff/tlsrx_top_base.quick \
	    > $(BUILD)/signoff-quick-tlsrx_top_base.log 2>&1 & top=$$!; \
	wait $$lane || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/signoff-quick-tlsrx_lane_base.log $(BUILD)/signoff-quick-tlsrx_top_base.log; \
	exit $$status

# Constraints and taps of both levels, the lane on its placed DEF and the top on its synthesized netlist
early: $(LANE)/placed.def $(LANE)/tlsrx_lane.lef $(TOP)/synth.v
	signoff run signoff/$(LANE_NAME).toml --early $(LANE)/placed.def --out $(BUILD)/signoff/$(LANE_NAME).early
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/synth.v --out $(BUILD)/signoff/$(TOP_NAME).early

# The placed designs and the flow's settings against the floorplan targets
check-floorplan: $(LANE)/placed.def $(TOP)/placed.def
	CHECK_LEVEL=tlsrx_lane CHECK_SETTINGS=$(LANE_SETTINGS) CHECK_DEF=$(LANE)/placed.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=tlsrx_top CHECK_SETTINGS=$(TOP_SETTINGS) CHECK_DEF=$(TOP)/placed.def CHECK_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Grid-only static IR estimate of both levels at the workload's estimated power
IR := $(BUILD)/ir
IR_STAGE = FLOW_CORNER=TT FLOW_RESULTS=$(IR) IR_LANE_DEF=$(LANE)/placed.def IR_TOP_DEF=$(TOP)/placed.def \
    $(call LAYOUT_STAGE,scripts/ir_estimate.tcl,$(1))
.PHONY: ir-estimate
ir-estimate: $(TOP)/placed.def $(LANE)/placed.def $(LANE)/tlsrx_lane.lef scripts/ir_estimate.tcl
	@mkdir -p $(IR)/logs
	FLOW_LEVEL=tlsrx_top IR_DATABASE=$(TOP)/2_power.odb FLOW_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef \
	    $(call IR_STAGE,$(IR)/logs/tlsrx_top.log)
	FLOW_LEVEL=tlsrx_lane IR_DATABASE=$(LANE)/5_placed.odb $(call IR_STAGE,$(IR)/logs/tlsrx_lane.log)
	@grep -h "^Drop:" $(IR)/logs/tlsrx_top.log $(IR)/logs/tlsrx_lane.log

# Pictures of the placed levels for the README and the run records: the floorplan with its macros, and a map of
# the units' cells (lane: ingress, AES, egress, tail, hash engine; top: receive stage, dispatcher, merger, cache,
# TAP, BIST control, ring node)
PICTURES := runs/pictures
LANE_MAP_UNITS := u_ingress u_aes u_egress u_tail u_hash0
TOP_MAP_UNITS := u_dispatch.u_rx u_dispatch u_merge u_ctx_cache u_tap u_bist_ctrl u_ring_node
UNIT_MAP = FLOW_HOME=$(FLOW_HOME) UNIT_MAP_DEF=$(1) UNIT_MAP_BOXES=$(BUILD)/$(2).boxes UNIT_MAP_UNITS="$(3)" $(4) \
    openroad -no_init -no_splash -exit scripts/unit_map.tcl > $(BUILD)/$(2).log 2>&1 && \
    python3 scripts/unit_map.py $(BUILD)/$(2).boxes $(PICTURES)/$(2).png $(5)
.PHONY: pictures
pictures: $(LANE)/placed.def $(TOP)/placed.def
	@mkdir -p $(PICTURES)
	$(call UNIT_MAP,$(LANE)/placed.def,lane_units,$(LANE_MAP_UNITS),,4)
	$(call UNIT_MAP,$(TOP)/placed.def,top_units,$(TOP_MAP_UNITS),UNIT_MAP_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef,3)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(PICTURES)/top_placed.png \
	    PICTURE_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > $(BUILD)/top_placed_picture.log 2>&1

# Pictures of the routed levels, with their signal and clock wires; a grade's carry its suffix
.PHONY: pictures-final
pictures-final: $(LANE)/final.def $(TOP)/final.def
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=$(PICTURES)/lane_routed$(GRADE_SUFFIX).png PICTURE_ROUTING=1 \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/lane_routed_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(PICTURES)/top_routed$(GRADE_SUFFIX).png PICTURE_ROUTING=1 \
	    PICTURE_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > $(BUILD)/top_routed_picture.log 2>&1

# Pictures of the tapeout base's spare clusters and identity tie pairs over the final layouts
SPARE_MAP = FLOW_HOME=$(FLOW_HOME) SPARE_MAP_DEF=$(1) SPARE_MAP_BOXES=$(BUILD)/$(2).boxes $(4) \
    openroad -no_init -no_splash -exit scripts/spare_map.tcl > $(BUILD)/$(2).log 2>&1 && \
    python3 scripts/unit_map.py $(BUILD)/$(2).boxes $(PICTURES)/$(2).png $(3) && grep -h "^spare_map" $(BUILD)/$(2).log
.PHONY: pictures-spares
pictures-spares: $(LANE)/final.def $(TOP)/final.def
	@mkdir -p $(PICTURES)
	$(call SPARE_MAP,$(LANE)/final.def,lane_spares,4,)
	$(call SPARE_MAP,$(TOP)/final.def,top_spares,3,SPARE_MAP_BLOCK_LEFS=$(LANE)/tlsrx_lane.lef)

include make/views.mk

# Shift through every chain of the placed netlists, a flush and a walking pattern in and out, with every flop and
# lockup latch checked in its place in the chain order file. The placed stage takes chain orders traced from
# 5_placed.odb by the same script as the hand-off's, rather than the stitch's scan_chains.txt, so that CI checks the
# tracer and the file format on every landing. SCAN_STAGE = final takes the routed netlists of the folders that
# make views reads and the hand-off's chain orders; their chains have hold buffers on some links.
SCAN_FOLDER ?= $(BUILD)/$(if $(GRADE),$(GRADE)/)scan_shift
SCAN_CELLS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_STAGE ?= placed
ifeq ($(SCAN_STAGE),final)
SCAN_LANE_NETLIST := $(VIEWS_LANE)/final.v
SCAN_TOP_NETLIST := $(VIEWS_TOP)/final.v
SCAN_LANE_ORDER := $(VIEWS)/tlsrx_lane/tlsrx_lane_chain_order.txt
SCAN_TOP_ORDER := $(VIEWS)/tlsrx_top/tlsrx_top_chain_order.txt
else
SCAN_LANE_NETLIST := $(LANE)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST := $(TOP)/$(SCAN_STAGE).v
SCAN_LANE_ORDER := $(VIEWS)/$(SCAN_STAGE)/tlsrx_lane_chain_order.txt
SCAN_TOP_ORDER := $(VIEWS)/$(SCAN_STAGE)/tlsrx_top_chain_order.txt
endif
.PHONY: scan-shift
scan-shift: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_LANE_ORDER) $(SCAN_TOP_ORDER)
	tclsh scripts/scan_shift.tcl -folder $(SCAN_FOLDER)/tlsrx_lane -chains $(SCAN_LANE_ORDER) -count 4 -spread 1 \
	    -bench tlsrx_scan_lane_tb -design u_lane \
	    -simulate "$(call FOUR_STATE_SIM,$(SCAN_FOLDER)/tlsrx_lane/files.f,tlsrx_scan_order,1,,)" \
	    $(SCAN_CELLS) $(SCAN_LANE_NETLIST) tb/models/$(LANE_SRAM).v tb/scan/tlsrx_scan_shift.sv tb/scan/tlsrx_scan_lane_tb.sv
	tclsh scripts/scan_shift.tcl -folder $(SCAN_FOLDER)/tlsrx_top -chains $(SCAN_TOP_ORDER) -count 16 -spread 2 \
	    -block-chains $(SCAN_LANE_ORDER) -bench tlsrx_scan_top_tb -design u_top \
	    -simulate "$(call FOUR_STATE_SIM,$(SCAN_FOLDER)/tlsrx_top/files.f,tlsrx_scan_order,1,,)" \
	    $(SCAN_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v \
	    tb/scan/tlsrx_scan_shift.sv tb/scan/tlsrx_scan_top_tb.sv

# The flow's checks run on the tapeout base, each in a make of its own with GRADE=base
CI_BASE_CHECKS := xcheck place-lane equiv-lane early abstract-corner-check place-top check-floorplan scan-shift
CI_CHECKS := signoff-quick unit bench-watch $(addprefix ci-base-,$(CI_BASE_CHECKS))
ci: $(CI_CHECKS)
ci-base-%:
	$(MAKE) --no-print-directory GRADE=base $*
ci-checks:
	@echo $(CI_CHECKS)

clean:
	rm -rf $(LANE) $(TOP)

# Unit benches, each part as the design under test: the lane (its port and register rules, with one and two hash
# engines), the TAP, BIST control, ring node and leaf cells, the tail unit, the hash engine, the top's merger,
# dispatcher and cache, the AES core, and the SRAM wrappers. They hold the checks that catch the sign-off mutants
# surviving at the top's ports (Verification, section Checks for the survivors). Four run side by side; every bench
# runs, and the target fails if any fails.
UNIT_BENCHES := unit-lane-2 unit-lane-1 unit-infra unit-tail unit-hash unit-top unit-aes unit-sram unit-tap-update \
    unit-stop-interleave
.PHONY: unit $(UNIT_BENCHES)
unit:
	@mkdir -p $(BUILD); status=0; \
	$(MAKE) -k -j 4 --no-print-directory $(UNIT_BENCHES) > $(BUILD)/unit.log 2>&1 || status=$$?; \
	grep -h "^unit:" $(BUILD)/unit.log || true; \
	[ $$status -eq 0 ] || { tail -n 60 $(BUILD)/unit.log; echo "unit: FAIL, whole output in $(BUILD)/unit.log"; exit 1; }
UNIT_REPORT = && echo "unit: $(1) pass" || { echo "unit: $(1) FAIL"; exit 1; }
unit-lane-2:
	$(MAKE) -C tb/unit/lane rules ENGINES=2 $(call UNIT_REPORT,lane rules with two hash engines)
unit-lane-1: unit-lane-2
	$(MAKE) -C tb/unit/lane rules ENGINES=1 $(call UNIT_REPORT,lane rules with one hash engine)
unit-infra:
	$(MAKE) -C tb/unit/infra all $(call UNIT_REPORT,TAP BIST control ring node and leaf cells)
unit-tail:
	sh tb/unit/tail/run.sh $(call UNIT_REPORT,tail unit)
unit-hash:
	sh tb/unit/hash/run.sh $(call UNIT_REPORT,hash engine)
unit-top:
	sh tb/unit/top/run.sh $(call UNIT_REPORT,merger dispatcher and cache)
unit-aes:
	$(MAKE) -C tb/unit/aes sim $(call UNIT_REPORT,AES core)
# The SRAM wrappers' bench in four states, on the RTL and on the two mutant copies that it must catch
unit-sram:
	sh scripts/sram_unit.sh $(BUILD)/unit/sram "$(call FOUR_STATE_SIM,@LIST@,tlsrx_sram_hold_tb,1,,)" \
	    $(call UNIT_REPORT,SRAM wrappers with the SRAM hold)

# The block top's RTL with a host that stops TCK low in Update-DR after the MBIST start, in four states. With
# TAP_UPDATE_RTL=1.2 it runs on release 1.2's sources instead, whose TAP starts the run only when TCK rises again,
# and must fail there with the bench's own failure line.
TAP_UPDATE_RTL ?= current
TAP_UPDATE_DIR = $(BUILD)/unit/tap_update/$(TAP_UPDATE_RTL)
TAP_UPDATE_FILES = $(if $(filter 1.2,$(TAP_UPDATE_RTL)),$(call design_files,tlsrx_top_1g),$(call \
    design_files,tlsrx_top_base) model/tlsrx_tie_cells.v) tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v \
    tests/unit/tlsrx_tap_update_tb.sv
.PHONY: unit-tap-update
unit-tap-update: $(if $(filter 1.2,$(TAP_UPDATE_RTL)),$(RELEASE_1_2)/sources)
	@mkdir -p $(TAP_UPDATE_DIR)
	@printf '%s\n' $(TAP_UPDATE_FILES) > $(TAP_UPDATE_DIR)/files.f
	@status=0; $(call FOUR_STATE_SIM,$(TAP_UPDATE_DIR)/files.f,tlsrx_tap_update_tb,1,,) > $(TAP_UPDATE_DIR)/sim.log 2>&1 \
	    || status=$$?; grep '^tlsrx_tap_update_tb:\|UNIT PASS\|TAP UNIT FAIL' $(TAP_UPDATE_DIR)/sim.log || true; \
	if [ "$(TAP_UPDATE_RTL)" = 1.2 ]; then \
	    if [ $$status -ne 0 ] && grep -q '^TAP UNIT FAIL: MBIST_STATUS' $(TAP_UPDATE_DIR)/sim.log; then \
	        echo "unit: the TAP update bench fails on release 1.2's RTL, as it must"; \
	    else echo "unit: the TAP update bench did not fail on release 1.2's RTL"; exit 1; fi; \
	elif [ $$status -eq 0 ] && grep -q '^UNIT PASS' $(TAP_UPDATE_DIR)/sim.log && ! grep -q 'TAP UNIT FAIL' $(TAP_UPDATE_DIR)/sim.log; then \
	    echo "unit: MBIST start on the falling edge in Update-DR pass"; \
	else tail -n 20 $(TAP_UPDATE_DIR)/sim.log; echo "unit: MBIST start on the falling edge in Update-DR FAIL"; exit 1; fi

# The block top's RTL with a sender that interleaves two lanes' records while a stop begins, in four states. With
# STOP_RTL=1.2 it runs on release 1.2's sources instead, whose dispatcher holds the records' later segments behind a
# waiting first segment, and must fail there with the bench's own failure line.
STOP_RTL ?= current
STOP_DIR = $(BUILD)/unit/stop_interleave/$(STOP_RTL)
STOP_FILES = $(if $(filter 1.2,$(STOP_RTL)),$(call design_files,tlsrx_top_1g),$(call \
    design_files,tlsrx_top_base) model/tlsrx_tie_cells.v) tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v \
    tests/unit/tlsrx_stop_interleave_tb.sv
.PHONY: unit-stop-interleave
unit-stop-interleave: $(if $(filter 1.2,$(STOP_RTL)),$(RELEASE_1_2)/sources)
	@mkdir -p $(STOP_DIR)
	@printf '%s\n' $(STOP_FILES) > $(STOP_DIR)/files.f
	@status=0; $(call FOUR_STATE_SIM,$(STOP_DIR)/files.f,tlsrx_stop_interleave_tb,1,,) > $(STOP_DIR)/sim.log 2>&1 \
	    || status=$$?; grep '^tlsrx_stop_interleave_tb:\|UNIT PASS\|STOP UNIT FAIL' $(STOP_DIR)/sim.log || true; \
	if [ "$(STOP_RTL)" = 1.2 ]; then \
	    if [ $$status -ne 0 ] && grep -q '^STOP UNIT FAIL: beats' $(STOP_DIR)/sim.log; then \
	        echo "unit: the interleaved stop bench fails on release 1.2's RTL, as it must"; \
	    else echo "unit: the interleaved stop bench did not fail on release 1.2's RTL"; exit 1; fi; \
	elif [ $$status -eq 0 ] && grep -q '^UNIT PASS' $(STOP_DIR)/sim.log && ! grep -q 'STOP UNIT FAIL' $(STOP_DIR)/sim.log; then \
	    echo "unit: stop with interleaved lanes pass"; \
	else tail -n 20 $(STOP_DIR)/sim.log; echo "unit: stop with interleaved lanes FAIL"; exit 1; fi

# Four-state reset check on the RTL, or with XCHECK_NETLIST on the netlists of the top and the lane
include tools/sim.mk
XCHECK_FOLDER ?= $(BUILD)/xcheck/rtl
XCHECK_SEED ?= 1
XCHECK_NETLIST ?=
XCHECK_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(if $(XCHECK_NETLIST),$(addprefix \
    $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v))
XCHECK_DESIGN ?= $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(TOP_RTL) $(if $(filter base,$(GRADE)),model/tlsrx_tie_cells.v))
XCHECK_FILES = $(XCHECK_CELLS) $(XCHECK_DESIGN) tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v \
    tb/xcheck/tlsrx_xcheck_tb.sv
XCHECK_RUN = $(call FOUR_STATE_SIM,$(XCHECK_FOLDER)/files.f,tlsrx_xcheck_tb,$(XCHECK_SEED),$(if \
    $(XCHECK_NETLIST),XCHECK_NETLIST),$(XCHECK_PLUSARGS))

.PHONY: xcheck
xcheck:
	scripts/xcheck.sh $(XCHECK_FOLDER) "$(XCHECK_RUN)" $(XCHECK_FILES)

# Project checks on the layout netlists and final layouts: flat timing, gate-level MBIST, TAP and reset simulations,
# the final layout check and the IR sum of both levels
include make/flat.mk make/gate.mk make/phys.mk make/eco.mk make/eco_checks.mk make/slot.mk make/base_equiv.mk make/base.mk make/revision.mk make/mend.mk

# Whole sign-off of both levels from the sources. Release 1.3, the default, is the tapeout base of the 1 GHz grade,
# built from the checkout's sources in build/base, with release 1.2's checks and the base's own. Release 1.2 is the
# 1 GHz grade: it builds the grade's lane to GDS with its views, then the top with them, runs the sign-off command on
# the grade's configurations and the project's checks on its layouts, with the clock insertion delays and the slot
# check against release 1.1 added. Releases 1.0 to 1.2 have the faults that release 1.3 repairs, and their benches
# fail the testbench's stop case. Release 1.1 rebuilds release 1.0's lane and top to GDS
# with the lane's views, applies the SRAM hold ECO to each level, runs the sign-off command on the ECO's configurations
# (the lane first, since the top takes the lane's power from its run), builds the hand-off views of the ECO's layouts
# and runs the project's own checks on them. RELEASE=1.0 signs off release 1.0's layouts with its own configurations:
#   make signoff RELEASE=1.0
# A failed build stops it. After that every check runs, and the target fails if any did. SIGNOFF OPEN, with every
# miss on the pending list, exits 0.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.3)
SIGNOFF_BUILD := finish-lane abstract-lane finish-top
SIGNOFF_CONFIGS := tlsrx_lane_base tlsrx_top_base
SIGNOFF_LAYOUTS := GRADE=base SRAM_STRESS_FACTOR=1.60
else ifeq ($(RELEASE),1.2)
SIGNOFF_BUILD := finish-lane abstract-lane finish-top
SIGNOFF_CONFIGS := tlsrx_lane_1g tlsrx_top_1g
SIGNOFF_LAYOUTS := GRADE=1g
else ifeq ($(RELEASE),1.0)
SIGNOFF_BUILD := finish-lane abstract-lane finish-top
SIGNOFF_CONFIGS := tlsrx_lane tlsrx_top
SIGNOFF_LAYOUTS :=
else ifeq ($(RELEASE),1.1)
SIGNOFF_BUILD := finish-lane abstract-lane finish-top eco
SIGNOFF_CONFIGS := tlsrx_lane_eco tlsrx_top_eco
# The project's checks and the views read the ECO's layouts, and the sign-off runs' parasitics and reports
SIGNOFF_LAYOUTS := VIEWS_LANE=$(ECO_LANE) VIEWS_TOP=$(ECO_TOP) \
    FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_LANE_NETLIST=$(ECO_LANE)/final.v \
    FLAT_TOP_PARASITICS=$(BUILD)/signoff/tlsrx_top_eco/parasitics \
    FLAT_LANE_PARASITICS=$(BUILD)/signoff/tlsrx_lane_eco/parasitics \
    FLAT_LANE_REPORT=$(BUILD)/signoff/tlsrx_lane_eco/report.json \
    GATE_TOP_NETLIST=$(ECO_TOP)/final.v GATE_LANE_NETLIST=$(ECO_LANE)/final.v \
    LAYOUT_LANE_DEF=$(ECO_LANE)/final.def LAYOUT_TOP_DEF=$(ECO_TOP)/final.def \
    IR_LANE_REPORT=$(BUILD)/signoff/tlsrx_lane_eco/report.json IR_TOP_REPORT=$(BUILD)/signoff/tlsrx_top_eco/report.json \
    SDC_CHECK_LANE_REPORT=$(BUILD)/signoff/tlsrx_lane_eco/report.json \
    SDC_CHECK_TOP_REPORT=$(BUILD)/signoff/tlsrx_top_eco/report.json
else
$(error RELEASE is 1.3, 1.2, 1.1 or 1.0)
endif
.PHONY: signoff
signoff:
	$(MAKE) $(SIGNOFF_BUILD) $(filter GRADE=%,$(SIGNOFF_LAYOUTS))
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	$(MAKE) views $(SIGNOFF_LAYOUTS) || { echo "make signoff: the hand-off views failed"; failed=1; }; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check $(SIGNOFF_LAYOUTS) || { echo "make signoff: $$check failed"; failed=1; }; done; \
	$(MAKE) scan-shift SCAN_STAGE=final $(SIGNOFF_LAYOUTS) || { echo "make signoff: scan-shift on the final netlists failed"; failed=1; }; \
	exit $$failed
# Jobs of each whole sign-off run; a run repeats exactly at a fixed count
SIGNOFF_JOBS ?= 4
# Options of each whole sign-off run. A release run applies the release bars and leaves runs/signoff.csv as committed,
# so that its record check compares its figures with the committed ones:
#   make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?= --record
# release-layouts compares the final DEFs with the release's, lockup-hold reads the top's chain order from the views,
# and views-sdc-check reads the hand-off constraints of every mode in a plain timer with the views alone. Release 1.1
# adds the proof of its patched RTL against release 1.0's and the patched testbench with the SRAM watch, and release
# 1.2 the clock insertion delays, the slot check against release 1.1, the testbench with the SRAM watch and the
# corner order of the hand-off timing views. Release 1.3 has release 1.2's checks, the proof of its RTL against
# release 1.2's, the spare check, the identity check, the rehearsal of a metal change with every identity bit
# flipped and the SRAM stress case at 1.60; it compares its final DEFs once its release has a list of them.
SIGNOFF_SCRIPTS := $(if $(filter 1.3,$(RELEASE)),$(if $(wildcard releases/1.3_layouts.sha256),release-layouts),release-layouts) flat-timing lockup-hold views-sdc-check gate-mbist \
    gate-tap gate-xcheck check-layout ir-sum $(if $(filter 1.1,$(RELEASE)),eco-equiv eco-bench) \
    $(if $(filter 1.2 1.3,$(RELEASE)),clock-latency slot-check bench-watch views-corner-check) \
    $(if $(filter 1.3,$(RELEASE)),base-equiv spare-check identity-check identity-rehearsal flat-sram-stress)

# The testbench with the SRAM watch at the 1 GHz grade's 1.0 ns clock, on release 1.2's sources for a sign-off of
# release 1.2 and on the checkout's otherwise
.PHONY: bench-watch
bench-watch:
	$(MAKE) eco-bench ECO_BENCH_RTL=$(if $(filter 1.2,$(RELEASE)),grade,current)

# Pins of the routed top by port group, edge and layer, for the integration notes
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(TOP)/final.def

# Murphi models of the context cache, run outside CI. The variants each take one protection away and must fail
# with the counterexample that the specification section Context cache names.
MODEL_DIR      := model/murphi
MODEL_BUILD    := $(BUILD)/murphi
MODEL_RUMUR    := rumur --deadlock-detection off --threads 2
MODEL_CC       := cc -O2 -mcx16 -pthread
MODEL_PASS     := cache_messages cache_pipeline
MODEL_VARIANTS := cache_messages:HOLD_REFILL=0 cache_messages:RESYNC=0 cache_messages:RESYNC=1,ABANDON=0 \
                  cache_messages:RESYNC=2,ABANDON=0 cache_messages:RESYNC=1 cache_messages:BUSY_TO_ACCEPT=0 \
                  cache_pipeline:SET_STALL=1 cache_pipeline:SET_STALL=0 cache_pipeline:HOLD_REFILL=0 \
                  cache_pipeline:WRITE_FIRST=0 cache_pipeline:BUSY_TO_ACCEPT=0 cache_pipeline:FIFO=1 \
                  cache_pipeline:RESYNC=0 cache_pipeline:RESYNC=1,ABANDON=0 cache_pipeline:RESYNC=2,ABANDON=0 \
                  cache_pipeline:RESYNC=1

.PHONY: model
model:
	@command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_PASS); do \
	  $(MODEL_RUMUR) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 40 $(MODEL_BUILD)/$$name.log; echo "model $$name: FAIL"; exit 1; fi; \
	  echo "model $$name: pass, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -n 1)"; \
	done
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; settings=$${variant#*:}; tag=$$name-$$(echo $$settings | tr ',=' '-_'); \
	  cp $(MODEL_DIR)/$$name.m $(MODEL_BUILD)/$$tag.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    sed -i "s/^  $${setting%%=*}: [0-9]*;/  $${setting%%=*}: $${setting#*=};/" $(MODEL_BUILD)/$$tag.m; done; \
	  $(MODEL_RUMUR) --output $(MODEL_BUILD)/$$tag.c $(MODEL_BUILD)/$$tag.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$tag $(MODEL_BUILD)/$$tag.c; \
	  if $(MODEL_BUILD)/$$tag > $(MODEL_BUILD)/$$tag.log 2>&1; then \
	    echo "variant $$name $$settings: FAIL, no counterexample"; exit 1; fi; \
	  echo "variant $$name $$settings: counterexample, $$(grep -A 2 'trace for the error' $(MODEL_BUILD)/$$tag.log \
	    | tail -n 1 | sed 's/^[[:space:]]*//; s/Assertion failed: [^:]*:[^:]*: //')"; \
	done

# Reference model vectors, and the top testbench built in Verilator with every run and its time
BENCH_BUILD  ?= $(BUILD)/verif/bench
BENCH_FILES  := $(TOP_RTL) tb/models/$(LANE_SRAM).v tb/models/$(TOP_SRAM).v tb/tlsrx_tb.sv
BENCH_RUNS   ?= workload suites short stall cache protocol resets reset_sweep ring mbist mbist_fault cache_cases
BENCH_SEED   ?= 1
BENCH_FAULT  := +sram_fault=u_ctx_cache.u_ctx2.u_ram +sram_fault_addr=200 +sram_fault_bit=100 +sram_fault_value=1 \
    +fault_map_bit=18

.PHONY: vectors bench
vectors:
	python3 model/tlsrx_model.py selftest
	python3 model/tlsrx_model.py vectors

$(BENCH_BUILD)/tlsrx_tb: $(BENCH_FILES) $(wildcard tb/tlsrx_tb_*.svh)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb --top-module tlsrx_tb -Mdir $(BENCH_BUILD) \
	    -j 2 -o tlsrx_tb $(BENCH_FILES) > $(BENCH_BUILD)/verilate.log 2>&1 || { tail -20 $(BENCH_BUILD)/verilate.log; exit 1; }

bench: $(BENCH_BUILD)/tlsrx_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	  extra=$$([ $$run = mbist_fault ] && echo "$(BENCH_FAULT)" || true); start=$$(date +%s%N); \
	  $(BENCH_BUILD)/tlsrx_tb +test=$$run $$extra +seed=$(BENCH_SEED) +period_ns=1.176 > $(BENCH_BUILD)/$$run.log 2>&1 || true; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | head -n 1 || true); \
	  printf '%-12s %6d ms  %s\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 )) "$${result:-BENCH FAIL no verdict}"; \
	  if ! grep -q '^BENCH PASS' $(BENCH_BUILD)/$$run.log || grep -q '^BENCH FAIL' $(BENCH_BUILD)/$$run.log; then failed=1; fi; \
	done; exit $$failed
