# Metal-only ECO of the top

.PHONY: eco-start

ECO_DIR := $(BUILD)/csr_indexer_eco
START_DIR := $(BUILD)/csr_indexer

# RTL that the ECO implements
# An ECO that keeps the function of rtl/ leaves these as they are. One that
# changes it names its own RTL folder, a design description that lists it
# and the netlist synthesized from it, which the sign-off's equivalence reads.
ECO_RTL_DIR ?= rtl
ECO_DESIGN ?= designs/csr_indexer.json
ECO_SYNTH ?= $(START_DIR)/1_synth.v
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(csr_indexer_RTL))

# Start: release 1.6's routed databases, rebuilt from this checkout
# The ECO stops here unless both levels' routed DEF and GDS have the digests
# in eco/start.digests, which are release 1.6's (record release-1.6). The
# slice's lines are also release 1.5's, because release 1.6 left the slice
# as it was.
$(ECO_DIR)/start.digests: $(BUILD)/csr_slice/6_final.gds $(START_DIR)/6_final.gds eco/start.digests
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory layout-digests DIGESTS=eco/start.digests
	cp eco/start.digests $@

eco-start: $(ECO_DIR)/start.digests

-include eco/patch.mk
-include eco/route.mk
-include eco/trial.mk
