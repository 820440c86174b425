# Merge bench of the readers

MERGE_BENCH := $(BUILD)/merge_bench
MERGE_CASES := width1_dense one_free_place one_entry_row head_boundary empty_row four_rows_same_cycle \
  bank_conflict reset_mid_merge random:1 random:2 random:3

# The slice and top RTL, the model, the reader checks and the merge bench.
# The locked bench is left out, since only one top runs.
MERGE_RTL = $(csr_slice_RTL) $(filter rtl/%,$(call bench_list,files))
MERGE_TB = $(filter-out rtl/% tb/csr_indexer_tb.sv tb/reader_checks.sv,$(call bench_list,files)) tb/reader_checks.sv tb/csr_merge_tb.sv

# Shell loop that runs every case on one copy of the RTL: $(1) folder of
# results, $(2) folder that holds its rtl/, $(3) label. A case passes on exit 0
# with its BENCH PASS line, since the bench ends a failing case with $$error.
merge_cases = mkdir -p $(1) && for run in $(MERGE_CASES); do \
    test=$${run%%:*}; seed=$${run\#*:}; test "$$seed" = "$$run" && seed=1; \
    log=$(1)/$$(echo $$run | tr : _).log; start=$$(date +%s); \
    $(SIM_RUN) $(wildcard models/*.sv) $(addprefix $(2),$(MERGE_RTL)) $(MERGE_TB) --top csr_merge_tb \
      +test=$$test +seed=$$seed > $$log 2>&1; code=$$?; \
    if [ $$code -eq 0 ] && grep -q "^BENCH PASS $$test$$" $$log; then result=pass; else result=fail; fi; \
    echo $$result > $(1)/$$(echo $$run | tr : _).status; \
    printf '%s %-22s %-4s %3s s  %s\n' "$(3)" $$run $$result $$(( $$(date +%s) - start )) \
      "$$(grep -m1 -o -E 'CHECK FAIL [a-z_0-9]+|BENCH FAIL [a-z_0-9]+ [a-z_0-9]+' $$log)"; \
  done

.PHONY: merge-bench merge-bench-mutants

merge-bench:
	@echo "merge-bench: $(words $(MERGE_CASES)) cases in the simulator"
	@rm -rf $(MERGE_BENCH)/as_written
	@$(call merge_cases,$(MERGE_BENCH)/as_written,,merge-bench:)
	@failed=$$(grep -l fail $(MERGE_BENCH)/as_written/*.status | wc -l); \
	echo "$$(( $(words $(MERGE_CASES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Each broken copy under $(MERGE_BENCH)/<name>/rtl, every case run on it, then
# the table of cases and checks that failed. A copy is killed by a case that
# passes on the RTL as written.
merge-bench-mutants:
	@rm -rf $(MERGE_BENCH)
	@$(call merge_cases,$(MERGE_BENCH)/as_written,,as_written)
	@for name in $$(python3 scripts/merge_mutants.py list); do \
	  python3 scripts/merge_mutants.py make $$name $(MERGE_BENCH)/$$name || exit 1; \
	  $(call merge_cases,$(MERGE_BENCH)/$$name,$(MERGE_BENCH)/$$name/,$$name); \
	done
	python3 scripts/merge_mutants.py table $(MERGE_BENCH) --cases "$(MERGE_CASES)" | tee $(MERGE_BENCH)/table.txt
