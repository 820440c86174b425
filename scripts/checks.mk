# Project checks

BUILD ?= build
THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE_VIEWS ?= $(BUILD)/csr_slice
CHECKS ?= $(BUILD)/checks

include tools/checks.mk

.PHONY: check-scan-slice check-scan-top check-fourstate check-slvt check-revision check-selftest

# Top layout and its sign-off run
# The checks read the top as its flow built it, unless these name another
# database, such as the ECO's, in a folder of the build folder.
TOP_LAYOUT ?= $(BUILD)/csr_indexer
TOP_SIGNOFF_RUN ?= csr_indexer
top_folder = $(patsubst $(BUILD)/%,%,$(TOP_LAYOUT))

# Last layout stage of each level, or the final one while none exists
last_stage = $(or $(basename $(notdir $(lastword $(sort $(wildcard $(1)/[3-6]_*.def))))),6_final)
SLICE_STAGE ?= $(call last_stage,$(BUILD)/csr_slice)
TOP_STAGE ?= $(call last_stage,$(TOP_LAYOUT))

# Layout netlists, written from each stage's DEF
NETLIST_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(CHECKS)/netlists/$(top_folder)/%.v: NETLIST_LEFS += $(SLICE_VIEWS)/csr_slice.lef

$(CHECKS)/netlists/%.v: $(BUILD)/%.def scripts/scan_shift.tcl
	@mkdir -p $(@D)
	NETLIST_LEFS="$(NETLIST_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_shift.tcl > $(basename $@).log \
	  || { tail -5 $(basename $@).log; exit 1; }

# Cell models for netlist runs
# The kit models its RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are copies under their own names.
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(CHECKS)/cells/asap7sc7p5t.v
SRAM_MODELS = models/fakeram_256x128.sv models/fakeram7_64x28.sv

$(CELL_MODELS): $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	for flavour in R L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $^; done > $@

# Scan shift through every chain of the layout
SCAN_SIM = $(CHECK_SIM_NETLIST) $(call check_sim_library,$(CELL_MODELS)) $(call check_sim_top,scan_shift_tb)
SCAN_SOURCES = $(SRAM_MODELS) scripts/scan_shift_tb.sv

check-scan-slice: $(CHECKS)/netlists/csr_slice/$(SLICE_STAGE).v $(CELL_MODELS)
	python3 scripts/scan_shift.py --top csr_slice --ports 0:7 --netlist $< \
	  --simulator "$(SCAN_SIM)" --work $(CHECKS)/scan_slice $(SCAN_SOURCES)

# The top runs with the slices' netlists, so that their chains are shifted through the top's pins too
check-scan-top: $(CHECKS)/netlists/$(top_folder)/$(TOP_STAGE).v $(CHECKS)/netlists/csr_slice/$(SLICE_STAGE).v $(CELL_MODELS)
	python3 scripts/scan_shift.py --top csr_indexer --ports 0:35 --netlist $< --netlist $(word 2,$^) \
	  --simulator "$(SCAN_SIM) $(call check_sim_define,SCAN_TOP)" --work $(CHECKS)/scan_top $(SCAN_SOURCES)

# Power-on simulation of the RTL and the synthesized netlists
# The selftest's bad inputs are copies of files in rtl/, so it keeps the
# design description that lists them, whatever design the check runs on.
FOURSTATE_DESIGN ?= designs/csr_indexer.json
FOURSTATE_NETLISTS ?= $(BUILD)/csr_slice/1_synth.v $(TOP_LAYOUT)/1_synth.v

# Registers checked besides the ports: the wrap flag and each counter's wrap term
FOURSTATE_REGISTERS := u_axi_regs.wrapped_q $(foreach k,0 1 2 3,$(foreach counter,nonzero ingest_stall bank_stall \
  output_stall,u_axi_regs.g_slice[$(k)].u_$(counter).wrap_q))

fourstate = python3 scripts/fourstate.py --design $(1) --testbench scripts/fourstate_tb.sv \
  --models $(wildcard models/*.sv) --simulator "$(CHECK_SIM_RTL) $(call check_sim_top,fourstate_tb)" \
  $(foreach register,$(FOURSTATE_REGISTERS),--register '$(register)')
FOURSTATE = $(call fourstate,designs/csr_indexer.json)

check-fourstate: $(CELL_MODELS)
	$(call fourstate,$(FOURSTATE_DESIGN)) --work $(CHECKS)/fourstate \
	  --netlist $(FOURSTATE_NETLISTS) --netlist-models $(SRAM_MODELS) \
	  --netlist-simulator "$(CHECK_SIM_NETLIST) $(call check_sim_library,$(CELL_MODELS)) $(call check_sim_top,fourstate_tb)"

# SLVT share of the last layout of each level
check-slvt:
	python3 scripts/slvt_share.py --level csr_indexer=$(TOP_LAYOUT)/$(TOP_STAGE).def \
	  --level csr_slice=$(BUILD)/csr_slice/$(SLICE_STAGE).def

# Revision cells of the ID register in the top's netlists
# The expected revision is read from the ID parameter of REVISION_RTL.
REVISION_NETLISTS ?= $(TOP_LAYOUT)/1_synth.v $(TOP_LAYOUT)/6_final.v
REVISION_RTL ?= rtl/axi_regs.sv
REVISION_CHECK = python3 scripts/revision_check.py --lef $(NETLIST_LEFS) $(SLICE_VIEWS)/csr_slice.lef --rtl $(REVISION_RTL)

check-revision:
	$(REVISION_CHECK) $(addprefix --netlist ,$(REVISION_NETLISTS))

# Bad inputs
# Each check runs on its own bad input and must fail on the item that the
# input breaks. The selftest passes only if every one of them does.
SELFTEST = $(CHECKS)/selftest

expect_failure = echo "selftest: $(1)"; \
  if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "selftest: FAIL $(1) passed on its bad input"; failed=$$((failed + 1)); \
  elif grep -q -F '$(3)' $(SELFTEST)/$(1).log; then \
    grep -F '$(3)' $(SELFTEST)/$(1).log | head -3; \
    echo "selftest: PASS $(1) failed on its bad input"; passed=$$((passed + 1)); \
  else \
    tail -5 $(SELFTEST)/$(1).log; \
    echo "selftest: FAIL $(1) failed, but not with '$(3)'"; failed=$$((failed + 1)); \
  fi

check-selftest: $(CHECKS)/netlists/csr_slice/$(SLICE_STAGE).v $(CELL_MODELS)
	@mkdir -p $(SELFTEST)
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	awk -f tests/cases/scan_si_looped.awk $< > $(SELFTEST)/scan_si_looped.v || failed=$$((failed + 1)); \
	sed -f tests/cases/bvalid_unreset.sed rtl/axi_regs.sv > $(SELFTEST)/axi_regs.sv; \
	if cmp -s rtl/axi_regs.sv $(SELFTEST)/axi_regs.sv; then \
	  echo "selftest: FAIL tests/cases/bvalid_unreset.sed changed nothing"; failed=$$((failed + 1)); fi; \
	sed -f tests/cases/axi_open_removed.sed rtl/axi_regs.sv > $(SELFTEST)/axi_regs_open.sv; \
	if cmp -s rtl/axi_regs.sv $(SELFTEST)/axi_regs_open.sv; then \
	  echo "selftest: FAIL tests/cases/axi_open_removed.sed changed nothing"; failed=$$((failed + 1)); fi; \
	sed -f tests/cases/wrapped_unreset.sed rtl/axi_regs.sv > $(SELFTEST)/axi_regs_wrapped.sv; \
	if cmp -s rtl/axi_regs.sv $(SELFTEST)/axi_regs_wrapped.sv; then \
	  echo "selftest: FAIL tests/cases/wrapped_unreset.sed changed nothing"; failed=$$((failed + 1)); fi; \
	sed -f tests/cases/revision_bit_folded.sed $(BUILD)/csr_indexer/1_synth.v > $(SELFTEST)/revision_bit_folded.v; \
	if cmp -s $(BUILD)/csr_indexer/1_synth.v $(SELFTEST)/revision_bit_folded.v; then \
	  echo "selftest: FAIL tests/cases/revision_bit_folded.sed changed nothing"; failed=$$((failed + 1)); fi; \
	$(call expect_failure,scan_shift,python3 scripts/scan_shift.py --top csr_slice --ports 0:7 \
	  --netlist $(SELFTEST)/scan_si_looped.v --simulator "$(SCAN_SIM)" --work $(SELFTEST)/scan_shift $(SCAN_SOURCES),FAIL scan_out[); \
	$(call expect_failure,fourstate,$(FOURSTATE) --work $(SELFTEST)/fourstate \
	  --replace rtl/axi_regs.sv=$(SELFTEST)/axi_regs.sv,FAIL axi_bvalid unknown); \
	$(call expect_failure,fourstate_open,$(FOURSTATE) --work $(SELFTEST)/fourstate_open \
	  --replace rtl/axi_regs.sv=$(SELFTEST)/axi_regs_open.sv,FAIL axi_bvalid not low in reset); \
	$(call expect_failure,fourstate_wrapped,$(FOURSTATE) --work $(SELFTEST)/fourstate_wrapped \
	  --replace rtl/axi_regs.sv=$(SELFTEST)/axi_regs_wrapped.sv,FAIL u_axi_regs.wrapped_q unknown); \
	$(call expect_failure,revision,$(REVISION_CHECK) --netlist $(SELFTEST)/revision_bit_folded.v,FAIL bit 0: neither tie is read); \
	$(call expect_failure,slvt_share,python3 scripts/slvt_share.py --level slvt_heavy=tests/cases/slvt_heavy.v,FAIL slvt_heavy); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DRC markers on the memories' pins at the top
# The memories are empty cells in the GDS. The slice's sign-off takes them as
# black boxes, but the top's takes black boxes from its own instances only, so
# the slice's via enclosures and wires on memory pins inside the slices stand
# alone there (M4.W.3, M4.S.2). Each marker must touch a memory pin rectangle.
.PHONY: check-memory-markers check-memory-markers-selftest

TOP_MARKERS = $(SIGNOFF_DIR)/$(TOP_SIGNOFF_RUN)/drc/violations.txt
MEMORY_MARKER_RULES = M4.W.3 M4.S.2
TOP_MEMORY_MARKERS = python3 scripts/memory_pin_markers.py --rules $(MEMORY_MARKER_RULES) --margin 0.001 \
  --block-def $(BUILD)/csr_slice/6_final.def --block-lef $(BUILD)/csr_slice/csr_slice.lef \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
  --top-def $(TOP_DEF)

check-memory-markers:
	$(TOP_MEMORY_MARKERS) --markers $(TOP_MARKERS)

check-memory-markers-selftest:
	@mkdir -p $(SELFTEST)
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	cat $(TOP_MARKERS) tests/cases/marker_off_pins.txt > $(SELFTEST)/marker_off_pins.txt || failed=$$((failed + 1)); \
	$(call expect_failure,memory_pin_markers,$(TOP_MEMORY_MARKERS) --markers $(SELFTEST)/marker_off_pins.txt,off pins M4.S.2 228 200); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Memory pin layouts
# Drawn for the M4 scan of the slice's DRC record, outside the signed-off flow.
.PHONY: memory-pin-gds

memory-pin-gds: $(foreach macro,$(MACROS),$(BUILD)/memory-pins/$(macro).gds)

$(BUILD)/memory-pins/%.gds: $(PLATFORM_DIR)/lef/%.lef scripts/memory_pin_gds.py
	@mkdir -p $(@D)
	python3 scripts/memory_pin_gds.py $< $@

# Cell count as placed
# Taps, decap and fill are listed apart and left out. The design total adds
# four slices to the top and stands beside the specification's 304,000.
.PHONY: cell-count cell-count-selftest

CELL_COUNT = python3 scripts/cell_count.py --lef $(NETLIST_LEFS) $(SLICE_VIEWS)/csr_slice.lef

cell-count:
	$(CELL_COUNT) --level csr_indexer=$(TOP_DEF),$(TOP_SYNTH) \
	  --level csr_slice=$(BUILD)/csr_slice/6_final.def,$(BUILD)/csr_slice/1_synth.v

cell-count-selftest:
	@mkdir -p $(SELFTEST)
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	sed '/^END COMPONENTS/,$$d' $(BUILD)/csr_slice/6_final.def > $(SELFTEST)/cut_components.def || failed=$$((failed + 1)); \
	$(call expect_failure,cell_count_missing,$(CELL_COUNT) --level csr_slice=$(SELFTEST)/no_such.def,FAIL no DEF); \
	$(call expect_failure,cell_count_cut,$(CELL_COUNT) --level csr_slice=$(SELFTEST)/cut_components.def,no complete COMPONENTS section); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
