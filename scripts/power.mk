# Power and added cells of a signed-off build

.PHONY: power-breakdown added-cells power-selftest

SIGNOFF_DIR ?= $(BUILD)/signoff
SLICE_DEF ?= $(BUILD)/csr_slice/6_final.def
TOP_DEF ?= $(TOP_LAYOUT)/6_final.def
SLICE_SYNTH ?= $(BUILD)/csr_slice/1_synth.v
# The top's synthesized netlist stays the one that was placed, also for a
# layout that a metal-only ECO changed.
TOP_SYNTH ?= $(BUILD)/csr_indexer/1_synth.v
LEVEL_LEFS = $(NETLIST_LEFS) $(SLICE_VIEWS)/csr_slice.lef

POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(LEVEL_LEFS)
ADDED_CELLS = python3 scripts/added_cells.py --lef $(LEVEL_LEFS)

# Power of the sign-off's workload run by group and flavour
power-breakdown:
	$(POWER_BREAKDOWN) --level csr_indexer=$(SIGNOFF_DIR)/$(TOP_SIGNOFF_RUN),$(TOP_DEF) \
	  --level csr_slice=$(SIGNOFF_DIR)/csr_slice,$(SLICE_DEF)

# Cells added by the flows, by kind and by the unit they drive
added-cells:
	$(ADDED_CELLS) --level csr_indexer=$(TOP_DEF),$(TOP_SYNTH) \
	  --level csr_slice=$(SLICE_DEF),$(SLICE_SYNTH)

# Bad inputs, on the slice alone
COMMA := ,

power-selftest:
	@mkdir -p $(SELFTEST)/power_stray/power $(SELFTEST)/power_column/power $(SELFTEST)/power_row/power
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	for case in power_stray power_column power_row; do cp $(SIGNOFF_DIR)/csr_slice/report.json $(SELFTEST)/$$case/ || failed=$$((failed + 1)); done; \
	awk -f tests/cases/power_stray_instance.awk $(SIGNOFF_DIR)/csr_slice/power/instances.tsv \
	  > $(SELFTEST)/power_stray/power/instances.tsv || failed=$$((failed + 1)); \
	sed -f tests/cases/power_no_leakage.sed $(SIGNOFF_DIR)/csr_slice/power/instances.tsv \
	  > $(SELFTEST)/power_column/power/instances.tsv || failed=$$((failed + 1)); \
	awk -f tests/cases/power_bad_row.awk $(SIGNOFF_DIR)/csr_slice/power/instances.tsv \
	  > $(SELFTEST)/power_row/power/instances.tsv || failed=$$((failed + 1)); \
	awk -f tests/cases/net_stray_instance.awk $(SLICE_DEF) > $(SELFTEST)/net_stray.def || failed=$$((failed + 1)); \
	awk -f tests/cases/revision_unsynthesized.awk $(SLICE_DEF) > $(SELFTEST)/revision_unsynthesized.def || failed=$$((failed + 1)); \
	if cmp -s $(SLICE_DEF) $(SELFTEST)/revision_unsynthesized.def; then \
	  echo "selftest: FAIL tests/cases/revision_unsynthesized.awk changed nothing"; failed=$$((failed + 1)); fi; \
	$(call expect_failure,power_stray,$(POWER_BREAKDOWN) --level csr_slice=$(SELFTEST)/power_stray$(COMMA)$(SLICE_DEF),stray_instance of the power table is not in); \
	$(call expect_failure,power_column,$(POWER_BREAKDOWN) --level csr_slice=$(SELFTEST)/power_column$(COMMA)$(SLICE_DEF),no column leakage_w); \
	$(call expect_failure,power_row,$(POWER_BREAKDOWN) --level csr_slice=$(SELFTEST)/power_row$(COMMA)$(SLICE_DEF),line 2: not a number); \
	$(call expect_failure,power_missing,$(POWER_BREAKDOWN) --level csr_slice=$(SELFTEST)/no_such_run$(COMMA)$(SLICE_DEF),FAIL no report); \
	$(call expect_failure,added_stray,$(ADDED_CELLS) --level csr_slice=$(SELFTEST)/net_stray.def$(COMMA)$(SLICE_SYNTH),names stray_instance$(COMMA) which is not a component); \
	$(call expect_failure,added_missing,$(ADDED_CELLS) --level csr_slice=$(SLICE_DEF)$(COMMA)$(SELFTEST)/no_such.v,FAIL no file); \
	$(call expect_failure,added_revision,$(ADDED_CELLS) --level csr_slice=$(SELFTEST)/revision_unsynthesized.def$(COMMA)$(SLICE_SYNTH),revision cells placed); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
