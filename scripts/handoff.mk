# Hand-off views and their read-back

.PHONY: handoff handoff-views handoff-check handoff-selftest pin-order

HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUNS ?= $(BUILD)/signoff
HANDOFF_RUN_BUILD ?= $(BUILD)
HANDOFF_LEVELS := csr_slice csr_indexer
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Database and sign-off run of each level
# The top's views keep the name csr_indexer when TOP_LAYOUT and
# TOP_SIGNOFF_RUN name another database of the top, such as the ECO's.
handoff_db = $(if $(filter csr_indexer,$(1)),$(TOP_LAYOUT),$(BUILD)/$(1))
handoff_run = $(HANDOFF_RUNS)/$(if $(filter csr_indexer,$(1)),$(TOP_SIGNOFF_RUN),$(1))

# Libraries of a corner, with the slice's view as a cell at the top
handoff_libs_SS = $(LIBS_SLOW)
handoff_libs_TT = $(LIBS_TYP)
handoff_libs_FF = $(LIBS_FAST)
handoff_libs = $(handoff_libs_$(2)) $(if $(filter csr_indexer,$(1)),$(SLICE_VIEWS)/csr_slice_$(2).lib)

# Inputs: both levels' final databases and their sign-off runs
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
    $(addprefix $(call handoff_db,$(level))/6_final.,odb gds) \
    $(call handoff_run,$(level))/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(level))/parasitics/$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(level))/timing/$(mode)/$(corner)/effective.sdc))) \
  $(SLICE_VIEWS)/csr_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/csr_slice_$(corner).lib)

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS), \
    $(addprefix $(HANDOFF)/$(level).,gds lef v spef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))

handoff_view = mkdir -p $(HANDOFF)/logs && HANDOFF_VIEW=$(1) HANDOFF_TOP=$(2) HANDOFF_DB=$(call handoff_db,$(2))/6_final.odb \
  HANDOFF_OUT=$@ $(3) $(LAYOUT_RUN) -log $(HANDOFF)/logs/$(notdir $@).log scripts/handoff_views.tcl > /dev/null \
  || { tail -5 $(HANDOFF)/logs/$(notdir $@).log; exit 1; }

# The views are remade whole from the databases that are there. They name no
# input as a prerequisite, so that the hand-off never starts a flow stage.
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --run-build $(HANDOFF_RUN_BUILD) --runs $(HANDOFF_RUNS) \
	  --slice-views $(SLICE_VIEWS) --views $(notdir $(HANDOFF_VIEWS)) \
	  --top-layout $(TOP_LAYOUT) --top-run $(TOP_SIGNOFF_RUN)

handoff-views: $(HANDOFF_VIEWS)

# Layouts
$(HANDOFF)/%.gds:
	@mkdir -p $(@D)
	cp $(call handoff_db,$*)/6_final.gds $@

$(HANDOFF)/csr_slice.lef:
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/csr_slice.lef $@

$(HANDOFF)/csr_indexer.lef:
	@echo "handoff: $(@F)"
	@$(call handoff_view,lef,csr_indexer)

# Netlists without fill, decap and tap cells
$(HANDOFF)/%.v:
	@echo "handoff: $(@F)"
	@$(call handoff_view,netlist,$*)

# Parasitics
# The kit has one set of extraction rules, so the sign-off run's three
# corners hold the same extraction. One file is handed off, and a run whose
# corners differ stops here.
$(HANDOFF)/%.spef:
	@mkdir -p $(@D)
	@for corner in $(HANDOFF_CORNERS); do \
	  cmp -s $(call handoff_run,$*)/parasitics/SS.spef $(call handoff_run,$*)/parasitics/$$corner.spef \
	    || { echo "handoff: $* parasitics differ between SS and $$corner"; exit 1; }; \
	done
	cp $(call handoff_run,$*)/parasitics/SS.spef $@

# Timing views
$(HANDOFF)/csr_slice_%.lib:
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/csr_slice_$*.lib $@

# The top model is written from the functional constraints as signed off
$(HANDOFF)/csr_indexer_%.lib: $(HANDOFF)/csr_indexer_func_%.sdc
	@echo "handoff: $(@F)"
	@$(call handoff_view,liberty,csr_indexer,HANDOFF_LIBS="$(call handoff_libs,csr_indexer,$*)" \
	  HANDOFF_SDC=$< HANDOFF_SPEF=$(call handoff_run,csr_indexer)/parasitics/$*.spef)

# Constraints of each mode and corner, as the sign-off run read them
handoff_sdc = $(call handoff_view,sdc,$(1),HANDOFF_LIBS="$(call handoff_libs,$(1),$(word 2,$(subst _, ,$(2))))" \
  HANDOFF_SDC=$(call handoff_run,$(1))/timing/$(subst _,/,$(2))/effective.sdc)

$(HANDOFF)/csr_slice_%.sdc:
	@echo "handoff: $(@F)"
	@$(call handoff_sdc,csr_slice,$*)

$(HANDOFF)/csr_indexer_%.sdc:
	@echo "handoff: $(@F)"
	@$(call handoff_sdc,csr_indexer,$*)

# Read-back of the views
HANDOFF_CHECK ?= $(BUILD)/handoff-check
HANDOFF_TOLERANCE ?= 2

# Timer for the read-back
# On the same views and constraints, the layout tool's timer put the top's
# functional hold at SS 4.9 ps below the sign-off's figure, on a path from an
# input port. The read-back therefore runs in OpenROAD, the sign-off's timer.
TIMER_RUN = openroad -exit -no_splash -threads $(THREADS)

# Kit libraries with the clock gates' condition dropped
# The kit's ICG cells carry a when condition on their CLK to GCLK arc, and
# with an enable held at 1 the timer then passes no rising edge, so the
# registers behind gates held open in shift mode go untimed. The sign-off
# times them, and the read-back does too, with run-time copies of the
# register libraries without that condition.
HANDOFF_CHECK_LIBERTY = $(HANDOFF_CHECK)/liberty
handoff_check_libs = $(foreach lib,$(handoff_libs_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_CHECK_LIBERTY)/$(notdir $(lib)),$(lib))) \
  $(HANDOFF)/csr_slice_$(1).lib

handoff_slice_lefs = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
handoff_top_lefs = $(TECH_LEF) $(CELL_LEFS) $(HANDOFF)/csr_slice.lef

# Abstract against the DEF, in the layout tool, and against the GDS
handoff_abstract = HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(2) HANDOFF_PINS=$(3) HANDOFF_DEF=$(call handoff_db,$(1))/6_final.def \
  HANDOFF_LEFS="$(4)" $(LAYOUT_RUN) scripts/handoff_layout.tcl
handoff_gds = python3 scripts/handoff_gds.py --gds $(1) --abstract $(2) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(3)

# Top setup and hold from the views, against the sign-off run
handoff_timing = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_TOP=csr_indexer \
  HANDOFF_LEFS="$(handoff_top_lefs)" HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(HANDOFF)/csr_indexer.v \
  HANDOFF_SPEF=$(HANDOFF)/csr_indexer.spef HANDOFF_SDC=$(3) HANDOFF_REPORT=$(call handoff_run,csr_indexer)/report.json \
  $(TIMER_RUN) scripts/handoff_timing.tcl

# Top model against flat timing, at the model's corner
handoff_flat = HANDOFF_SIDE=flat HANDOFF_CORNER=$(1) HANDOFF_TABLE=$(2) HANDOFF_SDC=$(HANDOFF)/csr_indexer_func_$(1).sdc \
  HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(HANDOFF)/csr_indexer.v HANDOFF_SLICE_NETLIST=$(HANDOFF)/csr_slice.v \
  HANDOFF_SPEF=$(HANDOFF)/csr_indexer.spef HANDOFF_SLICE_SPEF=$(HANDOFF)/csr_slice.spef \
  $(LAYOUT_RUN) scripts/handoff_liberty.tcl
handoff_model = HANDOFF_SIDE=model HANDOFF_CORNER=$(1) HANDOFF_TABLE=$(2) HANDOFF_SDC=$(HANDOFF)/csr_indexer_func_$(1).sdc \
  HANDOFF_LIBS=$(3) HANDOFF_NETLIST=$(HANDOFF)/csr_indexer.v HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
  $(LAYOUT_RUN) scripts/handoff_liberty.tcl

# Corner libraries, chosen in the shell by $corner
handoff_corner_libs = case $$corner in \
  SS) libs="$(call handoff_check_libs,SS)"; flat_libs="$(handoff_libs_SS)";; \
  TT) libs="$(call handoff_check_libs,TT)"; flat_libs="$(handoff_libs_TT)";; \
  FF) libs="$(call handoff_check_libs,FF)"; flat_libs="$(handoff_libs_FF)";; esac

# One step of the read-back, judged by its exit status
handoff_step = echo "handoff-check: $(1)"; \
  if $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1; then \
    grep -E "^(PASS|LEFT)|^liberty: .* within" $(HANDOFF_CHECK)/$(1).log; passed=$$((passed + 1)); \
  else \
    grep -E '^FAIL|Error' $(HANDOFF_CHECK)/$(1).log || tail -5 $(HANDOFF_CHECK)/$(1).log; \
    echo "handoff-check: FAIL $(1)"; failed=$$((failed + 1)); \
  fi

handoff_check_liberty = mkdir -p $(HANDOFF_CHECK_LIBERTY) && \
  for lib in $(sort $(filter %.lib,$(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner))))); do \
    case $$lib in *_SEQ_*) sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(HANDOFF_CHECK_LIBERTY)/$$(basename $$lib);; esac; \
  done

handoff-check:
	@missing=0; for file in $(HANDOFF_VIEWS); do \
	  test -s $$file || { echo "handoff-check: missing $$file"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0 || { echo "handoff-check: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@$(handoff_check_liberty)
	@passed=0; failed=0; start=$$(date +%s); \
	$(call handoff_step,abstract_csr_slice,$(call handoff_abstract,csr_slice,$(HANDOFF)/csr_slice.lef,$(HANDOFF_CHECK)/csr_slice.pins,$(handoff_slice_lefs))); \
	$(call handoff_step,gds_csr_slice,$(call handoff_gds,$(HANDOFF)/csr_slice.gds,$(HANDOFF_CHECK)/csr_slice.pins)); \
	$(call handoff_step,abstract_csr_indexer,$(call handoff_abstract,csr_indexer,$(HANDOFF)/csr_indexer.lef,$(HANDOFF_CHECK)/csr_indexer.pins,$(handoff_top_lefs))); \
	$(call handoff_step,gds_csr_indexer,$(call handoff_gds,$(HANDOFF)/csr_indexer.gds,$(HANDOFF_CHECK)/csr_indexer.pins,--block-gds $(HANDOFF)/csr_slice.gds)); \
	for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner_libs); \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_step,timing_$${mode}_$$corner,$(call handoff_timing,$$mode,$$corner,$(HANDOFF)/csr_indexer_$${mode}_$$corner.sdc)); \
	  done; \
	  libs=$$flat_libs; \
	  $(call handoff_step,flat_$$corner,$(call handoff_flat,$$corner,$(HANDOFF_CHECK)/flat_$$corner.txt)); \
	  $(call handoff_step,liberty_$$corner,$(call handoff_model,$$corner,$(HANDOFF_CHECK)/flat_$$corner.txt,$(HANDOFF)/csr_indexer_$$corner.lib)); \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Pin order tables, committed as doc/pin_order.rst
pin-order:
	python3 scripts/pin_order.py --slice-def $(BUILD)/csr_slice/6_final.def --top-def $(TOP_DEF) \
	  --slice-lef $(SLICE_VIEWS)/csr_slice.lef --output doc/pin_order.rst

# Bad inputs
# Each read-back step must fail on its own bad input, on the item that the
# input breaks: a pin moved in the slice abstract, a stale top model whose
# in_data hold checks are 5 ps off, and constraints with 3 ps more hold
# uncertainty than were signed off.
HANDOFF_SELFTEST = $(HANDOFF_CHECK)/selftest

handoff_expect_failure = echo "selftest: $(1)"; \
  if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
    echo "selftest: FAIL $(1) passed on its bad input"; failed=$$((failed + 1)); \
  elif grep -q -E '$(3)' $(HANDOFF_SELFTEST)/$(1).log; then \
    grep -E '$(3)' $(HANDOFF_SELFTEST)/$(1).log | head -3; \
    echo "selftest: PASS $(1) failed on its bad input"; passed=$$((passed + 1)); \
  else \
    tail -5 $(HANDOFF_SELFTEST)/$(1).log; \
    echo "selftest: FAIL $(1) failed, but not with '$(3)'"; failed=$$((failed + 1)); \
  fi

handoff-selftest:
	@missing=0; for file in $(HANDOFF_VIEWS); do \
	  test -s $$file || { echo "handoff-selftest: missing $$file"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0 || { echo "handoff-selftest: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@$(handoff_check_liberty)
	@passed=0; failed=0; corner=SS; $(handoff_corner_libs); \
	echo "selftest: making the bad inputs"; \
	awk -f tests/cases/lef_pin_moved.awk $(HANDOFF)/csr_slice.lef > $(HANDOFF_SELFTEST)/csr_slice.lef; \
	awk -f tests/cases/liberty_stale.awk $(HANDOFF)/csr_indexer_SS.lib > $(HANDOFF_SELFTEST)/csr_indexer_SS.lib; \
	sed -f tests/cases/sdc_hold_uncertainty.sed $(HANDOFF)/csr_indexer_func_SS.sdc > $(HANDOFF_SELFTEST)/csr_indexer_func_SS.sdc; \
	for pair in csr_slice.lef:lef_pin_moved.awk csr_indexer_SS.lib:liberty_stale.awk csr_indexer_func_SS.sdc:sdc_hold_uncertainty.sed; do \
	  if cmp -s $(HANDOFF)/$${pair%:*} $(HANDOFF_SELFTEST)/$${pair%:*}; then \
	    echo "selftest: FAIL tests/cases/$${pair#*:} changed nothing"; failed=$$((failed + 1)); fi; \
	done; \
	$(call handoff_expect_failure,abstract_pin_moved,$(call handoff_abstract,csr_slice,$(HANDOFF_SELFTEST)/csr_slice.lef,$(HANDOFF_SELFTEST)/csr_slice.pins,$(handoff_slice_lefs)),^FAIL csr_slice pin shapes: 1 of); \
	$(call handoff_expect_failure,gds_pin_moved,$(call handoff_gds,$(HANDOFF)/csr_slice.gds,$(HANDOFF_SELFTEST)/csr_slice.pins),^FAIL csr_slice pin shapes: 1 of); \
	$(call handoff_expect_failure,timing_hold_uncertainty,$(call handoff_timing,func,SS,$(HANDOFF_SELFTEST)/csr_indexer_func_SS.sdc),^FAIL hold func SS); \
	libs=$$flat_libs; \
	echo "selftest: flat timing at SS for the model's comparison"; \
	$(call handoff_flat,SS,$(HANDOFF_SELFTEST)/flat_SS.txt) > $(HANDOFF_SELFTEST)/flat_SS.log 2>&1 \
	  || { tail -5 $(HANDOFF_SELFTEST)/flat_SS.log; echo "selftest: FAIL flat timing did not run"; failed=$$((failed + 1)); }; \
	$(call handoff_expect_failure,liberty_stale,$(call handoff_model,SS,$(HANDOFF_SELFTEST)/flat_SS.txt,$(HANDOFF_SELFTEST)/csr_indexer_SS.lib),^FAIL in_data +input +hold); \
	echo "selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
