# ECO routing, final database and comparison

.PHONY: eco-route eco-final eco-gds eco-compare eco-compare-selftest

# The top's layout environment, with the slice abstract in place of the SRAMs
eco_env = BLOCK=csr_indexer BUILD_DIR=$(ECO_DIR) START_DIR=$(START_DIR) FLOW_DIR=flow/csr_indexer \
  HOOKS_DIR=$(HOOKS_DIR) SDC_FUNC=constraints/csr_indexer_func.sdc SDC_SHIFT=constraints/csr_indexer_shift.sdc

$(ECO_DIR)/%: MACRO_LEFS = $(SLICE_VIEWS)/csr_slice.lef
$(ECO_DIR)/%: LIBS_SLOW = $(call cell_libs,SS) $(SLICE_VIEWS)/csr_slice_SS.lib
$(ECO_DIR)/%: LIBS_TYP = $(call cell_libs,TT) $(SLICE_VIEWS)/csr_slice_TT.lib
$(ECO_DIR)/%: LIBS_FAST = $(call cell_libs,FF) $(SLICE_VIEWS)/csr_slice_FF.lib

eco_layout = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
  $(eco_env) $(LAYOUT_RUN) -log $(ECO_DIR)/logs/$(1).log flow/csr_indexer/$(1).tcl

# Route the patch nets in a scratch session and splice their wiring
# The patch writes 7_patch.def and patch_nets.txt with 7_patch.odb. The start
# wiring of the patch nets is read first, for the nets that keep it.
ECO_ROUTE_SCRIPTS := flow/csr_indexer/eco_start_wires.tcl flow/csr_indexer/eco_scratch.tcl \
  flow/csr_indexer/eco_route.tcl flow/csr_indexer/eco_wires.tcl flow/common/stage.tcl

$(ECO_DIR)/7_route.odb: $(ECO_DIR)/7_patch.odb $(ECO_ROUTE_SCRIPTS)
	rm -rf $(ECO_DIR)/scratch
	$(call eco_layout,eco_start_wires)
	$(call eco_layout,eco_scratch)
	$(call eco_layout,eco_route)

eco-route: $(ECO_DIR)/7_route.odb

# Final database, netlist and timing on extracted wires
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_route.odb flow/csr_indexer/eco_final.tcl flow/csr_indexer/setup.tcl \
  flow/csr_indexer/settings.tcl $(csr_indexer_SDC)
	$(call eco_layout,eco_final)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

eco-final: $(ECO_DIR)/6_final.odb

# GDS with the slice's own layout
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/common/gds.py $(BUILD)/csr_slice/6_final.gds
	BLOCK=csr_indexer BUILD_DIR=$(ECO_DIR) BLOCK_GDS=$(BUILD)/csr_slice/6_final.gds \
	  python3 flow/common/gds.py 2>&1 | tee $(ECO_DIR)/logs/gds.log

eco-gds: $(ECO_DIR)/6_final.gds

# Every net outside the patch must keep its wiring, and the upper layers theirs
# The masks that changed are read from the GDS around the changed nets.
ECO_COMPARE = python3 scripts/eco_compare.py $(START_DIR)/6_final.def
ECO_COMPARE_LEF = --lef $(TECH_LEF)

eco-compare: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds scripts/eco_compare.py
	$(ECO_COMPARE) $< $(ECO_DIR)/patch_nets.txt $(ECO_COMPARE_LEF) \
	  --gds $(START_DIR)/6_final.gds $(ECO_DIR)/6_final.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  | tee $(ECO_DIR)/reports/eco_compare.txt

# The comparison must fail on a net outside the patch with one wire moved
eco-compare-selftest: $(ECO_DIR)/6_final.def tests/cases/eco_wire_moved.awk scripts/eco_compare.py
	@mkdir -p $(ECO_DIR)/selftest
	awk -v patch=$(ECO_DIR)/patch_nets.txt -f tests/cases/eco_wire_moved.awk $< \
	  > $(ECO_DIR)/selftest/6_final.def 2> $(ECO_DIR)/selftest/moved.txt
	@net=$$(cat $(ECO_DIR)/selftest/moved.txt); \
	test -n "$$net" || { echo "eco-compare-selftest: FAIL, no wire was moved"; exit 1; }; \
	echo "eco-compare-selftest: moved one M3 wire of $$net"; \
	if $(ECO_COMPARE) $(ECO_DIR)/selftest/6_final.def $(ECO_DIR)/patch_nets.txt $(ECO_COMPARE_LEF) \
	  > $(ECO_DIR)/selftest/compare.txt; then \
	  echo "eco-compare-selftest: FAIL, the comparison passed the moved wire"; exit 1; fi; \
	grep -F "net $$net is not a patch net and differs (wiring) on M3" $(ECO_DIR)/selftest/compare.txt \
	  || { echo "eco-compare-selftest: FAIL, the comparison did not name $$net"; exit 1; }; \
	echo "eco-compare-selftest: PASS, the comparison failed on the moved wire"
