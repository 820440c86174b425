# csr_indexer make rules

# Sources
# The top is synthesized with the slices as library cells, so the slice-only
# modules stay out of its file list.
csr_indexer_FILES = $(call json_list,designs/csr_indexer.json,["files"])
csr_indexer_RTL = $(filter-out $(filter-out rtl/csr_pkg.sv rtl/clock_gate.sv,$(csr_slice_RTL)),$(csr_indexer_FILES))
csr_indexer_SDC = constraints/csr_indexer_func.sdc constraints/csr_indexer_shift.sdc

# Slice abstract
SLICE_VIEWS ?= $(BUILD)/csr_slice
csr_indexer_VIEWS = $(SLICE_VIEWS)/csr_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/csr_slice_$(corner).lib)

# The top sees the slice abstract in place of the SRAMs.
$(BUILD)/csr_indexer/%: MACRO_LEFS = $(SLICE_VIEWS)/csr_slice.lef
$(BUILD)/csr_indexer/%: LIBS_SLOW = $(call cell_libs,SS) $(SLICE_VIEWS)/csr_slice_SS.lib
$(BUILD)/csr_indexer/%: LIBS_TYP = $(call cell_libs,TT) $(SLICE_VIEWS)/csr_slice_TT.lib
$(BUILD)/csr_indexer/%: LIBS_FAST = $(call cell_libs,FF) $(SLICE_VIEWS)/csr_slice_FF.lib
$(BUILD)/csr_indexer/stamps/synth.hash: $(csr_indexer_VIEWS)

# Bump sources for the drop analysis
.PHONY: top-synth top-floorplan top-place top-image top-early top-bumps clean-top
top-bumps: $(BUILD)/csr_indexer/2_floorplan.odb
	tclsh flow/csr_indexer/bump_sources.tcl $(BUILD)/csr_indexer/2_floorplan.def signoff/csr_indexer.toml

# Stages
top-synth: $(BUILD)/csr_indexer/1_synth.v
top-floorplan: $(BUILD)/csr_indexer/2_floorplan.odb
top-place: $(BUILD)/csr_indexer/3_place.odb
top-image: $(BUILD)/csr_indexer/images/place.png

top-early: $(BUILD)/csr_indexer/3_place.odb
	signoff run signoff/csr_indexer.toml --early $(BUILD)/csr_indexer/3_place.def \
	  -D slice_views=$(SLICE_VIEWS) --out $(BUILD)/signoff-early-top -j $(THREADS)

clean-top:
	rm -rf $(BUILD)/csr_indexer
