# Release 1.3 check: its RTL proved against release 1.2's

ifndef RELEASE_1_2
$(error make/base_equiv.mk needs make/releases.mk read first, for release 1.2's sources)
endif

# Proof of release 1.3's RTL against release 1.2's at both levels, each identity bit at its tie cell's value. The top
# is proved against release 1.2's RTL with release 1.3's repairs of the dispatcher, the TAP and the BIST control
# applied, so that the proof covers the identity fields alone. The checker takes no RTL as its candidate, so each
# level's netlist from the flow's synthesis of the checkout's RTL is proved against the reference RTL, with the top's
# lanes as black boxes compared at their pins. base-equiv-bad proves the top against a copy of the reference with
# IDCODE bit 1 set, which must fail.
#   make base-equiv GRADE=base
BASE_EQUIV := $(BUILD)/base_checks/equiv
BASE_EQUIV_TOP_CLOCKS := clk ring_clk jtag_tck
BASE_EQUIV_TOP = EQUIV_CLOCKS="$(BASE_EQUIV_TOP_CLOCKS)" EQUIV_BLACKBOXES=tlsrx_lane tools/eco_equiv.sh tlsrx_top $(TOP) \
    $(1) "$(2)" "$(SYNTH_CELL_LIBS) $(KIT_LIB)/$(TOP_SRAM).lib"

.PHONY: base-equiv base-equiv-bad
BASE_EQUIV_TOP_RTL := $(patsubst $(RELEASE_1_2)/%,$(RELEASE_1_2_MENDED)/%,$(call design_files,tlsrx_top_1g))

base-equiv: $(LANE)/synth.v $(TOP)/synth.v $(RELEASE_1_2)/sources $(RELEASE_1_2_MENDED)/sources
	@test "$(GRADE)" = base || { echo "base-equiv: run with GRADE=base"; exit 1; }
	@failed=0; \
	tools/eco_equiv.sh tlsrx_lane $(LANE) $(BASE_EQUIV)/tlsrx_lane "$(call design_files,tlsrx_lane_1g)" \
	    "$(SYNTH_CELL_LIBS) $(KIT_LIB)/$(LANE_SRAM).lib" || failed=1; \
	$(call BASE_EQUIV_TOP,$(BASE_EQUIV)/tlsrx_top,$(BASE_EQUIV_TOP_RTL)) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "base-equiv: both levels proved"; else echo "base-equiv: FAIL"; fi; \
	exit $$failed
base-equiv-bad: $(TOP)/synth.v $(RELEASE_1_2_MENDED)/sources
	@test "$(GRADE)" = base || { echo "base-equiv-bad: run with GRADE=base"; exit 1; }
	rm -rf $(BASE_EQUIV)/bad
	mkdir -p $(BASE_EQUIV)/bad
	cp -r $(RELEASE_1_2_MENDED)/rtl $(BASE_EQUIV)/bad/
	sed -i "s/32'h0C5A_1001;/32'h0C5A_1003;/" $(BASE_EQUIV)/bad/rtl/tlsrx_tap.sv
	grep -q "32'h0C5A_1003;" $(BASE_EQUIV)/bad/rtl/tlsrx_tap.sv
	@status=0; $(call BASE_EQUIV_TOP,$(BASE_EQUIV)/bad/proof,$(patsubst $(RELEASE_1_2_MENDED)/%,$(BASE_EQUIV)/bad/%,$(BASE_EQUIV_TOP_RTL))) \
	    > $(BASE_EQUIV)/bad/proof.log 2>&1 || status=$$?; cat $(BASE_EQUIV)/bad/proof.log; \
	if [ $$status -eq 0 ] || ! grep -Eq "NOT-EQUIVALENT .*first difference at (jtag_tdo|.*u_tap\.dr_shift)" $(BASE_EQUIV)/bad/proof.log; then \
	    echo "base-equiv-bad: the proof did not fail at the TAP on a changed IDCODE"; exit 1; fi; \
	echo "base-equiv-bad: the proof failed at the TAP on a changed IDCODE, as it must"
