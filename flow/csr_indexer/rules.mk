# csr_indexer make rules

# Sources
# The top is synthesized with the slices as library cells, so the slice-only
# modules stay out of its file list.
csr_indexer_FILES = $(call json_list,designs/csr_indexer.json,["files"])
csr_indexer_RTL = $(filter-out $(filter-out rtl/csr_pkg.sv rtl/clock_gate.sv,$(csr_slice_RTL)),$(csr_indexer_FILES))
csr_indexer_SDC = constraints/csr_indexer_func.sdc constraints/csr_indexer_shift.sdc constraints/neighbour_clocks.tcl

# Slice abstract
SLICE_VIEWS ?= $(BUILD)/csr_slice
csr_indexer_VIEWS = $(SLICE_VIEWS)/csr_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/csr_slice_$(corner).lib)

# The top sees the slice abstract in place of the SRAMs.
$(BUILD)/csr_indexer/%: MACRO_LEFS = $(SLICE_VIEWS)/csr_slice.lef
$(BUILD)/csr_indexer/%: LIBS_SLOW = $(call cell_libs,SS) $(SLICE_VIEWS)/csr_slice_SS.lib
$(BUILD)/csr_indexer/%: LIBS_TYP = $(call cell_libs,TT) $(SLICE_VIEWS)/csr_slice_TT.lib
$(BUILD)/csr_indexer/%: LIBS_FAST = $(call cell_libs,FF) $(SLICE_VIEWS)/csr_slice_FF.lib

# A slice stage that a top target waits for would take the top's settings
# above, so the slice's files restate the kit's own.
slice_MACRO_LEFS := $(MACRO_LEFS)
slice_LIBS_SLOW := $(LIBS_SLOW)
slice_LIBS_TYP := $(LIBS_TYP)
slice_LIBS_FAST := $(LIBS_FAST)
$(BUILD)/csr_slice/%: MACRO_LEFS = $(slice_MACRO_LEFS)
$(BUILD)/csr_slice/%: LIBS_SLOW = $(slice_LIBS_SLOW)
$(BUILD)/csr_slice/%: LIBS_TYP = $(slice_LIBS_TYP)
$(BUILD)/csr_slice/%: LIBS_FAST = $(slice_LIBS_FAST)
$(BUILD)/csr_indexer/stamps/synth.hash: $(csr_indexer_VIEWS)

# Slice LEF and timing views, from the routed slice
# Each corner's view is written in a session of its own, with only that
# corner's libraries loaded.
abstract_run = mkdir -p $(BUILD)/csr_slice/logs && \
  BLOCK=csr_slice BUILD_DIR=$(BUILD)/csr_slice FLOW_DIR=flow/csr_slice HOOKS_DIR=$(HOOKS_DIR) \
  SDC_FUNC=constraints/csr_slice_func.sdc VIEWS_DIR=$(BUILD)/csr_slice VIEW=$(1) \
  $(LAYOUT_RUN) -log $(BUILD)/csr_slice/logs/abstract_$(1).log flow/csr_slice/abstract.tcl

$(BUILD)/csr_slice/csr_slice.lef: $(BUILD)/csr_slice/6_final.odb flow/csr_slice/abstract.tcl
	$(call abstract_run,lef)

$(BUILD)/csr_slice/csr_slice_%.lib: $(BUILD)/csr_slice/6_final.odb flow/csr_slice/abstract.tcl constraints/csr_slice_func.sdc
	$(call abstract_run,$*)

.PHONY: slice-abstract
slice-abstract: $(BUILD)/csr_slice/csr_slice.lef $(foreach corner,SS TT FF,$(BUILD)/csr_slice/csr_slice_$(corner).lib)

# Bump sources for the drop analysis
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-equiv top-image top-flag-image top-early top-bumps clean-top
top-bumps: $(BUILD)/csr_indexer/2_floorplan.odb
	tclsh flow/csr_indexer/bump_sources.tcl $(BUILD)/csr_indexer/2_floorplan.def signoff/csr_indexer.toml

# Stages
top-synth: $(BUILD)/csr_indexer/1_synth.v
top-floorplan: $(BUILD)/csr_indexer/2_floorplan.odb
top-place: $(BUILD)/csr_indexer/3_place.odb
top-cts: $(BUILD)/csr_indexer/4_cts.odb
top-route: $(BUILD)/csr_indexer/5_route.odb
top-final: $(BUILD)/csr_indexer/6_final.odb
top-equiv: $(BUILD)/csr_indexer/equiv/report.json

# A picture of each stage
top_images := $(foreach stage,2_floorplan 3_place 4_cts 5_route,$(BUILD)/csr_indexer/images/$(stage).png)
top-image: $(top_images)
$(top_images): $(BUILD)/csr_indexer/images/%.png: $(BUILD)/csr_indexer/%.odb flow/csr_indexer/image.tcl
	@mkdir -p $(@D)
	BLOCK=csr_indexer BUILD_DIR=$(BUILD)/csr_indexer STAGE=$* $(IMAGE_RUN) flow/csr_indexer/image.tcl

# The AXI corner with the wrap terms and the flag marked
# Highlights are drawn only with the window open, which exits 0 even on a
# failure, so the run is judged by the picture that it leaves.
TOP_FLAG_IMAGE := $(BUILD)/csr_indexer/images/wrap_flag.png
top-flag-image: $(BUILD)/csr_indexer/6_final.def flow/csr_indexer/flag_image.tcl
	@mkdir -p $(dir $(TOP_FLAG_IMAGE))
	rm -f $(TOP_FLAG_IMAGE)
	FLAG_IMAGE_DEF=$< FLAG_IMAGE=$(TOP_FLAG_IMAGE) MACRO_LEFS=$(SLICE_VIEWS)/csr_slice.lef QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_splash -threads $(THREADS) flow/csr_indexer/flag_image.tcl
	test -s $(TOP_FLAG_IMAGE)

top-early: $(BUILD)/csr_indexer/3_place.odb
	signoff run signoff/csr_indexer.toml --early $(BUILD)/csr_indexer/3_place.def \
	  -D slice_views=$(SLICE_VIEWS) --out $(BUILD)/signoff-early-top -j $(THREADS)

clean-top:
	rm -rf $(BUILD)/csr_indexer

# GDS with the slice's own layout
# The variable is private, because a target's variables otherwise reach its
# prerequisites: a slice GDS rebuilt on the way to the top's merged its own
# old file into itself.
$(BUILD)/csr_indexer/6_final.gds: $(BUILD)/csr_slice/6_final.gds
$(BUILD)/csr_indexer/6_final.gds: private export BLOCK_GDS = $(BUILD)/csr_slice/6_final.gds
.PHONY: top-gds
top-gds: $(BUILD)/csr_indexer/6_final.gds
