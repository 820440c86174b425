# Release 1.6 benches and wrap flag proof

.PHONY: eco-unit-bench eco-top-bench eco-wrap-proof eco-unit-bench-selftest

ECO_BENCH := $(BUILD)/eco/bench_work

# Register block unit bench on the patched copies
ECO_UNIT_MODELS := models/AO22x2_ASAP7_75t_R.sv models/INVx1_ASAP7_75t_R.sv models/TIEHIx1_ASAP7_75t_R.sv \
  models/TIELOx1_ASAP7_75t_R.sv
ECO_UNIT_RTL := rtl/csr_pkg.sv rtl/sync_2ff.sv rtl/clock_mux.sv rtl/clock_divider.sv rtl/reset_pipeline.sv \
  rtl/revision_cell.sv rtl/event_counter.sv rtl/axi_regs.sv
ECO_UNIT_TB := tb/csr_model_pkg.sv tb/axi_regs_tb.sv

# Counters wrapped for real: nonzero (CI, about 1.5 min), bank (BANK_STALL
# as well, about 12 min) or all (every counter, about 80 min). The proof
# covers every wrap term in any case.
ECO_WRAP ?= nonzero

# Arguments: folder that holds rtl/, plusargs
eco_unit_sim = $(SIM_RUN) $(addprefix $(ECO_SRC)/,$(ECO_UNIT_MODELS)) $(addprefix $(1)/,$(ECO_UNIT_RTL)) \
  $(addprefix $(ECO_SRC)/,$(ECO_UNIT_TB)) --top axi_regs_tb $(2)

# The simulator's exit code alone does not judge a run: the log must end
# with the bench's pass line.
eco-unit-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)/unit
	@echo "eco-unit-bench: register block, real wraps of the $(ECO_WRAP) counters"
	@start=$$(date +%s); log=$(ECO_BENCH)/unit/$(ECO_WRAP).log; \
	$(call eco_unit_sim,$(ECO_SRC),+wrap=$(ECO_WRAP)) 2>&1 | tee $$log | grep --line-buffered -e '^\[' -e '^BENCH'; \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	  echo "eco-unit-bench: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "eco-unit-bench: FAIL, exit code $$code ($$log)"; exit 1; \
	fi

# Patched top bench, each run of the design description as the sign-off
# takes it, with the first clock's period added last
eco-top-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)/top
	@design=$(ECO_SRC)/designs/csr_indexer.json; \
	files=$$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$design); \
	top=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$design); \
	period=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design > $(ECO_BENCH)/top/runs.txt; \
	passed=0; failed=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); log=$(ECO_BENCH)/top/run$$number.log; start=$$(date +%s); \
	  $(SIM_RUN) $(wildcard $(ECO_SRC)/models/*.sv) $$files --top $$top $$run +period_ns=$$period > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'eco-top-bench: %-4s %3s s  %s\n' $$result $$(( $$(date +%s) - start )) "$$run"; \
	done < $(ECO_BENCH)/top/runs.txt; \
	echo "eco-top-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Wrap flag proof: the flag's next value from any state of the register
# block, for all sixteen counters, and a cover of each counter setting it alone
ECO_PROOF_FILES = $(abspath $(addprefix $(ECO_SRC)/,models/TIEHIx1_ASAP7_75t_R.sv models/TIELOx1_ASAP7_75t_R.sv \
  rtl/revision_cell.sv rtl/event_counter.sv) $(1) eco/wrap_proof.sv)
ECO_PROOF_DEPTH := 6
ECO_COVER_DEPTH := 8

$(ECO_BENCH)/proof/prove/exit_code: $(ECO_SRC)/applied eco/wrap_proof.sv $(FORMAL_SBY) $(FORMAL_ENV) eco/bench.mk
	$(call formal_job,$(@D),wrap_flag_unit,,$(call ECO_PROOF_FILES,$(ECO_SRC)/rtl/axi_regs.sv),prove,$(ECO_PROOF_DEPTH))

$(ECO_BENCH)/proof/cover/exit_code: $(ECO_SRC)/applied eco/wrap_proof.sv $(FORMAL_SBY) $(FORMAL_ENV) eco/bench.mk
	$(call formal_job,$(@D),wrap_flag_unit,,$(call ECO_PROOF_FILES,$(ECO_SRC)/rtl/axi_regs.sv),cover,$(ECO_COVER_DEPTH))

eco-wrap-proof: $(ECO_BENCH)/proof/prove/exit_code $(ECO_BENCH)/proof/cover/exit_code
	@prove=$$($(call formal_verdict,$(ECO_BENCH)/proof/prove,proved)); \
	cover=$$($(call formal_verdict,$(ECO_BENCH)/proof/cover,reached,unreached)); \
	reached=$$(grep -c 'Reached cover statement' $(ECO_BENCH)/proof/cover/run.log); \
	echo "eco-wrap-proof: flag function $$prove, $$reached of 16 single-counter covers $$cover"; \
	test "$$prove" = proved -a "$$cover" = reached -a "$$reached" -eq 16 || { echo "eco-wrap-proof: FAIL"; exit 1; }; \
	echo "eco-wrap-proof: PASS"

# Bad flags for the selftest: each must fail the unit bench or the proof.
# A flag in which a wrap wins over a clear looks right at the ports: the
# clear lasts two clk edges, a wrap can meet only the first because the
# counters are empty at the second, and the second clears the flag before
# STATUS samples it. The proof catches that one.
ECO_BENCH_MUTANTS := eco_flag_axi_reset eco_flag_clear_ignored eco_flag_idle_clear_lost eco_flag_count_enable_ignored \
  eco_flag_late eco_flag_axi_clock eco_nonzero_term_dropped
ECO_PROOF_MUTANTS := eco_stall_term_dropped eco_flag_set_wins

$(ECO_BENCH)/selftest/%/rtl/axi_regs.sv: $(ECO_SRC)/applied tests/cases/%.sed
	@rm -rf $(ECO_BENCH)/selftest/$* && mkdir -p $(ECO_BENCH)/selftest/$*
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH)/selftest/$*/
	@sed -f tests/cases/$*.sed $(ECO_SRC)/rtl/axi_regs.sv > $@
	@! cmp -s $(ECO_SRC)/rtl/axi_regs.sv $@ || { echo "selftest: tests/cases/$*.sed changed nothing"; rm $@; exit 1; }

$(ECO_BENCH)/selftest/%/bench.log: $(ECO_BENCH)/selftest/%/rtl/axi_regs.sv $(ECO_SRC)/applied
	@echo "selftest: unit bench on $*"
	@$(call eco_unit_sim,$(ECO_BENCH)/selftest/$*,+failure_limit=1) > $@ 2>&1 || true

$(ECO_BENCH)/selftest/%/proof/exit_code: $(ECO_BENCH)/selftest/%/rtl/axi_regs.sv eco/wrap_proof.sv
	$(call formal_job,$(@D),wrap_flag_unit,,$(call ECO_PROOF_FILES,$(ECO_BENCH)/selftest/$*/rtl/axi_regs.sv),prove,$(ECO_PROOF_DEPTH))

eco-unit-bench-selftest: $(foreach name,$(ECO_BENCH_MUTANTS),$(ECO_BENCH)/selftest/$(name)/bench.log) \
  $(foreach name,$(ECO_PROOF_MUTANTS),$(ECO_BENCH)/selftest/$(name)/proof/exit_code)
	@passed=0; failed=0; \
	for name in $(ECO_BENCH_MUTANTS); do \
	  log=$(ECO_BENCH)/selftest/$$name/bench.log; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "selftest: FAIL the unit bench passed on $$name"; failed=$$((failed + 1)); \
	  elif grep -q '^BENCH FAIL .* edge ' $$log; then \
	    echo "selftest: PASS $$name: $$(grep -m1 '^BENCH FAIL .* edge ' $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "selftest: FAIL the unit bench did not run on $$name ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for name in $(ECO_PROOF_MUTANTS); do \
	  verdict=$$($(call formal_verdict,$(ECO_BENCH)/selftest/$$name/proof,proved)); \
	  if [ "$$verdict" = counterexample ]; then \
	    echo "selftest: PASS $$name: the proof gives a counterexample"; passed=$$((passed + 1)); \
	  else \
	    echo "selftest: FAIL the proof on $$name: $$verdict"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-unit-bench-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
