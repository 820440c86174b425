# Synthesis of the patched top

.PHONY: eco-synth

# Patched sources of the top
# The top's own files in the design description's order, with the slices as
# library cells, as the top's synthesis reads them
ECO_RTL = $(addprefix $(ECO_SRC)/,$(csr_indexer_RTL))

eco_synth_env = BLOCK=csr_indexer BUILD_DIR=$(ECO_DIR) FLOW_DIR=flow/csr_indexer HOOKS_DIR=$(HOOKS_DIR) \
  RTL_FILES="$(ECO_RTL)" SDC_FUNC=constraints/csr_indexer_func.sdc SDC_SHIFT=constraints/csr_indexer_shift.sdc

$(ECO_DIR)/stamps/synth.hash $(ECO_DIR)/1_synth.v: MACRO_LEFS = $(SLICE_VIEWS)/csr_slice.lef
$(ECO_DIR)/stamps/synth.hash $(ECO_DIR)/1_synth.v: LIBS_SLOW = $(call cell_libs,SS) $(SLICE_VIEWS)/csr_slice_SS.lib

# Stamp the patched sources
# The slice views are hashed but not named as prerequisites, so that the ECO
# never starts a stage of its start. The rule takes the folder as its stem,
# so that the stamp's message names the ECO as the others name their level.
$(ECO_DIR)/stamps/synth.hash: $(dir $(ECO_DIR))%/stamps/synth.hash: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(csr_indexer_VIEWS) $(csr_indexer_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RUN) $(LIBS_SLOW))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.hash
	@mkdir -p $(@D)/synth $(@D)/logs
	$(eco_synth_env) $(SYNTH_RUN) 2>&1 | tee $(ECO_DIR)/logs/synth.log

eco-synth: $(ECO_DIR)/1_synth.v
