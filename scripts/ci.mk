# Continuous integration rules

.PHONY: ci tools-check slice-ci top-ci slice-check-floorplan top-check-floorplan check-floorplan-selftest

ci:
	bash scripts/ci.sh

# Check the in-house tools are on the path
tools-check:
	@for tool in $(SYNTH) $(LAYOUT) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool not found"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done

# Flow gate on a routed level
# The top's gate reads its final stage, because that stage's ECOs balance the
# request inputs between setup and hold, which the routed stage leaves some
# ps short of zero. The gate's open items are listed with their reasons in
# flow/gate_open.txt.
gate_env = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow/$(1) HOOKS_DIR=$(HOOKS_DIR) \
  RTL_FILES="$($(1)_RTL)" SDC_FUNC=constraints/$(1)_func.sdc SDC_SHIFT=constraints/$(1)_shift.sdc
gate_run = $(call gate_env,$(1)) bash scripts/flow_gate.sh $(1) $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/gate \
  flow/gate_open.txt | tee $@.summary

$(BUILD)/csr_slice/gate/gate.log: $(BUILD)/csr_slice/5_route.odb scripts/flow_gate.tcl scripts/flow_gate.sh
	@mkdir -p $(@D)
	$(call gate_run,csr_slice,5_route)
	@mv $@.summary $@

$(BUILD)/csr_indexer/gate/gate.log: $(BUILD)/csr_indexer/6_final.odb scripts/flow_gate.tcl scripts/flow_gate.sh
	@mkdir -p $(@D)
	$(call gate_run,csr_indexer,6_final)
	@mv $@.summary $@

slice-ci: $(BUILD)/csr_slice/gate/gate.log
top-ci: $(BUILD)/csr_indexer/gate/gate.log

# Floorplan and scan targets
floorplan_lefs = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
check_floorplan = python3 scripts/check_floorplan.py --settings flow/$(1)/settings.tcl --limits signoff/$(1).limits.toml

# Spare cells, read from the last layout database of each level
# DEF carries no dont_touch, so the facts come from the database. CI routes
# both levels and make signoff finishes them, so the last stage is the one
# that either has just written.
newest_db = $(or $(lastword $(sort $(wildcard $(1)/[3-6]_*.odb))),$(1)/5_route.odb)
SLICE_SPARE_DB ?= $(call newest_db,$(BUILD)/csr_slice)
TOP_SPARE_DB ?= $(call newest_db,$(TOP_LAYOUT))
SLICE_CHAIN_LISTING ?= $(BUILD)/csr_slice/reports/scan_chains.txt
TOP_CHAIN_LISTING ?= $(TOP_LAYOUT)/reports/scan_chains.txt
SPARE_FACTS ?= $(CHECKS)/spares
# A TIEHI and a TIELO for each of the eight revision bits
REVISION_CELLS ?= u_axi_regs*revision*

# Placed top for the floorplan and chain items
# The placed database is made first. A layout that an ECO wrote names no
# database here, so that the check never starts a stage of the ECO.
TOP_FLOORPLAN_DEF ?= $(BUILD)/csr_indexer/3_place.def
TOP_FLOORPLAN_DB ?= $(basename $(TOP_FLOORPLAN_DEF)).odb

# Spares that a metal-only ECO wired in, from its connections table
USED_SPARES ?=

spare_facts = mkdir -p $(SPARE_FACTS) && rm -f $(SPARE_FACTS)/$(1).txt && \
  SPARE_DB=$(2) SPARE_DUMP=$(SPARE_FACTS)/$(1).txt $(LAYOUT_RUN) scripts/spare_report.tcl \
  > $(SPARE_FACTS)/$(1).log 2>&1 || { tail -5 $(SPARE_FACTS)/$(1).log; exit 1; }

slice-check-floorplan: $(BUILD)/csr_slice/3_place.odb
	$(call spare_facts,csr_slice,$(SLICE_SPARE_DB))
	$(call check_floorplan,csr_slice) --level csr_slice --chains \
	  --def $(BUILD)/csr_slice/3_place.def --floorplan-def $(BUILD)/csr_slice/2_floorplan.def \
	  --lef $(floorplan_lefs) --spares $(SPARE_FACTS)/csr_slice.txt --chain-listing $(SLICE_CHAIN_LISTING)

top-check-floorplan: $(TOP_FLOORPLAN_DB)
	$(call spare_facts,$(top_folder),$(TOP_SPARE_DB))
	$(call check_floorplan,csr_indexer) --level csr_indexer --chains \
	  --def $(TOP_FLOORPLAN_DEF) --lef $(floorplan_lefs) $(SLICE_VIEWS)/csr_slice.lef \
	  --spares $(SPARE_FACTS)/$(top_folder).txt --chain-listing $(TOP_CHAIN_LISTING) \
	  --revision-cells '$(REVISION_CELLS)' --revision-bits 8$(if $(USED_SPARES), --used-spares $(USED_SPARES))

# Show the floorplan check fails on damaged layouts
# The spare case takes group 0 out of the slice's database, which the group
# numbering and the reach must show. The used-spare case wires two spares of
# group 0 as its table gives them and an output of group 1 outside it: the
# check must pass group 0's cells and fail the output of group 1 and a row
# of the table that the database does not hold.
FLOORPLAN_SELFTEST ?= $(BUILD)/selftest

check-floorplan-selftest: $(BUILD)/csr_slice/3_place.odb
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@for case in tests/cases/bank_turned.sed tests/cases/pin_moved.sed; do \
	  sed -f $$case $(BUILD)/csr_slice/3_place.def > $(FLOORPLAN_SELFTEST)/damaged.def; \
	  if $(call check_floorplan,csr_slice) --level csr_slice --def $(FLOORPLAN_SELFTEST)/damaged.def \
	      --lef $(floorplan_lefs) > $(FLOORPLAN_SELFTEST)/$$(basename $$case .sed).log 2>&1; then \
	    echo "selftest: $$case was not caught"; exit 1; \
	  else \
	    echo "selftest: $$case caught: $$(grep -m1 '^FAIL' $(FLOORPLAN_SELFTEST)/$$(basename $$case .sed).log)"; \
	  fi; \
	done
	@echo "selftest: removing spare group 0 from $(SLICE_SPARE_DB)"
	@SPARE_DB=$(SLICE_SPARE_DB) SPARE_GROUP=0 SPARE_DAMAGED=$(FLOORPLAN_SELFTEST)/spare_group_removed.odb \
	  $(LAYOUT_RUN) tests/cases/spare_group_removed.tcl > $(FLOORPLAN_SELFTEST)/spare_group_removed_db.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_SELFTEST)/spare_group_removed_db.log; exit 1; }
	@$(call spare_facts,spare_group_removed,$(FLOORPLAN_SELFTEST)/spare_group_removed.odb)
	@log=$(FLOORPLAN_SELFTEST)/spare_group_removed.log; \
	if $(call check_floorplan,csr_slice) --level csr_slice --def $(BUILD)/csr_slice/3_place.def --lef $(floorplan_lefs) \
	    --spares $(SPARE_FACTS)/spare_group_removed.txt --chain-listing $(SLICE_CHAIN_LISTING) > $$log 2>&1; then \
	  echo "selftest: the removed spare group was not caught"; exit 1; \
	elif grep -Eq '^FAIL spare (groups|reach)' $$log; then \
	  echo "selftest: the removed spare group was caught: $$(grep -E -m1 '^FAIL spare (groups|reach)' $$log)"; \
	else \
	  echo "selftest: the check failed for another reason, see $$log"; exit 1; \
	fi
	@echo "selftest: wiring spares of groups 0 and 1 in $(SLICE_SPARE_DB)"
	@SPARE_DB=$(SLICE_SPARE_DB) SPARE_DAMAGED=$(FLOORPLAN_SELFTEST)/spare_used.odb \
	  $(LAYOUT_RUN) tests/cases/spare_used.tcl > $(FLOORPLAN_SELFTEST)/spare_used_db.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_SELFTEST)/spare_used_db.log; exit 1; }
	@$(call spare_facts,spare_used,$(FLOORPLAN_SELFTEST)/spare_used.odb)
	@log=$(FLOORPLAN_SELFTEST)/spare_used.log; \
	if $(call check_floorplan,csr_slice) --level csr_slice --def $(BUILD)/csr_slice/3_place.def --lef $(floorplan_lefs) \
	    --spares $(SPARE_FACTS)/spare_used.txt --chain-listing $(SLICE_CHAIN_LISTING) \
	    --used-spares tests/cases/spare_used.tsv > $$log 2>&1; then \
	  echo "selftest: the spare output outside the table was not caught"; exit 1; \
	elif grep -q '^FAIL every spare output open .*spare_1_inv_0/Y' $$log \
	    && grep -q '^FAIL every used spare wired .*spare_0_nor2_1/Y' $$log \
	    && grep -q "^PASS every spare input on its own group's tie net" $$log \
	    && [ $$(grep -c '^FAIL' $$log) -eq 2 ]; then \
	  echo "selftest: the used spares were passed and the others caught:"; grep '^FAIL' $$log | cut -c1-160; \
	else \
	  echo "selftest: the used-spare case did not fail as expected, see $$log"; exit 1; \
	fi

# Show the flow gate fails on a net without wires
.PHONY: gate-selftest
gate-selftest: $(BUILD)/csr_slice/5_route.odb
	@mkdir -p $(BUILD)/selftest/gate
	awk -f tests/cases/net_unrouted.awk $(BUILD)/csr_slice/5_route.def > $(BUILD)/selftest/gate/unrouted.def
	@if SDC_FUNC=constraints/csr_slice_func.sdc GATE_DRC_REPORT=$(BUILD)/csr_slice/reports/5_route_drc.rpt bash scripts/flow_gate.sh csr_slice $(BUILD)/selftest/gate/unrouted.def \
	    $(BUILD)/selftest/gate /dev/null > $(BUILD)/selftest/gate.log 2>&1; then \
	  echo "selftest: the unrouted net was not caught"; exit 1; \
	elif grep -q '^FAIL unrouted' $(BUILD)/selftest/gate.log; then \
	  echo "selftest: the unrouted net was caught: $$(grep -m1 '^FAIL unrouted' $(BUILD)/selftest/gate.log)"; \
	else \
	  echo "selftest: the gate failed for another reason, see $(BUILD)/selftest/gate.log"; exit 1; \
	fi

# Own checks on the ECO's database
# The top's checks read the ECO's layout, its sign-off run and the RTL and
# netlist that it implements. The added cells keep the start's synthesized
# netlist, since a metal-only ECO adds no cell, and the floorplan check takes
# the spares that the connections table wires in as used.
.PHONY: eco-checks
ECO_SIGNOFF_RUN ?= csr_indexer_eco
eco_check_vars = TOP_LAYOUT=$(ECO_DIR) TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) TOP_STAGE=6_final \
  TOP_SPARE_DB=$(ECO_DIR)/6_final.odb TOP_FLOORPLAN_DEF=$(ECO_DIR)/6_final.def TOP_FLOORPLAN_DB= \
  USED_SPARES=$(ECO_TABLE) REVISION_RTL=$(ECO_RTL_DIR)/axi_regs.sv \
  REVISION_NETLISTS="$(ECO_SYNTH) $(ECO_DIR)/6_final.v" FOURSTATE_DESIGN=$(ECO_DESIGN) \
  FOURSTATE_NETLISTS="$(BUILD)/csr_slice/1_synth.v $(ECO_SYNTH)"
ECO_CHECKS := check-flat check-clock check-flat-selftest check-scan-top check-fourstate check-revision check-slvt \
  check-memory-markers check-memory-markers-selftest cell-count added-cells power-breakdown pin-order \
  top-check-floorplan check-floorplan-selftest eco-digests

eco-checks:
	$(MAKE) -k $(eco_check_vars) $(ECO_CHECKS)

# Whole sign-off: both levels from the RTL to GDS, the sign-off command on
# each, the hand-off views, then the own checks. The run ends with the
# register block's unit bench, its bad designs and the counter wrap flag's
# proof. SIGNOFF_FLAGS passes --record or --release to
# both sign-off runs of the layouts. The own checks run with -k, so that one
# failure still leaves the others' results.
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) slice-final slice-gds slice-equiv
	signoff run signoff/csr_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) slice-abstract top-final top-gds
	signoff run signoff/csr_indexer.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff handoff-check
	$(MAKE) -k check-flat check-clock check-flat-selftest check-scan-slice check-scan-top check-fourstate check-revision \
	  check-slvt check-memory-markers check-memory-markers-selftest cell-count added-cells power-breakdown \
	  power-selftest pin-order merge-bench slice-check-floorplan top-check-floorplan layout-digests \
	  flag-unit-bench flag-selftest flag-proof
