# Gather rates of the RTL at each window width

RATES := $(BUILD)/rates
RATE_WIDTHS := 32 48 64 96 128
RATE_SEEDS := 1 2 3

# One workload run per width at seed 1, and the 64-column phase at each seed
.PHONY: gather-rates
gather-rates:
	@mkdir -p $(RATES)
	@rm -f $(RATES)/table.txt
	@for run in $(foreach w,$(RATE_WIDTHS),$(w):1) $(foreach s,$(filter-out 1,$(RATE_SEEDS)),64:$(s)); do \
	  width=$${run%%:*}; seed=$${run##*:}; log=$(RATES)/w$${width}_s$${seed}.log; \
	  echo "gather-rates: $$width columns, seed $$seed"; \
	  $(SIM_RUN) $(wildcard models/*.sv) $(csr_slice_RTL) $(call bench_list,files) --top $(call bench_list,top) \
	    +test=workload +narrow_width=$$width +seed=$$seed > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log || { echo "gather-rates: FAIL at $$width columns, seed $$seed ($$log)"; exit 1; }; \
	  main=$$(sed -n 's/^FIGURE gather_entries_per_reader_cycle \([0-9.]*\)$$/\1/p' $$log); \
	  narrow=$$(sed -n "s/^FIGURE gather_entries_per_reader_cycle_$$width \([0-9.]*\)$$/\1/p" $$log); \
	  test -n "$$main" -a -n "$$narrow" || { echo "gather-rates: no figure in $$log"; exit 1; }; \
	  printf '%s columns, seed %s: %s (main phase %s)\n' $$width $$seed $$narrow $$main | tee -a $(RATES)/table.txt; \
	done
