# Layout digests

.PHONY: layout-digests eco-digests

DIGEST_LEVELS ?= csr_slice csr_indexer
DIGEST_FILES := $(foreach level,$(DIGEST_LEVELS),$(level)/6_final.def $(level)/6_final.gds)

# Print the sha256 of each level's routed DEF and GDS
# Files are named from the build folder, so that the lists of two builds
# compare line for line. The target names no prerequisite, so that it never
# starts a flow stage. With DIGESTS set to a list that it printed before, it
# compares the build with that list and fails on any difference.
layout-digests:
	@missing=0; for file in $(DIGEST_FILES); do \
	  test -s $(BUILD)/$$file || { echo "layout-digests: missing $(BUILD)/$$file"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0
ifeq ($(DIGESTS),)
	@cd $(BUILD) && sha256sum $(DIGEST_FILES)
else
	@test -s $(DIGESTS) || { echo "layout-digests: no digest list $(DIGESTS)"; exit 1; }
	@digests=$$(realpath $(DIGESTS)); cd $(BUILD) && sha256sum $(DIGEST_FILES) | diff - $$digests \
	  && echo "layout-digests: PASS, $(words $(DIGEST_FILES)) files as in $(DIGESTS)" \
	  || { echo "layout-digests: FAIL, the build differs from $(DIGESTS) (< build, > list)"; exit 1; }
endif

# Print the ECO's digests beside both levels', and compare the slice's with
# the start's record, since the ECO of the top leaves the slice as it was
ECO_DIGESTS = $(CHECKS)/eco/slice.digests

eco-digests:
	@$(MAKE) --no-print-directory layout-digests DIGEST_LEVELS="$(DIGEST_LEVELS) $(patsubst $(BUILD)/%,%,$(ECO_DIR))"
	@mkdir -p $(dir $(ECO_DIGESTS)) && grep ' csr_slice/' eco/start.digests > $(ECO_DIGESTS)
	@$(MAKE) --no-print-directory layout-digests DIGEST_LEVELS=csr_slice DIGESTS=$(ECO_DIGESTS)
