# Flat timing and clock checks

.PHONY: check-flat check-clock check-flat-selftest

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_LAYOUT)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_LAYOUT)/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/csr_slice/6_final.v
FLAT_SLICE_SPEF ?= $(BUILD)/csr_slice/6_final.spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

# Clock targets in ps, from the specification
# The insertion figures are those of the PE array's tree, which the sinks must
# match at the slow corner: every sink no more than the skew limit below its
# clock's figure, and the port registers of each interface within the port
# allowance of it on average. The per-level budgets are before the late derate.
CLOCK_INSERTION_CLK ?= 646
CLOCK_INSERTION_AXI ?= 765
CLOCK_INSERTION_CORNER ?= ss
CLOCK_SKEW ?= 120
CLOCK_PORT_WINDOW ?= 60
CLOCK_TOP_TREE ?= 270
CLOCK_SLICE_TREE ?= 315
CLOCK_SLICE_WINDOW ?= 60
CLOCK_LATE_DERATE ?= 1.05
CLOCK_TRUNK_START ?= clock_trunk_0/A

flat_env = FLAT_TOP=csr_indexer FLAT_SLICE=csr_slice FLAT_MACROS="$(MACROS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

clock_env = CLOCK_INSERTION_CLK=$(CLOCK_INSERTION_CLK) CLOCK_INSERTION_AXI=$(CLOCK_INSERTION_AXI) \
  CLOCK_INSERTION_CORNER=$(CLOCK_INSERTION_CORNER) CLOCK_SKEW=$(CLOCK_SKEW) \
  CLOCK_PORT_WINDOW=$(CLOCK_PORT_WINDOW) CLOCK_TOP_TREE=$(CLOCK_TOP_TREE) CLOCK_SLICE_WINDOW=$(CLOCK_SLICE_WINDOW) \
  CLOCK_SLICE_TREE=$(CLOCK_SLICE_TREE) CLOCK_LATE_DERATE=$(CLOCK_LATE_DERATE) \
  CLOCK_TRUNK_START=$(CLOCK_TRUNK_START)

# Libraries of a corner, chosen in the shell by $corner
corner_libs = case $$corner in ss) libs="$(LIBS_SLOW)";; ff) libs="$(LIBS_FAST)";; esac

# Console lines of a run; the whole output stays in its log
flat_progress = grep --line-buffered -E '^(flat:|clock:|FAIL|PASS (func|shift)|[0-9]+ passed|slice |u_slice[0-9] +(in|out) |part |root|top tree|u_slice[0-9] tree|spine|spare|divider|(ingest|request|gather|AXI) port|(clk|axi_clk) |Error)'

# One session a mode and corner, with that corner's libraries alone
check-flat: $(FLAT_INPUTS)
	@passed=0; failed=0; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; $(corner_libs); \
	  out=$(FLAT_DIR)/$${mode}_$$corner; mkdir -p $$out; \
	  echo "check-flat: $$mode at $$corner"; \
	  if $(flat_env) FLAT_LIBS="$$libs" FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$$out \
	      FLAT_SDC=constraints/csr_indexer_$$mode.sdc FLAT_SLICE_SDC=constraints/csr_slice_$$mode.sdc \
	      $(LAYOUT_RUN) scripts/flat_timing.tcl 2>&1 | tee $$out/run.log | $(flat_progress); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-flat: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Insertion is limited at the slow corner, and skew at every corner
check-clock: $(FLAT_INPUTS)
	@passed=0; failed=0; \
	for corner in ss ff; do \
	  $(corner_libs); \
	  out=$(FLAT_DIR)/clock_$$corner; mkdir -p $$out; \
	  echo "check-clock: $$corner"; \
	  if $(flat_env) $(clock_env) FLAT_LIBS="$$libs" FLAT_CORNER=$$corner FLAT_REPORTS=$$out \
	      FLAT_SDC=constraints/csr_indexer_func.sdc \
	      $(LAYOUT_RUN) scripts/clock_insertion.tcl 2>&1 | tee $$out/run.log | $(flat_progress); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-clock: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs
# Each check must fail on its own bad input, on the item that the input breaks.
FLAT_SELFTEST = $(FLAT_DIR)/selftest

flat_expect_failure = echo "selftest: $(1)"; \
  if $(2) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
    echo "selftest: FAIL $(1) passed on its bad input"; failed=$$((failed + 1)); \
  elif grep -q -E '$(3)' $(FLAT_SELFTEST)/$(1).log; then \
    grep -E '$(3)' $(FLAT_SELFTEST)/$(1).log | head -4; \
    echo "selftest: PASS $(1) failed on its bad input"; passed=$$((passed + 1)); \
  else \
    tail -5 $(FLAT_SELFTEST)/$(1).log; \
    echo "selftest: FAIL $(1) failed, but not with '$(3)'"; failed=$$((failed + 1)); \
  fi

check-flat-selftest: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_SELFTEST)
	@passed=0; failed=0; \
	echo "selftest: making the bad inputs"; \
	sed -f tests/cases/config_budget_tight.sed constraints/csr_slice_func.sdc > $(FLAT_SELFTEST)/csr_slice_func.sdc; \
	sed -f tests/cases/clock_tap_weak.sed $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST)/csr_indexer.v; \
	sed -f tests/cases/clock_root_bypassed.sed $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST)/csr_indexer_root.v; \
	sed -f tests/cases/register_clock_open.sed $(FLAT_SLICE_NETLIST) > $(FLAT_SELFTEST)/csr_slice_clock_open.v; \
	if cmp -s constraints/csr_slice_func.sdc $(FLAT_SELFTEST)/csr_slice_func.sdc; then \
	  echo "selftest: FAIL tests/cases/config_budget_tight.sed changed nothing"; failed=$$((failed + 1)); fi; \
	if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/csr_indexer.v; then \
	  echo "selftest: FAIL tests/cases/clock_tap_weak.sed changed nothing"; failed=$$((failed + 1)); fi; \
	if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/csr_indexer_root.v; then \
	  echo "selftest: FAIL tests/cases/clock_root_bypassed.sed changed nothing"; failed=$$((failed + 1)); fi; \
	if cmp -s $(FLAT_SLICE_NETLIST) $(FLAT_SELFTEST)/csr_slice_clock_open.v; then \
	  echo "selftest: FAIL tests/cases/register_clock_open.sed changed nothing"; failed=$$((failed + 1)); fi; \
	$(call flat_expect_failure,config_budget,$(flat_env) FLAT_LIBS="$(LIBS_SLOW)" FLAT_CORNER=ss FLAT_MODE=func \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/config_budget FLAT_SDC=constraints/csr_indexer_func.sdc \
	  FLAT_SLICE_SDC=$(FLAT_SELFTEST)/csr_slice_func.sdc $(LAYOUT_RUN) scripts/flat_timing.tcl,^FAIL u_slice[0-9] +cfg_threshold); \
	$(call flat_expect_failure,clock_tap,$(flat_env) $(clock_env) FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/csr_indexer.v \
	  FLAT_LIBS="$(LIBS_SLOW)" FLAT_CORNER=ss FLAT_REPORTS=$(FLAT_SELFTEST)/clock_tap \
	  FLAT_SDC=constraints/csr_indexer_func.sdc $(LAYOUT_RUN) scripts/clock_insertion.tcl,^top tree to u_slice[13]/clk .*FAIL); \
	$(call flat_expect_failure,clock_root,$(flat_env) $(clock_env) FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/csr_indexer_root.v \
	  FLAT_LIBS="$(LIBS_SLOW)" FLAT_CORNER=ss FLAT_REPORTS=$(FLAT_SELFTEST)/clock_root \
	  FLAT_SDC=constraints/csr_indexer_func.sdc $(LAYOUT_RUN) scripts/clock_insertion.tcl,^clk earliest sink.* FAIL); \
	$(call flat_expect_failure,clock_open,$(flat_env) $(clock_env) FLAT_SLICE_NETLIST=$(FLAT_SELFTEST)/csr_slice_clock_open.v \
	  FLAT_LIBS="$(LIBS_SLOW)" FLAT_CORNER=ss FLAT_REPORTS=$(FLAT_SELFTEST)/clock_open \
	  FLAT_SDC=constraints/csr_indexer_func.sdc $(LAYOUT_RUN) scripts/clock_insertion.tcl,^FAIL [0-9]+ register clock pins reached by no clock); \
	$(call flat_expect_failure,flat_clock_open,$(flat_env) FLAT_SLICE_NETLIST=$(FLAT_SELFTEST)/csr_slice_clock_open.v \
	  FLAT_LIBS="$(LIBS_SLOW)" FLAT_CORNER=ss FLAT_MODE=func FLAT_REPORTS=$(FLAT_SELFTEST)/flat_clock_open \
	  FLAT_SDC=constraints/csr_indexer_func.sdc FLAT_SLICE_SDC=constraints/csr_slice_func.sdc \
	  $(LAYOUT_RUN) scripts/flat_timing.tcl,^FAIL [0-9]+ register clock pins in the slices reached by no clock); \
	echo "selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
