# Tool commands

SYNTH := gatesyn
LAYOUT := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(LAYOUT) --version 2>&1 | tail -1)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout
HOOKS_DIR := tools/hooks
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(THREADS)

# Pictures, with the open tool
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# RTL checks
LINT_RUN = $(SYNTH) lint --rules chip $(addprefix --ours ,$(wildcard models/*.sv))
SIM_RUN = $(SIM) sim --threads $(THREADS)

# Equivalence
# The reference leaves out scan_out, which the RTL ties low until the chains
# are stitched. The checker refuses inputs in its own folder and paths through
# a link, so it runs in the real folder with its inputs in in/.
EQUIV_JOB := tools/equiv.yaml
csr_indexer_EQUIV_JOB := tools/equiv_top.yaml
EQUIV_JOBS := $(EQUIV_JOB) $(csr_indexer_EQUIV_JOB)
EQUIV_REF = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIBS_SLOW)) --remove-port scan_out \
  -o $(2)/ref.v --findings $(2)/findings.txt $(3)
EQUIV_CONFIG = sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBS@|$$(printf "'%s', " $(abspath $(LIBS_SLOW)) | sed 's/, $$//')|" $(or $($(1)_EQUIV_JOB),$(EQUIV_JOB))
EQUIV_RUN = $(EQUIV) --config job.yaml
