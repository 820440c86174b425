# Release 1.2 change
# The RTL and bench of release 1.1 stay as they are. The change is a patch in
# eco/ that is applied to copies under $(BUILD)/eco, and the bench patch only
# adds checks.

ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

$(ECO_DIR)/stamps/sources.hash: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv),patch -p1)

$(ECO_DIR)/sources.done: $(ECO_DIR)/stamps/sources.hash
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for file in $(ECO_PATCHES); do \
	  echo "eco: applying $$file"; \
	  patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_DIR)/sources.done

eco_slice_RTL = $(call json_list,designs/csr_slice_eco.json,["files"])
eco_bench_list = $(call json_list,designs/csr_slice_eco.json,["bench"]["$(1)"])

# Every run of the bench on the changed design, judged by its BENCH PASS line
eco-bench: $(ECO_DIR)/sources.done
	python3 -c 'import json; print("\n".join(json.load(open("designs/csr_slice_eco.json"))["bench"]["plusargs"]))' | \
	while read -r run; do \
	  echo "eco-bench: $$run"; \
	  $(SIM_RUN) $(wildcard models/*.sv) $(eco_slice_RTL) $(call eco_bench_list,files) --top $(call eco_bench_list,top) $$run \
	    | tee $(ECO_DIR)/bench.log; \
	  grep -q '^BENCH PASS' $(ECO_DIR)/bench.log || { echo "eco-bench: FAIL $$run"; exit 1; }; \
	done

# Slice synthesis of the changed RTL, with the frozen flow's script
ECO_SLICE := $(BUILD)/csr_slice_eco
eco_slice_sources = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(csr_slice_RTL))
eco_slice_env = BLOCK=csr_slice BUILD_DIR=$(ECO_SLICE) FLOW_DIR=flow/csr_slice HOOKS_DIR=$(HOOKS_DIR) \
  RTL_FILES="$(eco_slice_sources)" SDC_FUNC=constraints/csr_slice_func.sdc SDC_SHIFT=constraints/csr_slice_shift.sdc

$(ECO_SLICE)/stamps/synth.hash: $(ECO_DIR)/sources.done FORCE
	$(call stamp,$(eco_slice_sources) $(csr_slice_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RUN) $(LIBS_SLOW))

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/stamps/synth.hash
	@mkdir -p $(@D)/synth $(@D)/logs
	$(eco_slice_env) $(SYNTH_RUN) 2>&1 | tee $(ECO_SLICE)/logs/synth.log

.PHONY: eco-slice-synth
eco-slice-synth: $(ECO_SLICE)/1_synth.v

# Changed cones: the registers and clock-gate enables whose function changed
# against the signed-off layout's netlist, and the cells of their fan-in cones
# in the changed synthesis down to nets that the layout already has
$(ECO_SLICE)/eco_plan.tcl: $(BUILD)/csr_slice/6_final.odb $(ECO_SLICE)/1_synth.v flow/common/eco_cones.py
	@mkdir -p $(ECO_SLICE)/reports
	python3 flow/common/eco_cones.py --start $(BUILD)/csr_slice/6_final.v --changed $(ECO_SLICE)/1_synth.v \
	  --inserted-port 'scan_out*' \
	  $(addprefix --lib ,$(LIBS_SLOW)) --plan $@.new --report $(ECO_SLICE)/reports/eco_cones.rpt
	mv $@.new $@

eco_layout = mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports && \
  $(eco_slice_env) ECO_START=$(BUILD)/csr_slice/6_final.odb ECO_PLAN=$(ECO_SLICE)/eco_plan.tcl \
  $(LAYOUT_RUN) -log $(ECO_SLICE)/logs/$(1).log flow/csr_slice/$(1).tcl

# Copy the cones into the signed-off layout and sweep the dead gates
$(ECO_SLICE)/stamps/eco_logic.hash: $(BUILD)/csr_slice/6_final.odb $(ECO_SLICE)/eco_plan.tcl FORCE
	$(call stamp,$(BUILD)/csr_slice/6_final.odb $(ECO_SLICE)/eco_plan.tcl $(wildcard flow/csr_slice/setup.tcl flow/csr_slice/settings.tcl flow/csr_slice/eco_logic.tcl flow/common/*.tcl),$(LAYOUT_RUN))

$(ECO_SLICE)/7_eco_logic.odb: $(ECO_SLICE)/stamps/eco_logic.hash
	$(call eco_layout,eco_logic)

.PHONY: eco-slice-logic
eco-slice-logic: $(ECO_SLICE)/7_eco_logic.odb

# Prove the patched netlist equal to the changed RTL before placement
$(ECO_SLICE)/equiv_logic/report.json: $(ECO_SLICE)/7_eco_logic.odb flow/common/logic_netlist.py $(EQUIV_JOBS) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/common/logic_netlist.py $(ECO_SLICE)/7_eco_logic.v $(@D)/in/net.v --remove-port scan_out
	$(call EQUIV_REF,csr_slice,$(@D)/in,$(eco_slice_sources))
	cp -r $(ECO_SLICE)/synth/stages $(@D)/in/stages
	$(call EQUIV_CONFIG,csr_slice) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_RUN) 2>&1 | tail -3

.PHONY: eco-slice-logic-equiv
eco-slice-logic-equiv: $(ECO_SLICE)/equiv_logic/report.json

# Place, repair, route and fill, once the patched netlist is proved
$(ECO_SLICE)/stamps/eco_route.hash: $(ECO_SLICE)/7_eco_logic.odb $(ECO_SLICE)/equiv_logic/report.json FORCE
	$(call stamp,$(ECO_SLICE)/7_eco_logic.odb $(csr_slice_SDC) $(wildcard flow/csr_slice/setup.tcl flow/csr_slice/settings.tcl flow/csr_slice/eco_route.tcl flow/common/*.tcl $(HOOKS_DIR)/*.tcl $(HOOKS_DIR)/eco/*.tcl),$(LAYOUT_RUN))

$(ECO_SLICE)/7_eco_routed.odb: $(ECO_SLICE)/stamps/eco_route.hash
	$(call eco_layout,eco_route)

# Threshold swaps from the routed repair, fill, netlist
$(ECO_SLICE)/stamps/eco_final.hash: $(ECO_SLICE)/7_eco_routed.odb FORCE
	$(call stamp,$(ECO_SLICE)/7_eco_routed.odb $(ECO_SLICE)/7_eco_swaps.txt $(csr_slice_SDC) $(wildcard flow/csr_slice/setup.tcl flow/csr_slice/settings.tcl flow/csr_slice/eco_final.tcl flow/common/*.tcl),$(LAYOUT_RUN))

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/stamps/eco_final.hash
	$(call eco_layout,eco_final)

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb flow/common/gds.py
	$(eco_slice_env) python3 flow/common/gds.py 2>&1 | tee $(ECO_SLICE)/logs/gds.log

.PHONY: eco-slice-route eco-slice-gds
eco-slice-route: $(ECO_SLICE)/6_final.odb
eco-slice-gds: $(ECO_SLICE)/6_final.gds

# Slice views of the ECO layout
# The LEF must equal release 1.1's, since the top's floorplan rests on it.
eco_abstract_run = mkdir -p $(ECO_SLICE)/logs && \
  BLOCK=csr_slice BUILD_DIR=$(ECO_SLICE) FLOW_DIR=flow/csr_slice HOOKS_DIR=$(HOOKS_DIR) \
  SDC_FUNC=constraints/csr_slice_func.sdc VIEWS_DIR=$(ECO_SLICE) VIEW=$(1) \
  $(LAYOUT_RUN) -log $(ECO_SLICE)/logs/abstract_$(1).log flow/csr_slice/abstract.tcl

$(ECO_SLICE)/csr_slice.lef: $(ECO_SLICE)/6_final.odb flow/csr_slice/abstract.tcl
	$(call eco_abstract_run,lef)

$(ECO_SLICE)/csr_slice_%.lib: $(ECO_SLICE)/6_final.odb flow/csr_slice/abstract.tcl constraints/csr_slice_func.sdc
	$(call eco_abstract_run,$*)

.PHONY: eco-slice-abstract eco-lef-check
eco-slice-abstract: $(ECO_SLICE)/csr_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE)/csr_slice_$(corner).lib)

# Show that the ECO slice's LEF is the frozen one, line for line
eco-lef-check: $(ECO_SLICE)/csr_slice.lef $(BUILD)/csr_slice/csr_slice.lef
	@if cmp -s $(BUILD)/csr_slice/csr_slice.lef $(ECO_SLICE)/csr_slice.lef; then \
	  echo "eco-lef-check: PASS the ECO slice's LEF equals the frozen slice's ($$(wc -l < $(ECO_SLICE)/csr_slice.lef) lines)"; \
	else \
	  diff $(BUILD)/csr_slice/csr_slice.lef $(ECO_SLICE)/csr_slice.lef | head -20; \
	  echo "eco-lef-check: FAIL the ECO slice's LEF differs from the frozen slice's"; exit 1; \
	fi

# Top GDS with the ECO slice's layout
# The top's own layout is release 1.1's, so its DEF is merged as it stands.
ECO_TOP := $(BUILD)/csr_indexer_eco

$(ECO_TOP)/6_final.gds: $(BUILD)/csr_indexer/6_final.odb $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/csr_slice.lef flow/common/gds.py
	@mkdir -p $(ECO_TOP)/logs
	cp $(BUILD)/csr_indexer/6_final.def $(ECO_TOP)/6_final.def
	BLOCK=csr_indexer BUILD_DIR=$(ECO_TOP) MACRO_LEFS=$(ECO_SLICE)/csr_slice.lef BLOCK_GDS=$(ECO_SLICE)/6_final.gds \
	  python3 flow/common/gds.py 2>&1 | tee $(ECO_TOP)/logs/gds.log

.PHONY: eco-top-gds
eco-top-gds: $(ECO_TOP)/6_final.gds

# Flat timing and clock insertion with the ECO slice's netlist and parasitics
eco_flat = FLAT_SLICE_NETLIST=$(ECO_SLICE)/6_final.v FLAT_SLICE_SPEF=$(ECO_SLICE)/6_final.spef FLAT_DIR=$(BUILD)/flat_eco

.PHONY: eco-check-flat eco-check-clock
eco-check-flat: $(ECO_SLICE)/6_final.odb
	$(MAKE) check-flat $(eco_flat)

eco-check-clock: $(ECO_SLICE)/6_final.odb
	$(MAKE) check-clock $(eco_flat)

# Sign-off of both levels with the ECO slice
.PHONY: eco-signoff-slice eco-signoff-top
eco-signoff-slice:
	$(MAKE) eco-slice-gds
	signoff run signoff/csr_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

eco-signoff-top:
	$(MAKE) eco-slice-abstract eco-lef-check eco-top-gds
	signoff run signoff/csr_indexer_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The ECO design as the own checks and the hand-off see it
# The slice is the ECO's, the top's layout is release 1.1's with the ECO
# slice's GDS merged, and the sign-off runs are the ECO configurations'.
ECO_TREE := $(BUILD)/eco_tree

$(ECO_TREE)/linked: FORCE
	@mkdir -p $(ECO_TREE)/csr_indexer $(ECO_TREE)/signoff
	@ln -sfn ../csr_slice_eco $(ECO_TREE)/csr_slice
	@for file in 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	  ln -sfn ../../csr_indexer/$$file $(ECO_TREE)/csr_indexer/$$file; done
	@ln -sfn ../../csr_indexer_eco/6_final.gds $(ECO_TREE)/csr_indexer/6_final.gds
	@ln -sfn ../../signoff/csr_slice_eco $(ECO_TREE)/signoff/csr_slice
	@ln -sfn ../../signoff/csr_indexer_eco $(ECO_TREE)/signoff/csr_indexer
	@touch $@

eco_tree_make = $(MAKE) --no-print-directory BUILD=$(ECO_TREE) SLICE_VIEWS=$(ECO_TREE)/csr_slice \
  HANDOFF=$(BUILD)/handoff_eco HANDOFF_CHECK=$(BUILD)/handoff-check_eco CHECKS=$(BUILD)/checks_eco \
  HANDOFF_RUNS=$(ECO_TREE)/signoff HANDOFF_RUN_BUILD=$(BUILD)

.PHONY: eco-handoff eco-handoff-check eco-own-checks eco-pin-order eco-check-fourstate
eco-handoff: $(ECO_TREE)/linked
	$(eco_tree_make) handoff

eco-handoff-check: $(ECO_TREE)/linked
	$(eco_tree_make) handoff-check

# Own checks of the ECO design: scan shift through every chain, the SLVT
# share, the memory-pin markers of the top's DRC run and the cell count
eco-own-checks: $(ECO_TREE)/linked
	$(eco_tree_make) -k check-scan-slice check-scan-top check-slvt check-memory-markers cell-count

# The flat timing and memory-marker checks fail on their bad inputs
.PHONY: eco-memory-markers-selftest
eco-memory-markers-selftest: $(ECO_TREE)/linked
	$(eco_tree_make) check-memory-markers-selftest
	$(MAKE) check-flat-selftest $(eco_flat)

# The ECO keeps every pin, so the committed pin order tables must not change
eco-pin-order: $(ECO_SLICE)/csr_slice.lef
	@mkdir -p $(ECO_SLICE)/reports
	python3 scripts/pin_order.py --slice-def $(ECO_SLICE)/6_final.def --top-def $(BUILD)/csr_indexer/6_final.def \
	  --slice-lef $(ECO_SLICE)/csr_slice.lef --output $(ECO_SLICE)/reports/pin_order.rst
	@if cmp -s doc/pin_order.rst $(ECO_SLICE)/reports/pin_order.rst; then \
	  echo "eco-pin-order: PASS the ECO design's pin order equals the committed tables"; \
	else \
	  diff doc/pin_order.rst $(ECO_SLICE)/reports/pin_order.rst | head -20; \
	  echo "eco-pin-order: FAIL the pin order changed"; exit 1; \
	fi

# Power-on simulation of the changed RTL and its synthesized slice
eco-check-fourstate: $(ECO_DIR)/sources.done $(CELL_MODELS)
	python3 scripts/fourstate.py --design designs/csr_indexer_eco.json --testbench scripts/fourstate_tb.sv \
	  --models $(wildcard models/*.sv) --simulator "$(CHECK_SIM_RTL) $(call check_sim_top,fourstate_tb)" \
	  --work $(BUILD)/checks_eco/fourstate \
	  --netlist $(ECO_SLICE)/1_synth.v $(BUILD)/csr_indexer/1_synth.v --netlist-models $(SRAM_MODELS) \
	  --netlist-simulator "$(CHECK_SIM_NETLIST) $(call check_sim_library,$(CELL_MODELS)) $(call check_sim_top,fourstate_tb)"

# Flow gate on the ECO's routed layout
$(ECO_SLICE)/gate/gate.log: $(ECO_SLICE)/7_eco_routed.odb scripts/flow_gate.tcl scripts/flow_gate.sh
	@mkdir -p $(@D)
	$(eco_slice_env) GATE_DRC_REPORT=$(ECO_SLICE)/reports/eco_route_drc.rpt \
	  bash scripts/flow_gate.sh csr_slice_eco $(ECO_SLICE)/7_eco_routed.def $(ECO_SLICE)/gate | tee $@.summary
	@mv $@.summary $@

.PHONY: eco-slice-ci
eco-slice-ci: $(ECO_SLICE)/gate/gate.log

# Picture of the ECO slice, with its new cells in red
$(ECO_SLICE)/images/eco.png: $(ECO_SLICE)/6_final.odb scripts/eco_picture.py
	@mkdir -p $(@D)
	python3 scripts/eco_picture.py --def $(ECO_SLICE)/6_final.def --start-def $(BUILD)/csr_slice/6_final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --output $@

.PHONY: eco-image
eco-image: $(ECO_SLICE)/images/eco.png
