# Metal-only patch of the top: connections and proof

.PHONY: eco-patch eco-patch-equiv

ECO_TABLE ?= eco/connections.tsv

# The patch's stages see the slice abstract, as the top's own do.
$(ECO_DIR)/%: MACRO_LEFS = $(SLICE_VIEWS)/csr_slice.lef
$(ECO_DIR)/%: LIBS_SLOW = $(call cell_libs,SS) $(SLICE_VIEWS)/csr_slice_SS.lib
$(ECO_DIR)/%: LIBS_TYP = $(call cell_libs,TT) $(SLICE_VIEWS)/csr_slice_TT.lib
$(ECO_DIR)/%: LIBS_FAST = $(call cell_libs,FF) $(SLICE_VIEWS)/csr_slice_FF.lib

# The start is read as the previous stage, and reports go to the ECO's folder.
patch_env = BLOCK=csr_indexer BUILD_DIR=$(START_DIR) FLOW_DIR=flow/csr_indexer HOOKS_DIR=$(HOOKS_DIR) \
  SDC_FUNC=constraints/csr_indexer_func.sdc SDC_SHIFT=constraints/csr_indexer_shift.sdc \
  START_DIR=$(START_DIR) ECO_DIR=$(ECO_DIR)

# Connections of the patch, applied to the start database
$(ECO_DIR)/7_patch.odb: $(ECO_DIR)/start.digests $(ECO_TABLE) flow/csr_indexer/eco_patch.tcl
	@mkdir -p $(ECO_DIR)/logs
	$(patch_env) ECO_TABLE=$(ECO_TABLE) $(LAYOUT_RUN) -log $(ECO_DIR)/logs/patch.log flow/csr_indexer/eco_patch.tcl

eco-patch: $(ECO_DIR)/7_patch.odb

# Equivalence of the patched netlist with the RTL that the ECO implements
# The start's synthesis stages guide the search.
ECO_HINTS ?= $(START_DIR)/synth/stages

$(ECO_DIR)/equiv/report.json: $(ECO_DIR)/7_patch.odb $(ECO_RTL) flow/common/logic_netlist.py $(csr_indexer_EQUIV_JOB) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/common/logic_netlist.py $(ECO_DIR)/7_patch.v $(@D)/in/net.v --remove-port scan_out
	$(call EQUIV_REF,csr_indexer,$(@D)/in,$(ECO_RTL))
	cp -r $(ECO_HINTS) $(@D)/in/stages
	$(call EQUIV_CONFIG,csr_indexer) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_RUN) 2>&1 | tail -3

eco-patch-equiv: $(ECO_DIR)/equiv/report.json
