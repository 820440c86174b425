# Sequential equivalence of the surviving mutants with the slice as written
# The mutants whose proofs need invariants run as miters under formal/.

MUTANT_EQUIV := $(BUILD)/mutant-equiv
MUTANT_NAMES := slice108
FUNCTIONAL_NAMES :=
MUTANT_EQUIV_JOB := tools/mutant_equiv.yaml
comma := ,
MUTANT_BUDGET_S ?= 1800
CONTROL_BUDGET_S := 600

# Libraries, with the pointer SRAM modelled in RTL
MUTANT_LIBS = $(filter-out %/fakeram7_64x28.lib,$(LIBS_SLOW))
MUTANT_LIB_LIST = $$(printf "'%s', " $(abspath $(MUTANT_LIBS)) | sed 's/, $$//')

MUTANT_REF = $(SYNTH) ref --top csr_slice $(addprefix --lib ,$(MUTANT_LIBS)) --remove-port scan_out \
  -o $(1)/ref.v --findings $(1)/findings.txt -f $(1)/rtl/files.f

# Keep every register that is read, constant ones without a reset too, so that
# the netlist matches the RTL from any power-up state and not from a chosen one.
MUTANT_SYNTH = $(SYNTH) --top csr_slice $(addprefix --lib ,$(MUTANT_LIBS)) \
  --sdc constraints/csr_slice_func.sdc --sdc-dir /opt/signoff --threads $(THREADS) \
  --same-polarity --registers keep --block --provable --effort 0 \
  --stages $(1)/stages -o $(1)/synth.v -f $(1)/rtl/files.f

MUTANT_JOB = sed -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(2)|' -e 's|@CONSTANTS@|$(3)|' \
  -e "s|@LIBS@|$(MUTANT_LIB_LIST)|" $(MUTANT_EQUIV_JOB) > $(1)/job.yaml

# Run the checker in the real folder, with its inputs one folder below, and
# keep its exit code and wall time beside the report.
MUTANT_RUN = cd $$(realpath $(1)) && start=$$(date +%s) && \
  { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
  echo $$(( $$(date +%s) - start )) > wall_s && \
  echo "mutant-equiv: $(2): exit $$(cat exit_code), $$(cat wall_s) s: $$(grep -m1 -o 'Verdict: .*' run.log | cut -c1-160)"

# Slice copies, as written and with each mutant
$(MUTANT_EQUIV)/%/rtl/files.f: scripts/mutant_rtl.py $(csr_slice_RTL) models/fakeram7_64x28.sv
	python3 scripts/mutant_rtl.py $* $(@D) --memory-models

$(MUTANT_EQUIV)/%/ref.v: $(MUTANT_EQUIV)/%/rtl/files.f tools/mutant_equiv.mk
	$(call MUTANT_REF,$(@D)) 2>&1 | grep -v '^Note' || true
	test -s $@

# Frozen slice netlist, proved equal to the frozen RTL
$(MUTANT_EQUIV)/frozen/net.v: $(MUTANT_EQUIV)/frozen/rtl/files.f tools/mutant_equiv.mk
	rm -rf $(@D)/stages
	$(call MUTANT_SYNTH,$(@D)) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	grep -m1 'FLOW-040' $(@D)/synth.log
	python3 flow/common/logic_netlist.py $(@D)/synth.v $@ --remove-port scan_out

$(MUTANT_EQUIV)/%/proof/exit_code: $(MUTANT_EQUIV)/%/ref.v $(MUTANT_EQUIV)/frozen/net.v $(MUTANT_EQUIV_JOB)
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(MUTANT_EQUIV)/$*/ref.v $(MUTANT_EQUIV)/$*/ref.v.boxes $(@D)/in/
	cp $(MUTANT_EQUIV)/frozen/net.v $(@D)/in/net.v
	cp -r $(MUTANT_EQUIV)/frozen/stages $(@D)/in/stages
	$(call MUTANT_JOB,$(@D),$(if $(filter frozen,$*),$(CONTROL_BUDGET_S),$(MUTANT_BUDGET_S)),scan_en: 0)
	$(call MUTANT_RUN,$(@D),$*)

# Functional operation only, for a mutant whose difference needs test_mode
$(MUTANT_EQUIV)/%/functional/exit_code: $(MUTANT_EQUIV)/%/ref.v $(MUTANT_EQUIV)/frozen/net.v $(MUTANT_EQUIV_JOB)
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(MUTANT_EQUIV)/$*/ref.v $(MUTANT_EQUIV)/$*/ref.v.boxes $(@D)/in/
	cp $(MUTANT_EQUIV)/frozen/net.v $(@D)/in/net.v
	cp -r $(MUTANT_EQUIV)/frozen/stages $(@D)/in/stages
	$(call MUTANT_JOB,$(@D),$(MUTANT_BUDGET_S),scan_en: 0$(comma) test_mode: 0)
	$(call MUTANT_RUN,$(@D),$* with test_mode low)

# The proof of the frozen pair must pass before any mutant's answer counts.
# A mutant's proof ends as 0 (equivalent), 1 (a difference, with its trace)
# or 2 (no answer in the budget). Any other exit means it could not run.
.PHONY: mutant-equiv
mutant-equiv: $(MUTANT_EQUIV)/frozen/proof/exit_code $(foreach mutant,$(MUTANT_NAMES),$(MUTANT_EQUIV)/$(mutant)/proof/exit_code) \
  $(foreach mutant,$(FUNCTIONAL_NAMES),$(MUTANT_EQUIV)/$(mutant)/functional/exit_code)
	@test "$$(cat $(MUTANT_EQUIV)/frozen/proof/exit_code)" = 0 || { echo "mutant-equiv: FAIL frozen netlist against frozen RTL"; exit 1; }
	@{ printf '%-18s %-5s %-7s %s\n' run exit wall_s verdict; \
	  for run in $(addsuffix /proof,$(MUTANT_NAMES)) $(addsuffix /functional,$(FUNCTIONAL_NAMES)); do \
	    dir=$(MUTANT_EQUIV)/$$run; \
	    printf '%-18s %-5s %-7s %s\n' $$run $$(cat $$dir/exit_code) $$(cat $$dir/wall_s) \
	      "$$(grep -m1 -o 'Verdict: [A-Z-]*' $$dir/run.log)"; \
	  done; } | tee $(MUTANT_EQUIV)/summary.txt
	@! awk 'NR > 1 && $$2 > 2' $(MUTANT_EQUIV)/summary.txt | grep -q . || { echo "mutant-equiv: FAIL a proof could not run"; exit 1; }
