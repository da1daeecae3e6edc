# Release 1.3.1, the first metal revision of the tapeout base: its sources are the checkout's with every patch in
# eco/1.3.1/ applied in name order, in a copy, as release 1.1's were
#   make revision-sources      make revision-bench

ifndef RELEASE_SOURCES
$(error make/revision.mk needs make/releases.mk read first, for the list of source files)
endif

REVISION := $(BUILD)/revision
REVISION_SRC := $(REVISION)/src
REVISION_PATCHES := $(sort $(wildcard eco/1.3.1/*.patch))

.PHONY: revision-sources revision-bench
revision-sources: $(REVISION_SRC)/patched
$(REVISION_SRC)/patched: $(SOURCE_FILES) $(REVISION_PATCHES)
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)
	cp -r rtl tb $(REVISION_SRC)/
	for patch in $(REVISION_PATCHES); do patch -p1 -s -d $(REVISION_SRC) < $$patch; done
	touch $@

# Every source file of the revision that a rule names comes from that tree
$(REVISION_SRC)/rtl/%: $(REVISION_SRC)/patched
	@test -f $@
$(REVISION_SRC)/tb/%: $(REVISION_SRC)/patched
	@test -f $@

# The patched testbench with the SRAM watch, at the 1 GHz grade's clock, on the revision's sources
revision-bench: $(REVISION_SRC)/patched
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_RTL=revision
