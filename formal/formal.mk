# Formal proofs of the slice invariants and of the surviving mutants

FORMAL := $(BUILD)/formal
FORMAL_BUDGET_S ?= 1200
FORMAL_DEPTH := 8
FORMAL_CONTROL_DEPTH := 24
FORMAL_COVER_DEPTH := 24
FORMAL_SBY := formal/proof.sby.in
FORMAL_ENV := formal/formal_env.v
FORMAL_CHECKERS := formal/invariants.sv
FORMAL_MITERS := formal/stager_miter.sv formal/reader_miter.sv formal/pointer_miter.sv formal/packer_miter.sv
FORMAL_SOURCES := $(FORMAL_SBY) $(FORMAL_ENV) $(FORMAL_CHECKERS) formal/units.sv $(FORMAL_MITERS) formal/formal.mk
FORMAL_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x28.sv models/fakeram_256x128.sv
FORMAL_RTL = $(abspath $(csr_slice_RTL) $(FORMAL_MODELS))

# Invariant proofs: the harness, and the checkers that the run proves. Every
# other checker is assumed, since it has a proof of its own.
FORMAL_INVARIANTS := compactor stager packer reader dispatcher dispatch
formal_top_compactor := compactor_unit
formal_top_stager := stager_unit
formal_proves_stager := STAGER
formal_top_packer := packer_unit
formal_top_reader := reader_unit
formal_proves_reader := READER
formal_top_dispatcher := dispatcher_unit
formal_proves_dispatcher := DISPATCHER
formal_top_dispatch := dispatch_unit
formal_extra_dispatch := -D DISPATCH_ASSUME=0

formal_defines = $(foreach checker,STAGER READER DISPATCHER,-D $(checker)_ASSUME=$(if $(filter $(checker),$(1)),0,1))

# Mutant proofs: the miter of the unit that holds each survivor
FORMAL_MUTANTS := top8 top15 top95 slice0 top103 slice108
formal_miter_top8 := pointer_miter
formal_miter_top15 := reader_miter
formal_miter_top95 := stager_miter
formal_miter_slice0 := stager_miter
formal_miter_top103 := reader_miter
formal_miter_slice108 := packer_miter

# Survivors that a miter tells apart from the original: the outputs alone are
# compared, and bounded model checking must find where they differ
FORMAL_DISTINCT := slice1 slice13
formal_miter_slice1 := pointer_miter
formal_miter_slice13 := reader_miter

formal_miter_file = formal/$(1).sv
formal_miter_defines = $(call formal_defines) $(if $(filter reader_miter,$(1)),-D DISPATCH_ASSUME=1)

# Write the job, run it in its own folder and keep its exit code and wall
# time beside the log. Arguments: folder, top, defines, files, mode, depth,
# and the engine, smtbmc with Yices unless given.
# sby runs its base case and its induction at once, two threads a job, so
# make -j3 keeps to six. It is kept off make's job server, whose flags it
# cannot always read.
define formal_job
	@rm -rf $(1) && mkdir -p $(1)
	@sed -e 's|@MODE@|$(5)|' -e 's|@DEPTH@|$(6)|' -e 's|@ENGINE@|$(or $(7),smtbmc yices)|' -e 's|@BUDGET@|$(FORMAL_BUDGET_S)|' -e 's|@TOP@|$(2)|' \
	  -e 's|@DEFINES@|$(3)|' -e 's|@FILES@|$(4)|' -e 's|@ENV@|$(abspath $(FORMAL_ENV))|' $(FORMAL_SBY) > $(1)/proof.sby
	@echo "formal: $(notdir $(1)): $(2), $(5) to depth $(6), budget $(FORMAL_BUDGET_S) s"
	@start=$$(date +%s); env -u MAKEFLAGS -u MFLAGS sby -f $(1)/proof.sby -d $(1)/run > $(1)/run.log 2>&1; echo $$? > $(1)/exit_code; \
	  echo $$(( $$(date +%s) - start )) > $(1)/wall_s
	@echo "formal: $(notdir $(1)): $$(grep -o 'DONE (.*' $(1)/run.log || echo 'no answer'), $$(cat $(1)/wall_s) s"
endef

# sby exits 0 on a proof, 2 on a counterexample, 4 when the induction
# fails without one, 8 at the time budget and 16 when it cannot run.
formal_verdict = case $$(cat $(1)/exit_code) in 0) echo $(2);; 2) echo $(or $(3),counterexample);; 4) echo undecided;; \
  8) echo time-out;; *) echo could-not-run;; esac

# Summary table. Arguments: folder, runs, word for exit 0, the summary file,
# word for exit 2.
define formal_summary
	@{ printf '%-22s %-16s %s\n' run verdict wall_s; \
	  for run in $(2); do \
	    printf '%-22s %-16s %s\n' $$run "$$($(call formal_verdict,$(1)/$$run,$(3),$(5)))" $$(cat $(1)/$$run/wall_s); \
	  done; } | tee $(4)
endef

# Copies of the slice RTL: mutants renamed to sit beside the original, and
# controls as the only design of a run
$(FORMAL)/copies/%/files.f: scripts/mutant_rtl.py $(csr_slice_RTL)
	python3 scripts/mutant_rtl.py $* $(@D) --suffix _mutant

$(FORMAL)/broken/%/files.f: scripts/mutant_rtl.py $(csr_slice_RTL)
	python3 scripts/mutant_rtl.py $* $(@D)

# Each invariant alone, by k-induction
$(FORMAL)/invariants/%/exit_code: $(FORMAL_SOURCES) $(csr_slice_RTL)
	$(call formal_job,$(@D),$(formal_top_$*),$(call formal_defines,$(formal_proves_$*)) $(formal_extra_$*), \
	  $(FORMAL_RTL) $(abspath $(FORMAL_CHECKERS) formal/units.sv),prove,$(FORMAL_DEPTH))

.PHONY: formal-invariants
formal-invariants: $(foreach run,$(FORMAL_INVARIANTS),$(FORMAL)/invariants/$(run)/exit_code)
	$(call formal_summary,$(FORMAL)/invariants,$(FORMAL_INVARIANTS),proved,$(FORMAL)/invariants/summary.txt)
	@! awk 'NR > 1 && $$2 != "proved"' $(FORMAL)/invariants/summary.txt | grep -q . || \
	  { echo "formal-invariants: FAIL an invariant is not proved"; exit 1; }
	@echo "formal-invariants: PASS"

# Each survivor against the original, with the invariants assumed
$(FORMAL)/mutants/%/exit_code: $(FORMAL)/copies/%/files.f $(FORMAL_SOURCES) $(csr_slice_RTL)
	$(call formal_job,$(@D),$(formal_miter_$*), \
	  $(call formal_miter_defines,$(formal_miter_$*)) -D MUTANT_$* $(if $(shell grep -l 'parameter bit MUTANT' $(<D)/*.sv),-D MUTANT_PARAMETER), \
	  $(FORMAL_RTL) $(abspath $(shell cat $<)) $(abspath $(FORMAL_CHECKERS) $(call formal_miter_file,$(formal_miter_$*))),prove,$(FORMAL_DEPTH))

# Each survivor that changes the outputs, to the step where they first differ.
# These run on ABC's bmc3, because smtbmc with Yices had reached only step 8
# of the pointer miter after 600 s.
$(FORMAL)/distinct/%/exit_code: $(FORMAL)/copies/%/files.f $(FORMAL_SOURCES) $(csr_slice_RTL)
	$(call formal_job,$(@D),$(formal_miter_$*), \
	  $(call formal_miter_defines,$(formal_miter_$*)) -D MUTANT_$* -D OUTPUTS_ONLY $(if $(shell grep -l 'parameter bit MUTANT' $(<D)/*.sv),-D MUTANT_PARAMETER), \
	  $(FORMAL_RTL) $(abspath $(shell cat $<)) $(abspath $(FORMAL_CHECKERS) $(call formal_miter_file,$(formal_miter_$*))),bmc,$(FORMAL_CONTROL_DEPTH),abc bmc3)

# The mutant proofs count only with every invariant proved
.PHONY: formal-mutants
formal-mutants: formal-invariants $(foreach run,$(FORMAL_MUTANTS),$(FORMAL)/mutants/$(run)/exit_code) \
  $(foreach run,$(FORMAL_DISTINCT),$(FORMAL)/distinct/$(run)/exit_code)
	$(call formal_summary,$(FORMAL)/mutants,$(FORMAL_MUTANTS),equivalent,$(FORMAL)/mutants/summary.txt)
	$(call formal_summary,$(FORMAL)/distinct,$(FORMAL_DISTINCT),no-difference-found,$(FORMAL)/distinct/summary.txt,outputs-differ)
	@! awk 'NR > 1 && $$2 != "equivalent"' $(FORMAL)/mutants/summary.txt | grep -q . || \
	  { echo "formal-mutants: FAIL a survivor is not proved equivalent (a counterexample becomes a bench test)"; exit 1; }
	@! awk 'NR > 1 && $$2 != "outputs-differ"' $(FORMAL)/distinct/summary.txt | grep -q . || \
	  { echo "formal-mutants: FAIL a survivor listed as distinct showed no output difference"; exit 1; }
	@echo "formal-mutants: PASS"

# Reach, under the same assumptions, a state in which each mutant differs
# inside, so that no proof passes on a mutant that never acts
$(FORMAL)/covers/%/exit_code: $(FORMAL)/copies/%/files.f $(FORMAL_SOURCES) $(csr_slice_RTL)
	$(call formal_job,$(@D),$(formal_miter_$*), \
	  $(call formal_miter_defines,$(formal_miter_$*)) -D MUTANT_$* -D FORMAL_COVER $(if $(shell grep -l 'parameter bit MUTANT' $(<D)/*.sv),-D MUTANT_PARAMETER), \
	  $(FORMAL_RTL) $(abspath $(shell cat $<)) $(abspath $(FORMAL_CHECKERS) $(call formal_miter_file,$(formal_miter_$*))),cover,$(FORMAL_COVER_DEPTH))

.PHONY: formal-covers
formal-covers: $(foreach run,$(FORMAL_MUTANTS),$(FORMAL)/covers/$(run)/exit_code)
	$(call formal_summary,$(FORMAL)/covers,$(FORMAL_MUTANTS),reached,$(FORMAL)/covers/summary.txt,unreached)
	@! awk 'NR > 1 && $$2 != "reached"' $(FORMAL)/covers/summary.txt | grep -q . || \
	  { echo "formal-covers: FAIL a mutant was not seen to act"; exit 1; }
	@echo "formal-covers: PASS"

# One survivor of a later sign-off run, by the place of its entry in the
# mutant table, or by its line and text change. A mutant that this file does
# not list needs MITER, and its miter's relation holds every register equal
# unless a clause for it is added.
#   make formal-mutant PLACE=rtl/write_stager.sv:148
#   make formal-mutant EDIT_AT=rtl/row_reader.sv:116 EDIT_TEXT='wait_valid_q && row_load' \
#     EDIT_TO="1'b0 && row_load" MITER=reader_miter
.PHONY: formal-mutant
formal-mutant:
ifdef EDIT_AT
	@test -n "$(MITER)" || { echo "formal-mutant: an edit needs MITER"; exit 1; }
	rm -rf $(FORMAL)/copies/edit
	python3 scripts/mutant_rtl.py edit $(FORMAL)/copies/edit --suffix _mutant --edit $(EDIT_AT) "$(EDIT_TEXT)" "$(EDIT_TO)"
	$(MAKE) --no-print-directory $(FORMAL)/mutants/edit/exit_code formal_miter_edit=$(MITER)
	@$(call formal_verdict,$(FORMAL)/mutants/edit,equivalent)
else
	@test -n "$(PLACE)" || { echo "formal-mutant: give PLACE=FILE:LINE, or EDIT_AT, EDIT_TEXT, EDIT_TO and MITER"; exit 1; }
	name=$$(python3 scripts/mutant_rtl.py place - --place $(PLACE) --name-only) && \
	  $(MAKE) --no-print-directory $(FORMAL)/mutants/$$name/exit_code $(if $(MITER),formal_miter_$$name=$(MITER)) && \
	  $(call formal_verdict,$(FORMAL)/mutants/$$name,equivalent)
endif

# Controls: each check must fail on a fault it is there to find. Invariant
# proofs run on a broken copy of the RTL, and mutant proofs on a mutant that
# changes the outputs, with the outputs compared alone.
FORMAL_CONTROLS := $(addprefix invariant-,$(FORMAL_INVARIANTS)) $(addprefix mutant-,$(FORMAL_MUTANTS))

$(FORMAL)/controls/invariant-%/exit_code: $(FORMAL)/broken/control_%/files.f $(FORMAL_SOURCES)
	$(call formal_job,$(@D),$(formal_top_$*),$(call formal_defines,$(formal_proves_$*)) $(formal_extra_$*), \
	  $(abspath $(shell cat $<) $(FORMAL_MODELS) $(FORMAL_CHECKERS) formal/units.sv),bmc,$(FORMAL_CONTROL_DEPTH))

$(FORMAL)/controls/mutant-%/exit_code: $(FORMAL)/copies/control_%/files.f $(FORMAL_SOURCES) $(csr_slice_RTL)
	$(call formal_job,$(@D),$(formal_miter_$*),$(call formal_miter_defines,$(formal_miter_$*)) -D OUTPUTS_ONLY, \
	  $(FORMAL_RTL) $(abspath $(shell cat $<)) $(abspath $(FORMAL_CHECKERS) $(call formal_miter_file,$(formal_miter_$*))),bmc,$(FORMAL_CONTROL_DEPTH))

.PHONY: formal-controls
formal-controls: $(foreach run,$(FORMAL_CONTROLS),$(FORMAL)/controls/$(run)/exit_code)
	$(call formal_summary,$(FORMAL)/controls,$(FORMAL_CONTROLS),no-fault-found,$(FORMAL)/controls/summary.txt)
	@! awk 'NR > 1 && $$2 != "counterexample"' $(FORMAL)/controls/summary.txt | grep -q . || \
	  { echo "formal-controls: FAIL a check missed its fault"; exit 1; }
	@echo "formal-controls: PASS"
