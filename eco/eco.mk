# Release 1.6 metal-only ECO of the top

.PHONY: eco-sources eco-start

ECO_SRC := $(BUILD)/eco/src
ECO_DIR := $(BUILD)/csr_indexer_eco
START_DIR := $(BUILD)/csr_indexer

# Patched copies of the RTL and the bench
# rtl/ and tb/ stay as release 1.5 built them, and the change is applied to
# copies, with a design description that names the copies.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_COPIED := rtl tb models

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv models/*.sv) designs/csr_indexer.json eco/eco.mk
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json,sys; d=json.load(open("designs/csr_indexer.json")); p=sys.argv[1]; \
	  d["files"]=[p+"/"+f for f in d["files"]]; d["bench"]["files"]=[p+"/"+f for f in d["bench"]["files"]]; \
	  d["model"]=p+"/"+d["model"]; json.dump(d,open(p+"/designs/csr_indexer.json","w"),indent=2)' $(ECO_SRC)
	touch $@

eco-sources: $(ECO_SRC)/applied

# Start: release 1.5's routed databases, rebuilt from this checkout
# The ECO stops here unless both levels' routed DEF and GDS have release 1.5's
# digests, as recorded in runs/records/release-1.5.rst.
$(ECO_DIR)/start.digests: $(BUILD)/csr_slice/6_final.gds $(START_DIR)/6_final.gds eco/start.digests
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory layout-digests DIGESTS=eco/start.digests
	cp eco/start.digests $@

eco-start: $(ECO_DIR)/start.digests

-include eco/synth.mk
-include eco/bench.mk
-include eco/patch.mk
-include eco/route.mk
-include eco/trial.mk
