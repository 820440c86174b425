# Release 1.6 patch of the top: nets, budget, connections and proof

.PHONY: eco-nets eco-budget eco-patch eco-patch-equiv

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

# Nets that the patch can use, found by simulating the start netlist
$(ECO_DIR)/reports/eco_nets.tsv: $(ECO_DIR)/start.digests scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py $(START_DIR)/6_final.v $(addprefix --lib ,$(LIBS_SLOW)) --report $@

eco-nets: $(ECO_DIR)/reports/eco_nets.tsv

# Spares in reach, spare flop clocks and the wrap paths' budget at the start
$(ECO_DIR)/reports/budget.txt: $(ECO_DIR)/reports/eco_nets.tsv scripts/eco_budget.tcl
	@mkdir -p $(ECO_DIR)/logs
	$(patch_env) ECO_NETS=$< $(LAYOUT_RUN) -log $(ECO_DIR)/logs/budget.log scripts/eco_budget.tcl

eco-budget: $(ECO_DIR)/reports/budget.txt

# Connections of the patch, applied to the start database
$(ECO_DIR)/7_patch.odb: $(ECO_DIR)/start.digests $(ECO_TABLE) flow/csr_indexer/eco_patch.tcl
	@mkdir -p $(ECO_DIR)/logs
	$(patch_env) ECO_TABLE=$(ECO_TABLE) $(LAYOUT_RUN) -log $(ECO_DIR)/logs/patch.log flow/csr_indexer/eco_patch.tcl

eco-patch: $(ECO_DIR)/7_patch.odb

# Equivalence of the patched netlist with the patched RTL
# The start's synthesis stages guide the search. The patched RTL adds one
# register, which the checker pairs by function, not by name.
ECO_HINTS ?= $(START_DIR)/synth/stages

$(ECO_DIR)/equiv/report.json: $(ECO_DIR)/7_patch.odb $(ECO_SRC)/applied flow/common/logic_netlist.py $(csr_indexer_EQUIV_JOB) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/common/logic_netlist.py $(ECO_DIR)/7_patch.v $(@D)/in/net.v --remove-port scan_out
	$(call EQUIV_REF,csr_indexer,$(@D)/in,$(addprefix $(ECO_SRC)/,$(csr_indexer_RTL)))
	cp -r $(ECO_HINTS) $(@D)/in/stages
	$(call EQUIV_CONFIG,csr_indexer) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_RUN) 2>&1 | tail -3

eco-patch-equiv: $(ECO_DIR)/equiv/report.json
