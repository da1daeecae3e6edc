# Sources of the earlier releases, rebuilt from the checkout's. rtl/ and tb/ hold release 1.3's sources. Taking back
# releases/mend_1.3.patch (the repairs of the dispatcher's stop and of the MBIST start's update edge) and then
# releases/base_1.3.patch (the identity fields) gives release 1.2's, which are release 1.1's since the 1 GHz grade
# changed no source, and taking back the release 1.1 patches in eco/, last first, gives release 1.0's. Each tree
# must equal its release's list of checksums file for file, so a change to rtl/ or tb/ that the patches do not
# carry stops every earlier release's target here. Release 1.2's RTL with the repairs applied is the reference of
# the proof of release 1.3's identity fields (make/base_equiv.mk).
RELEASE_SOURCES := $(BUILD)/release
RELEASE_1_0 := $(RELEASE_SOURCES)/1.0
RELEASE_1_2 := $(RELEASE_SOURCES)/1.2
RELEASE_1_2_MENDED := $(RELEASE_SOURCES)/1.2-mended
BASE_PATCH := releases/base_1.3.patch
MEND_PATCH := releases/mend_1.3.patch
SOURCE_FILES := $(shell find rtl tb -type f ! -path '*/__pycache__/*')

.PHONY: release-sources
release-sources: $(RELEASE_1_0)/sources $(RELEASE_1_2)/sources
$(RELEASE_1_2)/sources: $(SOURCE_FILES) $(MEND_PATCH) $(BASE_PATCH) releases/1.2.sha256 scripts/source_checksums.sh
	rm -rf $(@D) $(@D).tmp
	mkdir -p $(@D).tmp
	cp -r rtl tb $(@D).tmp/
	patch -R -p1 -s -d $(@D).tmp < $(MEND_PATCH)
	patch -R -p1 -s -d $(@D).tmp < $(BASE_PATCH)
	scripts/source_checksums.sh -check $(@D).tmp releases/1.2.sha256
	mv $(@D).tmp $(@D)
	touch $@
$(RELEASE_1_2_MENDED)/sources: $(RELEASE_1_2)/sources $(MEND_PATCH)
	rm -rf $(@D) $(@D).tmp
	mkdir -p $(@D).tmp
	cp -r $(RELEASE_1_2)/rtl $(@D).tmp/
	patch -p1 -s -d $(@D).tmp < $(MEND_PATCH)
	mv $(@D).tmp $(@D)
	touch $@
$(RELEASE_1_0)/sources: $(RELEASE_1_2)/sources $(wildcard eco/*.patch) releases/1.0.sha256 scripts/source_checksums.sh
	rm -rf $(@D) $(@D).tmp
	mkdir -p $(@D).tmp
	cp -r $(RELEASE_1_2)/rtl $(RELEASE_1_2)/tb $(@D).tmp/
	for patch in $(shell printf '%s\n' $(wildcard eco/*.patch) | sort -r); do patch -R -p1 -s -d $(@D).tmp < $$patch; done
	scripts/source_checksums.sh -check $(@D).tmp releases/1.0.sha256
	mv $(@D).tmp $(@D)
	touch $@

# Every source file of releases 1.0 and 1.2 that a rule names comes from its tree
$(RELEASE_1_0)/rtl/%: $(RELEASE_1_0)/sources
	@test -f $@
$(RELEASE_1_0)/tb/%: $(RELEASE_1_0)/sources
	@test -f $@
$(RELEASE_1_2)/rtl/%: $(RELEASE_1_2)/sources
	@test -f $@
$(RELEASE_1_2)/tb/%: $(RELEASE_1_2)/sources
	@test -f $@
$(RELEASE_1_2_MENDED)/rtl/%: $(RELEASE_1_2_MENDED)/sources
	@test -f $@

# Final DEFs of the released layouts, which make signoff rebuilds at THREADS=8. Each must equal its release's list,
# written by sha256sum: release 1.0's and 1.1's from a rebuild whose lane and ECO DEFs equal those of their release
# runs, release 1.2's from the build that its whole sign-off runs read.
#   make release-layouts RELEASE=1.1
.PHONY: release-layouts
release-layouts:
	sha256sum --check --strict releases/$(RELEASE)_layouts.sha256
