# Power and added cells of a signed-off build

.PHONY: added-cells power-selftest

SLICE_DEF ?= $(BUILD)/csr_slice/6_final.def
TOP_DEF ?= $(BUILD)/csr_indexer/6_final.def
SLICE_SYNTH ?= $(BUILD)/csr_slice/1_synth.v
TOP_SYNTH ?= $(BUILD)/csr_indexer/1_synth.v
LEVEL_LEFS = $(NETLIST_LEFS) $(SLICE_VIEWS)/csr_slice.lef

ADDED_CELLS = python3 scripts/added_cells.py --lef $(LEVEL_LEFS)

# Cells added by the flows, by kind and by the unit they drive
added-cells:
	$(ADDED_CELLS) --level csr_indexer=$(TOP_DEF),$(TOP_SYNTH) \
	  --level csr_slice=$(SLICE_DEF),$(SLICE_SYNTH)

# Bad inputs, on the slice alone
COMMA := ,

power-selftest:
	@mkdir -p $(SELFTEST)
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	awk -f tests/cases/net_stray_instance.awk $(SLICE_DEF) > $(SELFTEST)/net_stray.def || failed=$$((failed + 1)); \
	$(call expect_failure,added_stray,$(ADDED_CELLS) --level csr_slice=$(SELFTEST)/net_stray.def$(COMMA)$(SLICE_SYNTH),names stray_instance$(COMMA) which is not a component); \
	$(call expect_failure,added_missing,$(ADDED_CELLS) --level csr_slice=$(SLICE_DEF)$(COMMA)$(SELFTEST)/no_such.v,FAIL no file); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
