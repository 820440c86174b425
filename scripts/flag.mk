# Wrap flag unit bench, proof and bad designs

.PHONY: flag-unit-bench flag-proof flag-selftest

FLAG := $(BUILD)/flag

# Register block and its unit bench
FLAG_UNIT_MODELS := models/AO22x2_ASAP7_75t_R.sv models/INVx1_ASAP7_75t_R.sv models/TIEHIx1_ASAP7_75t_R.sv \
  models/TIELOx1_ASAP7_75t_R.sv
FLAG_UNIT_RTL := rtl/csr_pkg.sv rtl/sync_2ff.sv rtl/clock_mux.sv rtl/clock_divider.sv rtl/reset_pipeline.sv \
  rtl/revision_cell.sv rtl/event_counter.sv rtl/axi_regs.sv
FLAG_UNIT_TB := tb/csr_model_pkg.sv tb/axi_regs_tb.sv

# Counters wrapped for real: nonzero (about 1.5 min), bank (BANK_STALL as
# well, about 12 min) or all (every counter, about 80 min). The proof covers
# every wrap term in any case.
FLAG_WRAP ?= nonzero

# Arguments: folder that holds rtl/, plusargs
flag_unit_sim = $(SIM_RUN) $(FLAG_UNIT_MODELS) $(addprefix $(1)/,$(FLAG_UNIT_RTL)) $(FLAG_UNIT_TB) --top axi_regs_tb $(2)

# The simulator's exit code alone does not judge a run: the log must end
# with the pass line and hold no failure.
flag-unit-bench:
	@mkdir -p $(FLAG)/unit
	@echo "flag-unit-bench: register block, real wraps of the $(FLAG_WRAP) counters"
	@start=$$(date +%s); log=$(FLAG)/unit/$(FLAG_WRAP).log; \
	$(call flag_unit_sim,.,+wrap=$(FLAG_WRAP)) 2>&1 | tee $$log | grep --line-buffered -e '^\[' -e '^BENCH'; \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	  echo "flag-unit-bench: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "flag-unit-bench: FAIL, exit code $$code ($$log)"; exit 1; \
	fi

# Proof: the next value of every wrap term and of the flag from any state of
# the register block, and a cover of each counter setting the flag alone
# Argument: folder that holds rtl/
FLAG_PROOF_FILES = $(abspath models/TIEHIx1_ASAP7_75t_R.sv models/TIELOx1_ASAP7_75t_R.sv \
  $(addprefix $(1)/,rtl/revision_cell.sv rtl/event_counter.sv rtl/axi_regs.sv) formal/wrap_flag.sv)
FLAG_PROOF_DEPTH := 6
FLAG_COVER_DEPTH := 8
FLAG_PROOF_INPUTS := formal/wrap_flag.sv $(FORMAL_SBY) $(FORMAL_ENV) scripts/flag.mk

$(FLAG)/proof/prove/exit_code: rtl/revision_cell.sv rtl/event_counter.sv rtl/axi_regs.sv $(FLAG_PROOF_INPUTS)
	$(call formal_job,$(@D),wrap_flag_unit,,$(call FLAG_PROOF_FILES,.),prove,$(FLAG_PROOF_DEPTH))

$(FLAG)/proof/cover/exit_code: rtl/revision_cell.sv rtl/event_counter.sv rtl/axi_regs.sv $(FLAG_PROOF_INPUTS)
	$(call formal_job,$(@D),wrap_flag_unit,,$(call FLAG_PROOF_FILES,.),cover,$(FLAG_COVER_DEPTH))

flag-proof: $(FLAG)/proof/prove/exit_code $(FLAG)/proof/cover/exit_code
	@prove=$$($(call formal_verdict,$(FLAG)/proof/prove,proved)); \
	cover=$$($(call formal_verdict,$(FLAG)/proof/cover,reached,unreached)); \
	reached=$$(grep -o 'Reached cover statement.*g_cover\[[0-9]*\]' $(FLAG)/proof/cover/run.log | sort -u | wc -l); \
	echo "flag-proof: terms and flag $$prove, $$reached of 16 single-counter covers $$cover"; \
	test "$$prove" = proved -a "$$cover" = reached -a "$$reached" -eq 16 || { echo "flag-proof: FAIL"; exit 1; }; \
	echo "flag-proof: PASS"

# Bad designs
# Each sed in tests/cases edits one RTL file, the event counter for those
# named here and the register block for the rest, and each bad design must
# fail every check that it is listed under. A clear that loses to a pending
# term is invisible at the ports, because the clear lasts two clk edges and
# the second clears the flag before STATUS samples it, so the bench finds it
# by edge and the proof finds it as well.
FLAG_COUNTER_MUTANTS := flag_term_enable_ignored flag_term_clear_ignored flag_term_reset_ignored
FLAG_BENCH_MUTANTS := flag_term_enable_ignored flag_term_clear_ignored flag_clear_loses flag_nonzero_term_dropped \
  flag_axi_reset flag_clear_ignored flag_idle_clear_lost flag_late flag_early flag_axi_clock
FLAG_PROOF_MUTANTS := flag_term_reset_ignored flag_stall_term_dropped flag_clear_loses

flag_mutant_file = $(if $(filter $(1),$(FLAG_COUNTER_MUTANTS)),rtl/event_counter.sv,rtl/axi_regs.sv)

$(FLAG)/selftest/%/applied: tests/cases/%.sed $(FLAG_UNIT_RTL) scripts/flag.mk
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(FLAG_UNIT_RTL) $(@D)/rtl/
	@sed -f $< $(call flag_mutant_file,$*) > $(@D)/$(call flag_mutant_file,$*)
	@! cmp -s $(call flag_mutant_file,$*) $(@D)/$(call flag_mutant_file,$*) || \
	  { echo "flag-selftest: FAIL $< changed nothing in $(call flag_mutant_file,$*)"; exit 1; }
	@touch $@

$(FLAG)/selftest/%/bench.log: $(FLAG)/selftest/%/applied $(FLAG_UNIT_TB)
	@echo "flag-selftest: unit bench on $*"
	@$(call flag_unit_sim,$(FLAG)/selftest/$*,+failure_limit=1) > $@ 2>&1 || true

$(FLAG)/selftest/%/proof/exit_code: $(FLAG)/selftest/%/applied $(FLAG_PROOF_INPUTS)
	$(call formal_job,$(@D),wrap_flag_unit,,$(call FLAG_PROOF_FILES,$(FLAG)/selftest/$*),prove,$(FLAG_PROOF_DEPTH))

flag-selftest: $(foreach name,$(FLAG_BENCH_MUTANTS),$(FLAG)/selftest/$(name)/bench.log) \
  $(foreach name,$(FLAG_PROOF_MUTANTS),$(FLAG)/selftest/$(name)/proof/exit_code)
	@passed=0; failed=0; \
	for name in $(FLAG_BENCH_MUTANTS); do \
	  log=$(FLAG)/selftest/$$name/bench.log; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "flag-selftest: FAIL the unit bench passed on $$name"; failed=$$((failed + 1)); \
	  elif grep -q '^BENCH FAIL .* edge ' $$log; then \
	    echo "flag-selftest: caught $$name by the unit bench: $$(grep -m1 '^BENCH FAIL .* edge ' $$log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "flag-selftest: FAIL the unit bench did not run on $$name ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for name in $(FLAG_PROOF_MUTANTS); do \
	  folder=$(FLAG)/selftest/$$name/proof; \
	  verdict=$$($(call formal_verdict,$$folder,proved)); \
	  if [ "$$verdict" = counterexample ]; then \
	    echo "flag-selftest: caught $$name by the proof: $$(grep -o -m1 'Assert failed in .*' $$folder/run.log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "flag-selftest: FAIL the proof on $$name: $$verdict"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "flag-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
