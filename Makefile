# Cheraw-CSR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

BUILD := build
THREADS ?= 8

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
MACROS := fakeram_256x128 fakeram7_64x28

cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# The SRAM macros have one timing view, used at every corner.
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export PLATFORM_DIR THREADS
export LIBS_SLOW := $(call cell_libs,SS) $(MACRO_LIBS)
export LIBS_TYP := $(call cell_libs,TT) $(MACRO_LIBS)
export LIBS_FAST := $(call cell_libs,FF) $(MACRO_LIBS)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export KIT_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The kit ships no layout for the SRAM macros, so their cells stay empty in
# the GDS, for chip assembly to fill, and the sign-off takes them as black
# boxes by their LEF pins.
export BLACK_BOXES := $(MACROS)
export COMMON_DIR := flow/common

include tools/tools.mk

# Blocks
json_list = $(shell python3 -c 'import json,sys; v=json.load(open(sys.argv[1]))$(2); print(v if isinstance(v,str) else " ".join(v))' $(1))

csr_slice_RTL = $(call json_list,designs/csr_slice.json,["files"])
csr_slice_SDC = constraints/csr_slice_func.sdc constraints/csr_slice_shift.sdc

# Content stamps
# A stage's stamp is rewritten only when the sha256 of its inputs, command and
# tool versions changes, so stages follow content and not file dates. A level
# built on hardened partitions also hashes their views into every stage.
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: $(basename $(@F)) inputs changed"; fi
endef

stage_env = BLOCK=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow/$* HOOKS_DIR=$(HOOKS_DIR) \
  RTL_FILES="$($*_RTL)" SDC_FUNC=constraints/$*_func.sdc SDC_SHIFT=constraints/$*_shift.sdc

layout = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  $(stage_env) $(LAYOUT_RUN) -log $(BUILD)/$*/logs/$(1).log flow/$*/$(1).tcl

# Synthesis
$(BUILD)/%/stamps/synth.hash: FORCE
	$(call stamp,$($*_RTL) $($*_VIEWS) $($*_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RUN) $(LIBS_SLOW))

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.hash
	@mkdir -p $(@D)/synth $(@D)/logs
	$(stage_env) $(SYNTH_RUN) 2>&1 | tee $(BUILD)/$*/logs/synth.log

# Floorplan, grid, taps, scan swap
$(BUILD)/%/stamps/floorplan.hash: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$< $($*_VIEWS) $($*_SDC) $(wildcard flow/$*/setup.tcl flow/$*/settings.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl flow/$*/scan_swap.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl),$(LAYOUT_RUN))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan.hash
	$(call layout,floorplan)

# Placement, scan stitch, repair
$(BUILD)/%/stamps/place.hash: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< $($*_VIEWS) $($*_SDC) $(wildcard flow/$*/setup.tcl flow/$*/settings.tcl flow/$*/place.tcl flow/$*/scan_stitch.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl),$(LAYOUT_RUN))

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place.hash
	$(call layout,place)

# Clock tree
$(BUILD)/%/stamps/cts.hash: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< $($*_VIEWS) $($*_SDC) $(wildcard flow/$*/setup.tcl flow/$*/settings.tcl flow/$*/cts.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl),$(LAYOUT_RUN))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts.hash
	$(call layout,cts)

# Routing
$(BUILD)/%/stamps/route.hash: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$< $($*_VIEWS) $($*_SDC) $(wildcard flow/$*/setup.tcl flow/$*/settings.tcl flow/$*/route.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl),$(LAYOUT_RUN))

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/route.hash
	$(call layout,route)

# Fill, netlist, GDS
$(BUILD)/%/stamps/final.hash: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$< $($*_VIEWS) $($*_SDC) $(wildcard flow/$*/setup.tcl flow/$*/settings.tcl flow/$*/final.tcl flow/$*/recover.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl),$(LAYOUT_RUN))

$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/final.hash
	$(call layout,final)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/common/gds.py
	$(stage_env) python3 flow/common/gds.py 2>&1 | tee $(BUILD)/$*/logs/gds.log

# Equivalence of the final netlist with the RTL
# Scan is held off, and scan_out leaves both sides, since the RTL ties it low.
$(BUILD)/%/equiv/report.json: $(BUILD)/%/6_final.odb flow/common/logic_netlist.py $(EQUIV_JOBS) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/common/logic_netlist.py $(BUILD)/$*/6_final.v $(@D)/in/net.v --remove-port scan_out
	$(call EQUIV_REF,$*,$(@D)/in,$($*_RTL))
	cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	$(call EQUIV_CONFIG,$*) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_RUN) 2>&1 | tail -3

# Pictures
$(BUILD)/%/images/place.png: $(BUILD)/%/3_place.odb flow/common/image.tcl
	@mkdir -p $(@D)
	$(stage_env) STAGE=3_place $(IMAGE_RUN) flow/common/image.tcl

$(BUILD)/%/images/6_final.png: $(BUILD)/%/6_final.odb flow/common/image.tcl
	@mkdir -p $(@D)
	$(stage_env) STAGE=6_final IMAGE_WIDTH=800 $(IMAGE_RUN) flow/common/image.tcl

# Slice targets
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gds slice-equiv slice-image slice-early clean-slice
slice-synth: $(BUILD)/csr_slice/1_synth.v
slice-floorplan: $(BUILD)/csr_slice/2_floorplan.odb
slice-place: $(BUILD)/csr_slice/3_place.odb
slice-cts: $(BUILD)/csr_slice/4_cts.odb
slice-route: $(BUILD)/csr_slice/5_route.odb
slice-final: $(BUILD)/csr_slice/6_final.odb
slice-gds: $(BUILD)/csr_slice/6_final.gds
slice-equiv: $(BUILD)/csr_slice/equiv/report.json
slice-image: $(BUILD)/csr_slice/images/place.png $(BUILD)/csr_slice/images/6_final.png

slice-early: $(BUILD)/csr_slice/3_place.odb
	signoff run signoff/csr_slice.toml --early $(BUILD)/csr_slice/3_place.def --out $(BUILD)/signoff-early-slice

clean-slice:
	rm -rf $(BUILD)/csr_slice

# Top level
-include flow/csr_indexer/rules.mk

# RTL checks
.PHONY: lint lint-slice bench
lint: lint-slice
lint-slice:
	$(LINT_RUN) --top csr_slice $(csr_slice_RTL)

bench_list = $(call json_list,designs/csr_slice.json,["bench"]["$(1)"])
# The simulator exits 0 on a failing test, so each run is judged by its BENCH PASS line.
bench:
	@mkdir -p $(BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("designs/csr_slice.json"))["bench"]["plusargs"]))' | \
	while read -r run; do \
	  echo "bench: $$run"; \
	  $(SIM_RUN) $(wildcard models/*.sv) $(csr_slice_RTL) $(call bench_list,files) --top $(call bench_list,top) $$run \
	    | tee $(BUILD)/bench.log; \
	  grep -q '^BENCH PASS' $(BUILD)/bench.log || { echo "bench: FAIL $$run"; exit 1; }; \
	done

# Own checks and continuous integration
-include scripts/checks.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/ci.mk
include scripts/handoff.mk
include scripts/repeat.mk
include scripts/rates.mk
include scripts/merge_bench.mk
include tools/mutant_equiv.mk
include formal/formal.mk
include scripts/flag.mk
include eco/eco.mk
