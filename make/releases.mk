# Sources of releases 1.0 and 1.1, rebuilt from the current ones. rtl/ and tb/ hold the 1 GHz grade's sources,
# which are release 1.1's with the grade's own changes; those changes stand in releases/grade_1g.patch. Taking that
# patch back gives release 1.1's sources, and taking back the release 1.1 patches in eco/, last first, gives release
# 1.0's. Each tree must equal its release's list of checksums file for file, so a change to rtl/ or tb/ that the
# grade's patch does not carry stops every release 1.0 and 1.1 target here.
RELEASE_SOURCES := $(BUILD)/release
RELEASE_1_0 := $(RELEASE_SOURCES)/1.0
GRADE_PATCH := $(wildcard releases/grade_1g.patch)
SOURCE_FILES := $(shell find rtl tb -type f ! -path '*/__pycache__/*')

.PHONY: release-sources
release-sources: $(RELEASE_1_0)/sources
$(RELEASE_1_0)/sources: $(SOURCE_FILES) $(GRADE_PATCH) $(wildcard eco/*.patch) releases/1.0.sha256 \
    scripts/source_checksums.sh
	rm -rf $(@D) $(@D).tmp
	mkdir -p $(@D).tmp
	cp -r rtl tb $(@D).tmp/
	$(if $(GRADE_PATCH),patch -R -p1 -s -d $(@D).tmp < $(GRADE_PATCH))
	for patch in $(shell printf '%s\n' $(wildcard eco/*.patch) | sort -r); do patch -R -p1 -s -d $(@D).tmp < $$patch; done
	scripts/source_checksums.sh -check $(@D).tmp releases/1.0.sha256
	mv $(@D).tmp $(@D)
	touch $@

# Every source file of release 1.0 that a rule names comes from that tree
$(RELEASE_1_0)/rtl/%: $(RELEASE_1_0)/sources
	@test -f $@
$(RELEASE_1_0)/tb/%: $(RELEASE_1_0)/sources
	@test -f $@

# Final DEFs of the released layouts, which make signoff rebuilds at THREADS=8. Each must equal its release's list,
# written by sha256sum: release 1.0's and 1.1's from a rebuild whose lane and ECO DEFs equal those of their release
# runs, release 1.2's from the build that its whole sign-off runs read.
#   make release-layouts RELEASE=1.1
.PHONY: release-layouts
release-layouts:
	sha256sum --check --strict releases/$(RELEASE)_layouts.sha256
