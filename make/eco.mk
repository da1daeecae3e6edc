# Release 1.1: SRAMs held in the scan modes, as an ECO on release 1.0's final databases

ifndef LAYOUT_STAGE
$(error make/eco.mk needs the main Makefile read first, for the layout command and the level folders)
endif

# Patched sources: a copy of release 1.0's rtl/ and tb/ with every patch in eco/ applied in name order, which must
# equal release 1.1's list of checksums
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(RELEASE_1_0)/sources $(ECO_PATCHES) releases/1.1.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(RELEASE_1_0)/rtl $(RELEASE_1_0)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	scripts/source_checksums.sh -check $(ECO_SRC) releases/1.1.sha256
	touch $@

# Patched RTL of each level, from its release 1.1 design description, synthesized as release 1.0's for the
# equivalence checks of the ECO's netlists
ECO_LANE := $(ECO)/tlsrx_lane
ECO_TOP := $(ECO)/tlsrx_top
ECO_LANE_RTL = $(call design_files,tlsrx_lane_eco)
ECO_TOP_RTL = $(call design_files,tlsrx_top_eco)

$(ECO_LANE)/synth.v: $(ECO_SRC)/patched designs/tlsrx_lane_eco.json constraints/tlsrx_lane.sdc tools/synth.tcl
	@mkdir -p $(ECO_LANE)/logs
	SYNTH_TOP=tlsrx_lane SYNTH_OUT=$(ECO_LANE) SYNTH_RTL="$(ECO_LANE_RTL)" SYNTH_SDC=constraints/tlsrx_lane.sdc \
	SYNTH_BLACKBOXES="" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(KIT_LIB)/$(LANE_SRAM).lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(KIT_LEF)/$(LANE_SRAM).lef" SYNTH_DONT_USE="$(SYNTH_BARRED)" \
	$(call SYNTHESIZE,$(ECO_LANE)) > $(ECO_LANE)/logs/synth.log 2>&1 || { tail -30 $(ECO_LANE)/logs/synth.log; exit 1; }
$(ECO_TOP)/synth.v: $(ECO_SRC)/patched designs/tlsrx_top_eco.json constraints/tlsrx_top.sdc tools/synth.tcl
	@mkdir -p $(ECO_TOP)/logs
	SYNTH_TOP=tlsrx_top SYNTH_OUT=$(ECO_TOP) SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/tlsrx_top.sdc \
	SYNTH_BLACKBOXES="tlsrx_lane" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(KIT_LIB)/$(TOP_SRAM).lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(KIT_LEF)/$(TOP_SRAM).lef" SYNTH_DONT_USE="$(SYNTH_BARRED)" \
	$(call SYNTHESIZE,$(ECO_TOP)) > $(ECO_TOP)/logs/synth.log 2>&1 || { tail -30 $(ECO_TOP)/logs/synth.log; exit 1; }

# The ECO stage on each level's release 1.0 final database, then fill and the final views as release 1.0's
# finishing stage writes them. The lane goes first: the top's stages read the lane ECO's abstract, Liberty and GDS.
ECO_LANE_STAGE = FLOW_LEVEL=tlsrx_lane FLOW_RESULTS=$(ECO_LANE) $(call LAYOUT_STAGE,$(1),$(2))
ECO_TOP_STAGE = FLOW_LEVEL=tlsrx_top FLOW_RESULTS=$(ECO_TOP) FLOW_BLOCK_LEFS=$(ECO_LANE)/tlsrx_lane.lef \
    FLOW_BLOCK_LIBS=$(ECO_LANE)/tlsrx_lane_ss.lib FLOW_BLOCK_FAST_LIBS=$(ECO_LANE)/tlsrx_lane_ff.lib \
    $(call LAYOUT_STAGE,$(1),$(2))

.PHONY: eco eco-lane eco-top
eco: eco-lane eco-top
eco-lane: $(ECO_LANE)/tlsrx_lane.lef $(ECO_LANE)/synth.v
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v

# The hold buffer list goes with the database, for the stage's figures
$(ECO_LANE)/9_eco.odb: $(LANE)/final.gds flow/eco_sram_hold.tcl $(ROUTE_SCRIPTS)
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	cp $(LANE)/hold_buffers.txt $(ECO_LANE)/hold_buffers.txt
	ECO_START=$(LANE)/final.odb $(call ECO_LANE_STAGE,flow/eco_sram_hold.tcl,$(ECO_LANE)/logs/9_eco.log)
	@grep -h "^ECO SRAM hold: [0-9]\|^Slack \|nets routed again" $(ECO_LANE)/logs/9_eco.log
$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.gds &: $(ECO_LANE)/9_eco.odb flow/finish.tcl
	$(call ECO_LANE_STAGE,flow/finish.tcl,$(ECO_LANE)/logs/10_finish.log)
	@grep -h "^Stream:" $(ECO_LANE)/logs/10_finish.log
$(ECO_LANE)/tlsrx_lane.lef: $(ECO_LANE)/final.gds flow/abstract.tcl
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner $(call ECO_LANE_STAGE,flow/abstract.tcl,$(ECO_LANE)/logs/abstract_$$corner.log); \
	    grep -h "^Abstract" $(ECO_LANE)/logs/abstract_$$corner.log; \
	done
	@diff -q -I '^#' $@ $(LANE)/tlsrx_lane.lef || \
	    { echo "eco: the lane's abstract changed, and the top was placed with release 1.0's"; rm -f $@; exit 1; }

$(ECO_TOP)/9_eco.odb: $(TOP)/final.gds $(ECO_LANE)/tlsrx_lane.lef flow/eco_sram_hold.tcl $(ROUTE_SCRIPTS)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	cp $(TOP)/hold_buffers.txt $(ECO_TOP)/hold_buffers.txt
	ECO_START=$(TOP)/final.odb $(call ECO_TOP_STAGE,flow/eco_sram_hold.tcl,$(ECO_TOP)/logs/9_eco.log)
	@grep -h "^ECO SRAM hold: [0-9]\|^Slack \|nets routed again" $(ECO_TOP)/logs/9_eco.log
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds &: $(ECO_TOP)/9_eco.odb $(ECO_LANE)/final.gds flow/finish.tcl
	FLOW_BLOCK_GDS=$(ECO_LANE)/final.gds $(call ECO_TOP_STAGE,flow/finish.tcl,$(ECO_TOP)/logs/10_finish.log)
	@grep -h "^Stream:" $(ECO_TOP)/logs/10_finish.log

# Pictures of the ECO's routing: the touched nets' wires alone over the cells, in the part of each level that holds
# them (the lane's upper half, the top's north edge between the SRAM pairs)
ECO_TOUCHED = $(shell sed -n 's/^ECO SRAM hold: [0-9]* touched nets routed again: //p' $(1)/logs/9_eco.log)
ECO_PICTURE = python3 scripts/keep_net_wires.py $(1)/final.def $(1)/touched_nets.def '$(call ECO_TOUCHED,$(1))' && \
    QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/touched_nets.def PICTURE_PNG=$(PICTURES)/$(2).png PICTURE_ROUTING=1 \
    PICTURE_AREA="$(3)" $(4) openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(1)/logs/picture.log 2>&1
.PHONY: eco-pictures
eco-pictures: $(ECO_LANE)/final.def $(ECO_TOP)/final.def
	@mkdir -p $(PICTURES)
	$(call ECO_PICTURE,$(ECO_LANE),lane_eco_nets,0 128 92 182,)
	$(call ECO_PICTURE,$(ECO_TOP),top_eco_nets,140 262 340 296.19,PICTURE_BLOCK_LEFS=$(ECO_LANE)/tlsrx_lane.lef)
