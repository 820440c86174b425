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
